// ===========================================================================
// izoard_counters.sv  Top event counters and their response beats
// ===========================================================================

module izoard_counters
  import izoard_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Beat leaving the hash stage
  input  logic        leave,
  input  logic [1:0]  hash_type,
  input  logic [3:0]  hash_rows,
  input  logic        hash_command,
  input  logic        hash_clear,
  input  logic        hash_read_counters,
  input  logic        hash_unknown,
  input  logic        hash_reserved,

  // Egress transfers
  input  logic [2:0]  emitted,
  input  logic        spilled,

  // Response source
  output logic        busy,
  output logic        response_valid,
  output logic [31:0] response_value,
  output logic [31:0] response_row_id,
  input  logic        response_pop
);

  localparam int INDEX = $clog2(TOP_COUNTERS);

  logic [31:0]      counter [TOP_COUNTERS];
  logic [31:0]      counter_next [TOP_COUNTERS];
  logic [31:0]      snapshot [TOP_COUNTERS];
  logic [2:0]       row_count;
  logic             clear;
  logic             beat_inc;
  logic [2:0]       right_inc;
  logic [2:0]       left_inc;
  logic             command_inc;
  logic             reserved_inc;
  logic             unknown_inc;
  logic [2:0]       emitted_inc;
  logic             spilled_inc;
  logic [INDEX-1:0] index;
  logic             last;

  assign row_count = 3'(hash_rows[0]) + 3'(hash_rows[1]) + 3'(hash_rows[2]) + 3'(hash_rows[3]);
  assign clear     = leave && hash_clear;

  // Events are registered and counted one cycle later. A command reads and
  // clears the counts of the events before it, and a CLEAR beat is not
  // counted itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_inc     <= 1'b0;
      right_inc    <= '0;
      left_inc     <= '0;
      command_inc  <= 1'b0;
      reserved_inc <= 1'b0;
      unknown_inc  <= 1'b0;
      emitted_inc  <= '0;
      spilled_inc  <= 1'b0;
    end else begin
      beat_inc     <= leave && !hash_clear;
      right_inc    <= (leave && (hash_type == REQ_RIGHT)) ? row_count : 3'd0;
      left_inc     <= (leave && (hash_type == REQ_LEFT)) ? row_count : 3'd0;
      command_inc  <= leave && hash_command && !hash_clear;
      reserved_inc <= leave && hash_reserved;
      unknown_inc  <= leave && hash_unknown;
      emitted_inc  <= emitted;
      spilled_inc  <= spilled;
    end
  end

  always_comb begin
    counter_next[0] = counter[0] + 32'(beat_inc);
    counter_next[1] = counter[1] + 32'(right_inc);
    counter_next[2] = counter[2] + 32'(left_inc);
    counter_next[3] = counter[3] + 32'(command_inc);
    counter_next[4] = counter[4] + 32'(reserved_inc);
    counter_next[5] = counter[5] + 32'(unknown_inc);
    counter_next[6] = counter[6] + 32'(emitted_inc);
    counter_next[7] = counter[7] + 32'(spilled_inc);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TOP_COUNTERS; i++) begin
      if (!rst_n || clear) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter_next[i];
      end
    end
  end

  // Snapshot at READ_COUNTERS
  always_ff @(posedge clk) begin
    if (leave && hash_read_counters) begin
      snapshot <= counter_next;
    end
  end

  // Response beats in index order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      index          <= '0;
    end else if (leave && hash_read_counters) begin
      response_valid <= 1'b1;
      index          <= '0;
    end else if (response_pop) begin
      response_valid <= !last;
      index          <= index + 1'b1;
    end
  end

  assign last            = (index == INDEX'(TOP_COUNTERS - 1));
  assign response_value  = snapshot[index];
  assign response_row_id = {4'd8, 4'(index), 23'd0, last};
  assign busy            = response_valid;

endmodule
