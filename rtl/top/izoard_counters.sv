// ===========================================================================
// izoard_counters.sv  Top event counters and their response beats
// ===========================================================================

module izoard_counters
  import izoard_pkg::*;
(
  input  logic        clk,
  input  logic        event_clk,
  input  logic        rst_n,

  // Event registers of the crossbar
  input  logic        event_beat,
  input  logic [2:0]  event_right_rows,
  input  logic [2:0]  event_left_rows,
  input  logic        event_command,
  input  logic        event_reserved,
  input  logic        event_unknown,
  input  logic        event_read_counters,
  input  logic        event_clear,

  // Egress offers and transfers
  input  logic        egress_valid,
  input  logic [2:0]  emitted,
  input  logic        spilled,

  // Response source
  output logic        active,
  output logic        response_valid,
  output logic [31:0] response_value,
  output logic [31:0] response_row_id,
  input  logic        response_pop,
  output logic        response_done
);

  localparam int INDEX = $clog2(TOP_COUNTERS);

  logic [31:0]      counter [TOP_COUNTERS];
  logic [31:0]      counter_next [TOP_COUNTERS];
  logic [31:0]      snapshot [TOP_COUNTERS];
  logic [2:0]       increment [TOP_COUNTERS];
  logic             beat_inc;
  logic [2:0]       right_inc;
  logic [2:0]       left_inc;
  logic             command_inc;
  logic             reserved_inc;
  logic             unknown_inc;
  logic             read_request;
  logic             clear_request;
  logic [2:0]       emitted_inc;
  logic             spilled_inc;
  logic             counting;
  logic             egress_sample;
  logic [INDEX-1:0] index;
  logic             last;

  // Event input registers. They run on the free-running clock, so that an
  // event from the west is taken whatever the state of this block's clock
  // gate, whose enable then follows from these registers alone.
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      beat_inc      <= 1'b0;
      right_inc     <= '0;
      left_inc      <= '0;
      command_inc   <= 1'b0;
      reserved_inc  <= 1'b0;
      unknown_inc   <= 1'b0;
      read_request  <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      beat_inc      <= event_beat;
      right_inc     <= event_right_rows;
      left_inc      <= event_left_rows;
      command_inc   <= event_command;
      reserved_inc  <= event_reserved;
      unknown_inc   <= event_unknown;
      read_request  <= event_read_counters;
      clear_request <= event_clear;
    end
  end

  // Egress event registers, loaded while a transfer is offered and until
  // the last one is counted
  assign egress_sample = egress_valid || (emitted_inc != '0) || spilled_inc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitted_inc <= '0;
      spilled_inc <= 1'b0;
    end else if (egress_sample) begin
      emitted_inc <= emitted;
      spilled_inc <= spilled;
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
      if (!rst_n || clear_request) begin
        counter[i] <= '0;
      end else if (increment[i] != '0) begin
        counter[i] <= counter_next[i];
      end
    end
  end

  // Snapshot at READ_COUNTERS. The request arrives two cycles after the
  // command left the hash register, when the counters hold every event
  // before it and the command's own increments wait in the input registers.
  always_ff @(posedge clk) begin
    if (read_request) begin
      snapshot <= counter;
    end
  end

  // Response beats in index order, and the done pulse to the west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      index          <= '0;
    end else if (read_request) begin
      response_valid <= 1'b1;
      index          <= '0;
    end else if (response_pop) begin
      response_valid <= !last;
      index          <= index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_done <= 1'b0;
    end else begin
      response_done <= response_pop && last;
    end
  end

  assign last            = (index == INDEX'(TOP_COUNTERS - 1));
  assign response_value  = snapshot[index];
  assign response_row_id = {4'd8, 4'(index), 23'd0, last};

  assign counting = beat_inc || (right_inc != '0) || (left_inc != '0) || command_inc || reserved_inc
                 || unknown_inc || (emitted_inc != '0) || spilled_inc;
  assign active   = counting || read_request || clear_request || response_valid || response_done;

endmodule
