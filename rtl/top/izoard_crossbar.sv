// ===========================================================================
// izoard_crossbar.sv  Four-to-eight request crossbar
// ===========================================================================

module izoard_crossbar
  import izoard_pkg::*;
#(
  parameter int PARTITIONS = 8,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Hash register
  input  logic                  hash_valid,
  input  logic [1:0]            hash_type,
  input  logic                  hash_command,
  input  logic                  hash_clear,
  input  logic                  hash_read_counters,
  input  logic                  hash_unknown,
  input  logic                  hash_reserved,
  input  logic [3:0]            hash_rows,
  input  logic [3:0]            hash_destination [PARTITIONS],
  input  logic [4:1]            hash_need [PARTITIONS],
  input  logic [60:0]           hash_value [4],
  input  logic [31:0]           hash_row_id [4],
  output logic                  leave,

  // Queue heads
  input  logic [PARTITIONS-1:0] pop,
  output logic [PARTITIONS-1:0] nonempty,
  output logic [1:0]            head_type [PARTITIONS],
  output logic [92:0]           head_data [PARTITIONS],

  // Events and commands toward the counters
  output logic                  event_beat,
  output logic [2:0]            event_right_rows,
  output logic [2:0]            event_left_rows,
  output logic                  event_command,
  output logic                  event_reserved,
  output logic                  event_unknown,
  output logic                  event_read_counters,
  output logic                  event_clear,
  output logic                  events_pending,
  input  logic                  response_done,
  output logic                  response_busy
);

  logic [PARTITIONS-1:0] fits;
  logic [4:1]            room [PARTITIONS];
  logic [92:0]           lane_data [4];
  logic [2:0]            row_count;
  logic                  stall;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_data[i] = {hash_value[i], hash_row_id[i]};
    end
  end

  // A beat leaves only when every queue has room for its rows. A second
  // READ_COUNTERS waits here until the counters have sent the first one's
  // response.
  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      fits[k] = &(~hash_need[k] | room[k]);
    end
  end

  assign stall = hash_read_counters && response_busy;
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

  // Events toward the counters, which stand in the east column. Each leaves
  // from a register here and is taken by a register there, so that it has
  // the cycle to cross the die. A CLEAR beat is not counted itself.
  assign row_count = 3'(hash_rows[0]) + 3'(hash_rows[1]) + 3'(hash_rows[2]) + 3'(hash_rows[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_beat          <= 1'b0;
      event_right_rows    <= '0;
      event_left_rows     <= '0;
      event_command       <= 1'b0;
      event_reserved      <= 1'b0;
      event_unknown       <= 1'b0;
      event_read_counters <= 1'b0;
      event_clear         <= 1'b0;
    end else begin
      event_beat          <= leave && !hash_clear;
      event_right_rows    <= (leave && (hash_type == REQ_RIGHT)) ? row_count : 3'd0;
      event_left_rows     <= (leave && (hash_type == REQ_LEFT)) ? row_count : 3'd0;
      event_command       <= leave && hash_command && !hash_clear;
      event_reserved      <= leave && hash_reserved;
      event_unknown       <= leave && hash_unknown;
      event_read_counters <= leave && hash_read_counters;
      event_clear         <= leave && hash_clear;
    end
  end

  assign events_pending = event_beat || (event_right_rows != '0) || (event_left_rows != '0) || event_command
                       || event_reserved || event_unknown || event_read_counters || event_clear;

  // West copy of the counters' response state, cleared by their registered
  // done pulse, so that the stall comes from a register beside the accept
  // logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_busy <= 1'b0;
    end else if (leave && hash_read_counters) begin
      response_busy <= 1'b1;
    end else if (response_done) begin
      response_busy <= 1'b0;
    end
  end

endmodule
