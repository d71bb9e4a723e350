// ===========================================================================
// flat_partition.v  Partition netlist stand-in for the flat load
// ===========================================================================

module izoard_partition (clk_core);
  input clk_core;
  wire q;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk_core), .D(q), .QN(q));
endmodule
