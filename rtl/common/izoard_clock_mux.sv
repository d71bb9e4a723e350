// ===========================================================================
// izoard_clock_mux.sv  Stateless two-input clock multiplexer
// ===========================================================================

module izoard_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  // The kit has no multiplexer cell, so an AND-OR cell takes both select
  // polarities. Both clocks must be quiet while select changes.
  logic select_n;

  INVx2_ASAP7_75t_L u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_0),
    .A2 (select_n),
    .B1 (clk_1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
