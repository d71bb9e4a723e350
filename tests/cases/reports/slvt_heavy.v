// ===========================================================================
// slvt_heavy.v  Netlist with too many SLVT cells
// ===========================================================================

module tiny (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u2 (.A(n2), .Y(y));
endmodule
