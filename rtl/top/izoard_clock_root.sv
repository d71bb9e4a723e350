// ===========================================================================
// izoard_clock_root.sv  Root clock selection for function and test
// ===========================================================================

module izoard_clock_root (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_root
);

  logic pulse_enable;
  logic capture_enable;
  logic clk_capture;
  logic root_select;

  // Capture pulses
  izoard_capture_control u_capture_control (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .pulse_enable (pulse_enable)
  );

  // In functional mode the gate enable comes from the port alone, so no
  // register state can stop clk_core.
  assign capture_enable = !scan_mode || pulse_enable;

  izoard_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_capture)
  );

  // Shift clock selection
  assign root_select = scan_mode && scan_en;

  izoard_clock_mux u_root_mux (
    .clk_0   (clk_capture),
    .clk_1   (scan_clk),
    .select  (root_select),
    .clk_out (clk_root)
  );

endmodule
