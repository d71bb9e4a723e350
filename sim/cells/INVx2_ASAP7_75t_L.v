// ===========================================================================
// INVx2_ASAP7_75t_L.v  Behavioural model of the inverter cell
// ===========================================================================

module INVx2_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
