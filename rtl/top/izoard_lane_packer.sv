// ===========================================================================
// izoard_lane_packer.sv  Row-ID lane packing and output register
// ===========================================================================

module izoard_lane_packer
  import izoard_pkg::*;
#(
  parameter int PARTITIONS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  // Merge queue heads
  input  logic [PARTITIONS-1:0] head_valid,
  input  logic [1:0]            head_type [PARTITIONS],
  input  logic [31:0]           head_row_id [PARTITIONS],
  output logic [PARTITIONS-1:0] pop,

  // Row-ID egress port
  output logic [3:0]            out_valid,
  input  logic                  out_ready,
  output logic [127:0]          out_row_id,

  // Rows transferred this cycle
  output logic [2:0]            transferred,
  output logic                  busy
);

  localparam int POINTER = $clog2(PARTITIONS);

  logic                  load;
  logic [PARTITIONS-1:0] candidate;
  logic [POINTER-1:0]    first;
  logic [POINTER-1:0]    distance [PARTITIONS];
  logic [2:0]            rank [PARTITIONS];
  logic [PARTITIONS-1:0] lane_select [4];
  logic [3:0]            lane_valid;
  logic [31:0]           lane_row_id [4];
  logic [127:0]          out_row_id_n;

  assign load = !(|out_valid) || out_ready;

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      candidate[k] = head_valid[k] && (head_type[k] == RES_EMIT);
      distance[k]  = POINTER'(k) - first;
    end
  end

  // Rank of each candidate in rotating priority order, from the queue at
  // the pointer upward
  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      rank[k] = '0;
      for (int m = 0; m < PARTITIONS; m++) begin
        if (candidate[m] && (distance[m] < distance[k])) begin
          rank[k] = rank[k] + 3'd1;
        end
      end
    end
  end

  // Lane selection, packed from lane 0
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_row_id[j] = '0;
      for (int k = 0; k < PARTITIONS; k++) begin
        lane_select[j][k] = candidate[k] && (rank[k] == 3'(j));
        lane_row_id[j] = lane_row_id[j] | ({32{lane_select[j][k]}} & head_row_id[k]);
      end
      lane_valid[j] = |lane_select[j];
    end
  end

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      pop[k] = load && candidate[k] && (rank[k] < 3'd4);
    end
  end

  // Priority pointer, moved on when rows are packed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (load && lane_valid[0]) begin
      first <= first + 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= '0;
    end else if (load) begin
      out_valid <= lane_valid;
    end
  end

  // Held as the complement, so the kit's inverted flip-flop output drives
  // the port directly. A lane loads only with a row, and an idle lane keeps
  // its last row ID.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (load && lane_valid[j]) begin
        out_row_id_n[32*j +: 32] <= ~lane_row_id[j];
      end
    end
  end

  assign out_row_id = ~out_row_id_n;

  assign transferred = out_ready ? (3'(out_valid[0]) + 3'(out_valid[1]) + 3'(out_valid[2]) + 3'(out_valid[3])) : 3'd0;
  assign busy        = |out_valid;

endmodule
