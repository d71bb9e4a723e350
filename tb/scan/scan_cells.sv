// ===========================================================================
// scan_cells.sv  Scan flop and clock gate models with pulse counts
// ===========================================================================

package scan_monitor_pkg;

  // Pin classes
  localparam int TOP_FLOPS       = 0;
  localparam int PARTITION_FLOPS = 1;
  localparam int TOP_GATES       = 2;
  localparam int PARTITION_GATES = 3;

  localparam int WINDOW = 32;

  bit          counting;
  bit          sample;
  bit          tally;
  int unsigned cycle;
  int unsigned pulses [4][4];

  // Per clock pin of the last window, by instance path
  logic [WINDOW-1:0] rises    [string];
  logic [WINDOW-1:0] enables  [string];
  int unsigned       counts   [string];

  function automatic void clear();
    foreach (pulses[class_index, count]) begin
      pulses[class_index][count] = 0;
    end
    rises.delete();
    enables.delete();
    counts.delete();
  endfunction

endpackage

// The capture gate sees every clk_core edge by design and is left out
module scan_pulse_counter #(
  parameter bit GATE = 1'b0
) (
  input logic clock,
  input logic enable
);

  localparam int WINDOW = scan_monitor_pkg::WINDOW;

  string             path;
  string             cell_path;
  int                pin_class;
  int unsigned       count   = 0;
  int unsigned       counted = 0;
  logic [WINDOW-1:0] rise_cycles;
  logic [WINDOW-1:0] enable_cycles;

  initial begin
    path = $sformatf("%m");
    cell_path = path.substr(0, path.len() - 10);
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
      count       <= count + 1;
      rise_cycles <= rise_cycles | (WINDOW'(1) << scan_monitor_pkg::cycle);
    end
  end

  // Enable as the next rise will latch it
  always @(posedge scan_monitor_pkg::sample) begin
    if (scan_monitor_pkg::counting && scan_monitor_pkg::cycle < WINDOW) begin
      enable_cycles[scan_monitor_pkg::cycle] = enable;
    end
  end

  // Pulses of the last window
  always @(posedge scan_monitor_pkg::tally) begin
    if (pin_class >= 0) begin
      scan_monitor_pkg::pulses[pin_class][(count - counted > 3) ? 3 : count - counted] += 1;
    end
    scan_monitor_pkg::rises[cell_path]  = rise_cycles;
    scan_monitor_pkg::counts[cell_path] = count - counted;
    if (GATE) begin
      scan_monitor_pkg::enables[cell_path] = enable_cycles;
    end
    counted       = count;
    rise_cycles   = '0;
    enable_cycles = '0;
  end

  initial begin
    rise_cycles   = '0;
    enable_cycles = '0;
  end

endmodule

// Scan flops around the library's function models
`define SCAN_FLOP(name) \
module name (output wire QN, input wire CLK, input wire D, input wire SE, input wire SI); \
  name``_function u_function (.QN(QN), .CLK(CLK), .D(D), .SE(SE), .SI(SI)); \
  scan_pulse_counter #(.GATE(1'b0)) u_pulses (.clock(CLK), .enable(1'b1)); \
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
  scan_pulse_counter #(.GATE(1'b1)) u_pulses (.clock(CLK), .enable(ENA | SE)); \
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
