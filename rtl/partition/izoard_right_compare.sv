// ===========================================================================
// izoard_right_compare.sv  Right-set compare pipeline
// ===========================================================================

module izoard_right_compare
  import izoard_pkg::*;
  import izoard_partition_pkg::*;
#(
  parameter  int NB       = 8,
  localparam int SLOT     = slot_width(NB),
  localparam int WORD     = 2 * SLOT + 1,
  localparam int QUOTIENT = SLOT - 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           side,

  // Issue
  input  logic [NB-1:0]                  choice,
  input  logic [NB-1:0]                  taken,
  input  logic [NB-1:0][RIGHT_WIDTH-1:0] head,

  // Compare
  input  logic [NB-1:0][WORD-1:0]        read_data,
  input  logic                           forward_hit,
  input  logic [WORD-1:0]                forward_word,
  output logic                           valid,
  output logic [NB-1:0]                  bank,

  // Write stage
  output logic                           write_valid,

  // Distinct-read queue write
  output logic [NB-1:0]                  distinct_push,
  output logic [DISTINCT_WIDTH-1:0]      distinct_entry,

  // Insert queue write
  output logic [NB-1:0]                  insert_push,
  output logic [7:0]                     insert_address,
  output logic [WORD-1:0]                insert_word,

  // Result queue write
  output logic                           result_push,
  output logic [RESULT_WIDTH-1:0]        result_entry,

  // Events
  output logic                           right_inserted,
  output logic                           right_duplicate,
  output logic                           right_spill,
  output logic                           left_matched,
  output logic                           left_spill
);

  logic [RIGHT_WIDTH-1:0] entry_next;
  logic [NB-1:0]          read_next;
  logic [NB-1:0]          head_same;
  logic                   last_match_next;

  logic                   skip;
  logic [HASH_WIDTH-1:0]  hash;
  logic [ROW_WIDTH-1:0]   row;
  logic [6:0]             bucket;
  logic [NB-1:0]          read_select;
  logic                   last_match;
  logic                   queue_hit;

  logic                   last_hit;
  logic [QUOTIENT-1:0]    quotient;
  logic [WORD-1:0]        word;
  logic [1:0]             slot_valid;
  logic [1:0]             slot_match;
  logic                   duplicate;
  logic                   full;
  logic                   overflow;
  logic                   build_valid;
  logic                   probe_read;
  logic                   insert_any;
  logic                   distinct_any;
  logic [WORD-1:0]        new_word;

  logic [HASH_WIDTH-1:0]  write_hash;
  logic [ROW_WIDTH-1:0]   write_row;

  // ------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------

  always_comb begin
    entry_next = '0;
    for (int b = 0; b < NB; b++) begin
      entry_next   = entry_next | ({RIGHT_WIDTH{choice[b]}} & head[b]);
      read_next[b] = taken[b] && !head[b][RIGHT_WIDTH-1];
    end
  end

  // Word match against the row in the compare stage, whose insert is
  // decided this cycle. The bucket of every head is compared before the
  // choice settles. The banks match their queued inserts and the one that
  // the write stage pushes this cycle.
  always_comb begin
    for (int b = 0; b < NB; b++) begin
      head_same[b] = (hash_bucket(head[b][ROW_WIDTH +: HASH_WIDTH], NB) == bucket);
    end
  end

  assign last_match_next = valid && |(bank & head_same & choice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= |taken;
    end
  end

  always_ff @(posedge clk) begin
    bank        <= choice;
    read_select <= read_next;
    skip        <= entry_next[RIGHT_WIDTH-1];
    hash        <= entry_next[ROW_WIDTH +: HASH_WIDTH];
    row         <= entry_next[ROW_WIDTH-1:0];
    last_match  <= last_match_next;
  end

  assign bucket = hash_bucket(hash, NB);

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  // The write stage holds the insert decided in the cycle before. Inserts
  // go to the right table in build only, and in probe the banks forward
  // for the distinct pipeline.
  assign last_hit  = last_match && (insert_push != '0);
  assign queue_hit = forward_hit && !side;
  assign quotient = QUOTIENT'(hash_quotient(hash, NB));

  izoard_slot_match #(
    .NB   (NB),
    .SLOT (SLOT)
  ) u_slot_match (
    .read_select  (read_select),
    .read_data    (read_data),
    .last_hit     (last_hit),
    .last_word    (insert_word),
    .forward_hit  (queue_hit),
    .forward_word (forward_word),
    .quotient     (quotient),
    .word         (word),
    .slot_valid   (slot_valid),
    .slot_match   (slot_match)
  );

  assign duplicate = |slot_match;
  assign full      = &slot_valid;
  assign overflow  = word[2*SLOT];

  assign build_valid = valid && !side;
  assign probe_read  = valid && side && !skip;

  // A spill sets the overflow flag, which needs a write only the first time
  assign insert_any   = build_valid && !duplicate && !(full && overflow);
  assign distinct_any = valid && side && (skip || (!duplicate && !overflow));

  assign new_word[SLOT-1:0]      = !slot_valid[0] ? {1'b1, quotient} : word[SLOT-1:0];
  assign new_word[2*SLOT-1:SLOT] = (slot_valid[0] && !slot_valid[1]) ? {1'b1, quotient} : word[2*SLOT-1:SLOT];
  assign new_word[2*SLOT]        = overflow || full;

  // ------------------------------------------------------------------------
  // Write stage
  // ------------------------------------------------------------------------

  // Decisions end the compare cycle here, beside the pipeline. The bank
  // queues, the result queue and the counters are written from these
  // registers in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      insert_push     <= '0;
      distinct_push   <= '0;
      right_inserted  <= 1'b0;
      right_duplicate <= 1'b0;
      right_spill     <= 1'b0;
      left_matched    <= 1'b0;
      left_spill      <= 1'b0;
    end else begin
      write_valid     <= valid;
      insert_push     <= {NB{insert_any}} & bank;
      distinct_push   <= {NB{distinct_any}} & bank;
      right_inserted  <= build_valid && !duplicate && !full;
      right_duplicate <= build_valid && duplicate;
      right_spill     <= build_valid && !duplicate && full;
      left_matched    <= probe_read && duplicate;
      left_spill      <= probe_read && !duplicate && overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      write_hash     <= hash;
      write_row      <= row;
      insert_address <= {1'b0, bucket};
      insert_word    <= new_word;
    end
  end

  assign distinct_entry = {write_hash, write_row};
  assign result_push    = right_spill || left_spill;
  assign result_entry   = {side ? RES_LEFT_SPILL : RES_RIGHT_SPILL, write_hash, write_row};

endmodule
