// ===========================================================================
// scan_cells.sv  Scan flop and clock gate models with pulse counts
// ===========================================================================

package scan_monitor_pkg;

  // Pin classes
  localparam int TOP_FLOPS       = 0;
  localparam int PARTITION_FLOPS = 1;
  localparam int TOP_GATES       = 2;
  localparam int PARTITION_GATES = 3;

  bit          counting;
  bit          tally;
  int unsigned pulses [4][4];

  function automatic void clear();
    foreach (pulses[class_index, count]) begin
      pulses[class_index][count] = 0;
    end
  endfunction

endpackage

// The capture gate sees every clk_core edge by design and is left out
module scan_pulse_counter #(
  parameter bit GATE = 1'b0
) (
  input logic clock
);

  string       path;
  int          pin_class;
  int unsigned count   = 0;
  int unsigned counted = 0;

  initial begin
    path = $sformatf("%m");
    pin_class = GATE ? scan_monitor_pkg::TOP_GATES : scan_monitor_pkg::TOP_FLOPS;
    for (int i = 0; i + 12 <= path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_partition_") begin
        pin_class = pin_class + 1;
        break;
      end
    end
    for (int i = 0; GATE && i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "capture") begin
        pin_class = -1;
        break;
      end
    end
  end

  always @(posedge clock) begin
    if (scan_monitor_pkg::counting) begin
      count <= count + 1;
    end
  end

  // Pulses of the last window
  always @(posedge scan_monitor_pkg::tally) begin
    if (pin_class >= 0) begin
      scan_monitor_pkg::pulses[pin_class][(count - counted > 3) ? 3 : count - counted] += 1;
    end
    counted = count;
  end

endmodule

// Scan flops around the library's function models
`define SCAN_FLOP(name) \
module name (output wire QN, input wire CLK, input wire D, input wire SE, input wire SI); \
  name``_function u_function (.QN(QN), .CLK(CLK), .D(D), .SE(SE), .SI(SI)); \
  scan_pulse_counter #(.GATE(1'b0)) u_pulses (.clock(CLK)); \
endmodule

// Latch-based clock gates, transparent while CLK is low
`define SCAN_GATE(name) \
module name (output wire GCLK, input wire CLK, input wire ENA, input wire SE); \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latch; \
  scan_pulse_counter #(.GATE(1'b1)) u_pulses (.clock(CLK)); \
endmodule

// Cells without logic
`define SCAN_EMPTY(name) \
module name (); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`SCAN_GATE(ICGx1_ASAP7_75t_L)
`SCAN_GATE(ICGx2_ASAP7_75t_L)
`SCAN_GATE(ICGx2p67DC_ASAP7_75t_L)
`SCAN_GATE(ICGx3_ASAP7_75t_L)
`SCAN_GATE(ICGx4DC_ASAP7_75t_L)
`SCAN_GATE(ICGx4_ASAP7_75t_L)
`SCAN_GATE(ICGx5_ASAP7_75t_L)
`SCAN_GATE(ICGx5p33DC_ASAP7_75t_L)
`SCAN_GATE(ICGx6p67DC_ASAP7_75t_L)
`SCAN_GATE(ICGx8DC_ASAP7_75t_L)
`SCAN_GATE(ICGx1_ASAP7_75t_R)
`SCAN_GATE(ICGx2_ASAP7_75t_R)
`SCAN_GATE(ICGx2p67DC_ASAP7_75t_R)
`SCAN_GATE(ICGx3_ASAP7_75t_R)
`SCAN_GATE(ICGx4DC_ASAP7_75t_R)
`SCAN_GATE(ICGx4_ASAP7_75t_R)
`SCAN_GATE(ICGx5_ASAP7_75t_R)
`SCAN_GATE(ICGx5p33DC_ASAP7_75t_R)
`SCAN_GATE(ICGx6p67DC_ASAP7_75t_R)
`SCAN_GATE(ICGx8DC_ASAP7_75t_R)
`SCAN_GATE(ICGx1_ASAP7_75t_SL)
`SCAN_GATE(ICGx2_ASAP7_75t_SL)
`SCAN_GATE(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_GATE(ICGx3_ASAP7_75t_SL)
`SCAN_GATE(ICGx4DC_ASAP7_75t_SL)
`SCAN_GATE(ICGx4_ASAP7_75t_SL)
`SCAN_GATE(ICGx5_ASAP7_75t_SL)
`SCAN_GATE(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_GATE(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_GATE(ICGx8DC_ASAP7_75t_SL)

`SCAN_EMPTY(TAPCELL_ASAP7_75t_L)
`SCAN_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_L)
`SCAN_EMPTY(FILLER_ASAP7_75t_L)
`SCAN_EMPTY(FILLERxp5_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx1_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx2_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx2b_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx4_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx6_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx10_ASAP7_75t_L)
`SCAN_EMPTY(TAPCELL_ASAP7_75t_R)
`SCAN_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_R)
`SCAN_EMPTY(FILLER_ASAP7_75t_R)
`SCAN_EMPTY(FILLERxp5_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx1_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx2_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx2b_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx4_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx6_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx10_ASAP7_75t_R)
`SCAN_EMPTY(TAPCELL_ASAP7_75t_SL)
`SCAN_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_SL)
`SCAN_EMPTY(FILLER_ASAP7_75t_SL)
`SCAN_EMPTY(FILLERxp5_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx1_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx2_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx2b_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx4_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx6_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx10_ASAP7_75t_SL)
