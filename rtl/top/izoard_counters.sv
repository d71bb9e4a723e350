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

  // Egress offers and transfers
  input  logic        hash_valid,
  input  logic        egress_valid,
  input  logic [2:0]  emitted,
  input  logic        spilled,

  // Response source
  output logic        busy,
  output logic        active,
  output logic        response_valid,
  output logic [31:0] response_value,
  output logic [31:0] response_row_id,
  input  logic        response_pop
);

  localparam int INDEX = $clog2(TOP_COUNTERS);

  logic [31:0]      counter [TOP_COUNTERS];
  logic [31:0]      counter_next [TOP_COUNTERS];
  logic [31:0]      snapshot [TOP_COUNTERS];
  logic [2:0]       increment [TOP_COUNTERS];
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
  logic             counting;
  logic             sample;
  logic [INDEX-1:0] index;
  logic             last;

  assign row_count = 3'(hash_rows[0]) + 3'(hash_rows[1]) + 3'(hash_rows[2]) + 3'(hash_rows[3]);
  assign clear     = leave && hash_clear;

  // Events are registered and counted one cycle later. A command reads and
  // clears the counts of the events before it, and a CLEAR beat is not
  // counted itself. The event register loads while a beat or an egress
  // transfer is offered and until its last event is counted.
  assign counting = beat_inc || (right_inc != '0) || (left_inc != '0) || command_inc
                 || reserved_inc || unknown_inc || (emitted_inc != '0) || spilled_inc;
  assign sample   = hash_valid || egress_valid || counting;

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
    end else if (sample) begin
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
    increment[0] = 3'(beat_inc);
    increment[1] = right_inc;
    increment[2] = left_inc;
    increment[3] = 3'(command_inc);
    increment[4] = 3'(reserved_inc);
    increment[5] = 3'(unknown_inc);
    increment[6] = emitted_inc;
    increment[7] = 3'(spilled_inc);
    for (int i = 0; i < TOP_COUNTERS; i++) begin
      counter_next[i] = counter[i] + 32'(increment[i]);
    end
  end

  // Each counter loads only on its own event or a clear
  always_ff @(posedge clk) begin
    for (int i = 0; i < TOP_COUNTERS; i++) begin
      if (!rst_n || clear) begin
        counter[i] <= '0;
      end else if (increment[i] != '0) begin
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
  assign active          = counting || response_valid;

endmodule
