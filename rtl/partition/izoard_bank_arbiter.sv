// ===========================================================================
// izoard_bank_arbiter.sv  Bank access arbiter, fixed priority
// ===========================================================================

// The base revision is combinational. The clock and reset are kept on the
// ports for the stepping that adds a per-bank flag.

module izoard_bank_arbiter (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk,
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic insert_request,
  input  logic distinct_request,
  input  logic right_request,
  output logic grant_insert,
  output logic grant_distinct,
  output logic grant_right
);

  assign grant_insert   = insert_request;
  assign grant_distinct = distinct_request && !insert_request;
  assign grant_right    = right_request && !insert_request && !distinct_request;

endmodule
