// ===========================================================================
// izoard_crossbar.sv  Four-to-eight request crossbar
// ===========================================================================

module izoard_crossbar #(
  parameter int PARTITIONS = 8,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Hash register
  input  logic                  hash_valid,
  input  logic [1:0]            hash_type,
  input  logic [3:0]            hash_destination [PARTITIONS],
  input  logic [4:1]            hash_need [PARTITIONS],
  input  logic [60:0]           hash_value [4],
  input  logic [31:0]           hash_row_id [4],
  input  logic                  stall,
  output logic                  leave,

  // Queue heads
  input  logic [PARTITIONS-1:0] pop,
  output logic [PARTITIONS-1:0] nonempty,
  output logic [1:0]            head_type [PARTITIONS],
  output logic [92:0]           head_data [PARTITIONS]
);

  logic [PARTITIONS-1:0] fits;
  logic [4:1]            room [PARTITIONS];
  logic [92:0]           lane_data [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_data[i] = {hash_value[i], hash_row_id[i]};
    end
  end

  // A beat leaves only when every queue has room for its rows
  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      fits[k] = &(~hash_need[k] | room[k]);
    end
  end

  assign leave = hash_valid && (&fits) && !stall;

  // Queues
  for (genvar k = 0; k < PARTITIONS; k++) begin : g_queue
    izoard_crossbar_queue #(
      .DEPTH      (DEPTH),
      .DATA_WIDTH (93)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .write       (leave),
      .destination (hash_destination[k]),
      .need        (hash_need[k]),
      .write_type  (hash_type),
      .write_data  (lane_data),
      .room        (room[k]),
      .pop         (pop[k]),
      .nonempty    (nonempty[k]),
      .head_type   (head_type[k]),
      .head_data   (head_data[k])
    );
  end

endmodule
