// ===========================================================================
// izoard_gate_control.sv  Enables of the partition root clock gates
// ===========================================================================

module izoard_gate_control #(
  parameter int PARTITIONS = 8,
  parameter int IDLE_CYCLES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] partition_rst_n,
  input  logic [PARTITIONS-1:0] busy,
  input  logic [PARTITIONS-1:0] stat_idle,
  output logic [PARTITIONS-1:0] gate_enable,
  output logic                  clocks_running
);

  localparam int COUNT_WIDTH = $clog2(IDLE_CYCLES + 1);

  logic [PARTITIONS-1:0]  stat_idle_q;
  logic [PARTITIONS-1:0]  quiet;
  logic [PARTITIONS-1:0]  limit;
  logic [COUNT_WIDTH-1:0] idle_count [PARTITIONS];

  // Status input register. It loads every cycle, so that the long wire from
  // the partition meets a plain flop input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle_q <= '0;
    end else begin
      stat_idle_q <= stat_idle;
    end
  end

  // busy comes from registers in the two columns, so each gate's logic
  // here is kept to a few gates behind its wire, without a shared load
  // enable across the partitions.
  assign quiet = stat_idle_q & ~busy;

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      limit[k] = (idle_count[k] == COUNT_WIDTH'(IDLE_CYCLES));
    end
  end

  // Idle counts stop at IDLE_CYCLES, and each gate closes when its count
  // gets there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= '1;
      for (int k = 0; k < PARTITIONS; k++) begin
        idle_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < PARTITIONS; k++) begin
        gate_enable[k] <= !partition_rst_n[k] || !quiet[k] || !limit[k];
        if (!quiet[k]) begin
          idle_count[k] <= '0;
        end else if (!limit[k]) begin
          idle_count[k] <= idle_count[k] + 1'b1;
        end
      end
    end
  end

  // Any partition clock ran in the previous cycle, registered for the east
  // gate. A partition changes its outputs only on its own clock edge, so the
  // east side must take the edge after every such edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clocks_running <= 1'b1;
    end else begin
      clocks_running <= |gate_enable;
    end
  end

endmodule
