diff -ruN a/rtl/partition/izoard_bank.sv b/rtl/partition/izoard_bank.sv
--- a/rtl/partition/izoard_bank.sv
+++ b/rtl/partition/izoard_bank.sv
@@ -6,7 +6,7 @@
   import izoard_partition_pkg::*;
 #(
   parameter  int NB           = 8,
-  parameter  int INSERT_LIMIT = 3,
+  parameter  int INSERT_LIMIT = 2,
   localparam int SLOT         = slot_width(NB),
   localparam int WORD         = 2 * SLOT + 1
 ) (
diff -ruN a/rtl/partition/izoard_bank_arbiter.sv b/rtl/partition/izoard_bank_arbiter.sv
--- a/rtl/partition/izoard_bank_arbiter.sv
+++ b/rtl/partition/izoard_bank_arbiter.sv
@@ -1,15 +1,13 @@
 // ===========================================================================
-// izoard_bank_arbiter.sv  Bank access arbiter, fixed priority
+// izoard_bank_arbiter.sv  Bank access arbiter with a right-read flag
 // ===========================================================================
 
-// The base revision is combinational. The clock and reset are kept on the
-// ports for the stepping that adds a per-bank flag.
+// The flag is written every cycle without a hold branch, so that it infers
+// no clock gate of its own.
 
 module izoard_bank_arbiter (
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic clk,
   input  logic rst_n,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic insert_request,
   input  logic distinct_request,
   input  logic right_request,
@@ -18,8 +16,23 @@
   output logic grant_right
 );
 
-  assign grant_insert   = insert_request;
-  assign grant_distinct = distinct_request && !insert_request;
-  assign grant_right    = right_request && !insert_request && !distinct_request;
+  logic right_lost;
+  logic right_first;
+
+  // A right-set read refused in the cycle before goes first
+  assign right_first = right_request && right_lost;
+
+  assign grant_insert   = insert_request && !right_first;
+  assign grant_distinct = distinct_request && !insert_request && !right_first;
+  assign grant_right    = right_request && (right_lost || (!insert_request && !distinct_request));
+
+  // Right-set read requested and not granted
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      right_lost <= 1'b0;
+    end else begin
+      right_lost <= right_request && !grant_right;
+    end
+  end
 
 endmodule
diff -ruN a/rtl/partition/izoard_partition.sv b/rtl/partition/izoard_partition.sv
--- a/rtl/partition/izoard_partition.sv
+++ b/rtl/partition/izoard_partition.sv
@@ -7,7 +7,7 @@
   import izoard_partition_pkg::*;
 #(
   parameter int NB           = 8,
-  parameter int INSERT_LIMIT = 3
+  parameter int INSERT_LIMIT = 2
 ) (
   input  logic        clk_core,
   input  logic        rst_n,
