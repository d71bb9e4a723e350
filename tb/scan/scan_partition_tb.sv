// ===========================================================================
// scan_partition_tb.sv  Chain flush of the partition netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_partition_tb;

  localparam int CHAINS        = 10;
  localparam int SHIFT_HALF_NS = 5;

  logic              scan_clock = 1'b0;
  logic              rst_n      = 1'b0;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  izoard_partition dut (
    .clk_core   (scan_clock),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (1'b0),
    .req_credit (),
    .req_type   (2'd0),
    .req_hash   (61'd0),
    .req_row_id (32'd0),
    .res_valid  (),
    .res_credit (1'b0),
    .res_type   (),
    .res_hash   (),
    .res_row_id (),
    .stat_idle  ()
  );

  `include "scan_flush.svh"

  initial begin
    string chains;
    if (!$value$plusargs("chains=%s", chains)) begin
      $fatal(1, "scan: give +chains=FILE");
    end
    read_chain_file(chains, 0);
    flush();
    if (errors != 0) begin
      $fatal(1, "scan: FAIL, %0d chains", errors);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
