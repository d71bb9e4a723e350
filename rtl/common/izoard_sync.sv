// ===========================================================================
// izoard_sync.sv  Two-stage synchronizer of one bit
// ===========================================================================

module izoard_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The stages have no reset of their own. The output follows the input two
  // edges later, so it is settled two edges after the clock starts.
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
