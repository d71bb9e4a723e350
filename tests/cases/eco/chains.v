// ===========================================================================
// chains.v  Stitched netlist of the chain list tests
// ===========================================================================

module tiny (scan_in, scan_out);
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire n_f0;
 wire n_f1;
 wire n_f2;
 wire n_g0;
 wire n_g1;
 wire n_buffered;
 wire n_inverted;
 wire n_restored;

 SDFHx1_ASAP7_75t_L f0 (.QN(n_f0), .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_L hold0 (.A(n_f0), .Y(n_buffered));
 SDFHx1_ASAP7_75t_L f1 (.QN(n_f1), .SI(n_buffered));
 INVx1_ASAP7_75t_L inverter0 (.A(n_f1), .Y(n_inverted));
 CKINVDCx5p33_ASAP7_75t_L inverter1 (.A(n_inverted), .Y(n_restored));
 SDFHx1_ASAP7_75t_L f2 (.QN(n_f2), .SI(n_restored));
 SDFHx1_ASAP7_75t_L g0 (.QN(n_g0),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L g1 (.QN(n_g1), .SI(n_g0));
 assign scan_out[0] = n_f2;
 assign scan_out[1] = n_g1;
endmodule
