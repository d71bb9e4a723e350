// ===========================================================================
// izoard_hash.sv  Key hash and destination stage
// ===========================================================================

module izoard_hash
  import izoard_pkg::*;
#(
  parameter int PARTITIONS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Beat from the skid register
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [1:0]            beat_type,
  input  logic [3:0]            beat_lane_valid,
  input  logic [255:0]          beat_key,
  input  logic [127:0]          beat_row_id,

  // Hash register
  input  logic                  leave,
  output logic                  hash_valid,
  output logic [1:0]            hash_type,
  output logic                  hash_command,
  output logic                  hash_clear,
  output logic                  hash_read_counters,
  output logic                  hash_unknown,
  output logic                  hash_reserved,
  output logic [3:0]            hash_rows,
  output logic [3:0]            hash_destination [PARTITIONS],
  output logic [4:1]            hash_need [PARTITIONS],
  output logic [60:0]           hash_value [4],
  output logic [31:0]           hash_row_id [4]
);

  logic        load;
  logic        rows;
  logic        command;
  logic        clear;
  logic        read_counters;
  logic        unknown;
  logic        reserved;
  logic [3:0]  lane_rows;
  logic [1:0]  request_type;
  logic [63:0] lane_hash [4];
  logic [3:0]  destination [PARTITIONS];
  logic [4:1]  need [PARTITIONS];

  assign load       = !hash_valid || leave;
  assign beat_ready = load;

  // Command decode
  izoard_config_decoder u_config_decoder (
    .beat_type     (beat_type),
    .code          (beat_key[7:0]),
    .rows          (rows),
    .command       (command),
    .clear         (clear),
    .read_counters (read_counters),
    .unknown       (unknown),
    .reserved      (reserved)
  );

  // Key hash per lane
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_hash[i] = key_hash(beat_key[64*i +: 64]);
    end
  end

  assign lane_rows = beat_lane_valid & {4{rows}};

  // Request type
  always_comb begin
    if (command) begin
      request_type = REQ_COMMAND;
    end else if (beat_type == BEAT_LEFT) begin
      request_type = REQ_LEFT;
    end else begin
      request_type = REQ_RIGHT;
    end
  end

  // Destination lanes and row count per partition. A command takes one
  // entry in every queue, carried on lane 0.
  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      for (int i = 0; i < 4; i++) begin
        destination[k][i] = lane_rows[i] && (lane_hash[i][63:61] == 3'(k));
      end
      destination[k][0] = destination[k][0] || command;
      need[k][1] = |destination[k];
      need[k][2] = (destination[k][0] && destination[k][1]) || (destination[k][0] && destination[k][2])
                || (destination[k][0] && destination[k][3]) || (destination[k][1] && destination[k][2])
                || (destination[k][1] && destination[k][3]) || (destination[k][2] && destination[k][3]);
      need[k][3] = (destination[k][0] && destination[k][1] && destination[k][2])
                || (destination[k][0] && destination[k][1] && destination[k][3])
                || (destination[k][0] && destination[k][2] && destination[k][3])
                || (destination[k][1] && destination[k][2] && destination[k][3]);
      need[k][4] = &destination[k];
    end
  end

  // Hash register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else if (load) begin
      hash_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load && beat_valid) begin
      hash_type          <= request_type;
      hash_command       <= command;
      hash_clear         <= clear;
      hash_read_counters <= read_counters;
      hash_unknown       <= unknown;
      hash_reserved      <= reserved;
      hash_rows          <= lane_rows;
      hash_destination   <= destination;
      hash_need          <= need;
      for (int i = 1; i < 4; i++) begin
        hash_value[i]  <= lane_hash[i][60:0];
        hash_row_id[i] <= beat_row_id[32*i +: 32];
      end
      hash_value[0]  <= command ? 61'd0 : lane_hash[0][60:0];
      hash_row_id[0] <= command ? {24'd0, beat_key[7:0]} : beat_row_id[31:0];
    end
  end

endmodule
