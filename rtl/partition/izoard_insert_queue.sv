// ===========================================================================
// izoard_insert_queue.sv  Bank insert queue with a forwarding match
// ===========================================================================

// DEPTH must be a power of two. Pointers, count and flags are written every
// cycle without a hold branch, so that these few bits infer no clock gate of
// their own.
//
// An entry is latest while no younger entry holds the same word address, so
// at most one entry matches a read and no age order is needed at issue. The
// entry select is registered in the issue cycle and the word is read out in
// the compare cycle. The selected entry is not overwritten in between,
// because every push was reserved and lands on a free entry.

module izoard_insert_queue #(
  parameter  int WORD_WIDTH = 105,
  parameter  int DEPTH      = 4,
  localparam int POINTER    = $clog2(DEPTH),
  localparam int COUNT      = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [7:0]            push_address,
  input  logic [WORD_WIDTH-1:0] push_word,
  input  logic                  pop,
  input  logic                  head_enable,
  output logic [7:0]            head_address,
  output logic [WORD_WIDTH-1:0] head_word,
  input  logic                  match_enable,
  input  logic [7:0]            match_address,
  output logic                  forward_hit,
  output logic [WORD_WIDTH-1:0] forward_word,
  output logic [COUNT-1:0]      count,
  output logic                  empty
);

  logic [DEPTH-1:0][WORD_WIDTH-1:0] store_word;
  logic [DEPTH-1:0][7:0]            store_address;
  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0]                 entry_latest;
  logic [POINTER-1:0]               read_pointer;
  logic [POINTER-1:0]               write_pointer;
  logic [DEPTH-1:0]                 forward_select;
  logic [DEPTH-1:0]                 push_select;
  logic [DEPTH-1:0]                 push_same;
  logic [DEPTH-1:0]                 pop_select;
  logic [DEPTH-1:0]                 head_select;
  logic [DEPTH-1:0]                 match_select;
  logic                             push_match;

  assign empty = (count == '0);

  // Entry selects
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      push_select[i] = push && (write_pointer == POINTER'(i));
      push_same[i]   = push && (store_address[i] == push_address);
      pop_select[i]  = pop && (read_pointer == POINTER'(i));
      head_select[i] = head_enable && (read_pointer == POINTER'(i));
    end
  end

  // Forward match at issue, where the entry pushed in this cycle is the
  // youngest
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match_select[i] = entry_valid[i] && entry_latest[i] && (store_address[i] == match_address);
    end
  end

  assign push_match = push && (push_address == match_address);

  // Head, forced to zero while head_enable is low, and forwarded word
  always_comb begin
    head_word    = '0;
    head_address = '0;
    forward_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word    = head_word | ({WORD_WIDTH{head_select[i]}} & store_word[i]);
      head_address = head_address | ({8{head_select[i]}} & store_address[i]);
      forward_word = forward_word | ({WORD_WIDTH{forward_select[i]}} & store_word[i]);
    end
  end

  assign forward_hit = |forward_select;

  // Pointers, count, flags and forward select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      write_pointer  <= '0;
      count          <= '0;
      entry_valid    <= '0;
      entry_latest   <= '0;
      forward_select <= '0;
    end else begin
      read_pointer   <= read_pointer + POINTER'(pop);
      write_pointer  <= write_pointer + POINTER'(push);
      count          <= count + COUNT'(push) - COUNT'(pop);
      entry_valid    <= (entry_valid & ~pop_select) | push_select;
      entry_latest   <= (entry_latest & ~push_same) | push_select;
      forward_select <= !match_enable ? '0 : (push_match ? push_select : match_select);
    end
  end

  // Store, one enable for the address and word of an entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_select[i]) begin
        store_word[i]    <= push_word;
        store_address[i] <= push_address;
      end
    end
  end

endmodule
