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
  output logic [PARTITIONS-1:0] gate_enable
);

  localparam int COUNT_WIDTH = $clog2(IDLE_CYCLES + 1);

  logic [PARTITIONS-1:0]  stat_idle_q;
  logic [PARTITIONS-1:0]  quiet;
  logic [PARTITIONS-1:0]  settled;
  logic [PARTITIONS-1:0]  gate_enable_next;
  logic                   update;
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

  assign quiet = stat_idle_q & ~busy;

  // The idle count stops at zero while a partition works and at
  // IDLE_CYCLES once it is idle, and the gate enable follows it
  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      settled[k]          = quiet[k] ? (idle_count[k] == COUNT_WIDTH'(IDLE_CYCLES)) : (idle_count[k] == '0);
      gate_enable_next[k] = !partition_rst_n[k] || !quiet[k] || (idle_count[k] != COUNT_WIDTH'(IDLE_CYCLES));
    end
  end

  // Idle counts and enables load together, and only while one of them moves
  assign update = !(&settled) || (gate_enable_next != gate_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= '1;
      for (int k = 0; k < PARTITIONS; k++) begin
        idle_count[k] <= '0;
      end
    end else if (update) begin
      gate_enable <= gate_enable_next;
      for (int k = 0; k < PARTITIONS; k++) begin
        if (!quiet[k]) begin
          idle_count[k] <= '0;
        end else if (idle_count[k] != COUNT_WIDTH'(IDLE_CYCLES)) begin
          idle_count[k] <= idle_count[k] + 1'b1;
        end
      end
    end
  end

endmodule
