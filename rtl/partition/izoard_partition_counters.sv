// ===========================================================================
// izoard_partition_counters.sv  Partition event counters
// ===========================================================================

module izoard_partition_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        right_row,
  input  logic        right_inserted,
  input  logic        right_duplicate,
  input  logic        right_spill,
  input  logic        left_row,
  input  logic        bloom_skip,
  input  logic        left_matched,
  input  logic        left_duplicate,
  input  logic        left_emitted,
  input  logic        right_compare_left_spill,
  input  logic        distinct_compare_left_spill,
  input  logic [3:0]  read_index,
  output logic [31:0] read_value
);

  logic [9:0]        event_pulse;
  logic [9:0]        event_hold;
  logic              second_spill;
  logic [9:0][31:0]  counter;

  // Events are registered before they count
  assign event_pulse = {
    right_compare_left_spill || distinct_compare_left_spill,
    left_emitted,
    left_duplicate,
    left_matched,
    bloom_skip,
    left_row,
    right_spill,
    right_duplicate,
    right_inserted,
    right_row
  };

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      event_hold   <= '0;
      second_spill <= 1'b0;
    end else begin
      event_hold   <= event_pulse;
      second_spill <= right_compare_left_spill && distinct_compare_left_spill;
    end
  end

  // Counters, left_spills can take two in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        counter[i] <= counter[i] + {31'd0, event_hold[i]};
      end
      counter[9] <= counter[9] + {30'd0, event_hold[9] && second_spill, event_hold[9] && !second_spill};
    end
  end

  // Indexes above the last counter read zero
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 10; i++) begin
      if (read_index == 4'(i)) begin
        read_value = counter[i];
      end
    end
  end

endmodule
