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
  logic [COUNT_WIDTH-1:0] idle_count [PARTITIONS];

  // Status input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle_q <= '0;
    end else begin
      stat_idle_q <= stat_idle;
    end
  end

  assign quiet = stat_idle_q & ~busy;

  // Idle time and gate enable
  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!rst_n || !quiet[k]) begin
        idle_count[k] <= '0;
      end else if (idle_count[k] != COUNT_WIDTH'(IDLE_CYCLES)) begin
        idle_count[k] <= idle_count[k] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      if (!rst_n) begin
        gate_enable[k] <= 1'b1;
      end else begin
        gate_enable[k] <= !partition_rst_n[k] || !quiet[k] || (idle_count[k] != COUNT_WIDTH'(IDLE_CYCLES));
      end
    end
  end

endmodule
