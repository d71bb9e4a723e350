// ===========================================================================
// flat_top.v  Top netlist stand-in for the flat load
// ===========================================================================

module izoard (clk_core);
  input clk_core;
  izoard_partition u_partition_0 (.clk_core(clk_core));
endmodule
