// ===========================================================================
// izoard_distinct_compare.sv  Distinct-set compare pipeline
// ===========================================================================

module izoard_distinct_compare
  import izoard_pkg::*;
  import izoard_partition_pkg::*;
#(
  parameter  int NB       = 8,
  localparam int SLOT     = slot_width(NB),
  localparam int WORD     = 2 * SLOT + 1,
  localparam int QUOTIENT = SLOT - 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Issue
  input  logic [NB-1:0]                     choice,
  input  logic [NB-1:0]                     taken,
  input  logic [NB-1:0][DISTINCT_WIDTH-1:0] head,

  // Compare
  input  logic [NB-1:0][WORD-1:0]           read_data,
  input  logic                              forward_hit,
  input  logic [WORD-1:0]                   forward_word,
  output logic                              valid,
  output logic [NB-1:0]                     bank,

  // Write stage
  output logic                              write_valid,

  // Insert queue write
  output logic [NB-1:0]                     insert_push,
  output logic [7:0]                        insert_address,
  output logic [WORD-1:0]                   insert_word,

  // Result queue write
  output logic                              result_push,
  output logic [RESULT_WIDTH-1:0]           result_entry,

  // Events
  output logic                              left_duplicate,
  output logic                              left_emitted,
  output logic                              left_spill
);

  logic [DISTINCT_WIDTH-1:0] entry_next;
  logic [NB-1:0]             head_same;
  logic                      last_match_next;

  logic [HASH_WIDTH-1:0]     hash;
  logic [ROW_WIDTH-1:0]      row;
  logic [6:0]                bucket;
  logic                      last_match;

  logic                      last_hit;
  logic [QUOTIENT-1:0]       quotient;
  // The distinct table has no overflow flag, so the top bit is not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD-1:0]           word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                slot_valid;
  logic [1:0]                slot_match;
  logic                      duplicate;
  logic                      full;
  logic                      insert_any;
  logic [WORD-1:0]           new_word;

  logic [HASH_WIDTH-1:0]     write_hash;
  logic [ROW_WIDTH-1:0]      write_row;
  logic                      write_full;

  // ------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------

  always_comb begin
    entry_next = '0;
    for (int b = 0; b < NB; b++) begin
      entry_next = entry_next | ({DISTINCT_WIDTH{choice[b]}} & head[b]);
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
    bank       <= taken;
    hash       <= entry_next[ROW_WIDTH +: HASH_WIDTH];
    row        <= entry_next[ROW_WIDTH-1:0];
    last_match <= last_match_next;
  end

  assign bucket = hash_bucket(hash, NB);

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  // The write stage holds the insert decided in the cycle before
  assign last_hit = last_match && (insert_push != '0);
  assign quotient = QUOTIENT'(hash_quotient(hash, NB));

  izoard_slot_match #(
    .NB   (NB),
    .SLOT (SLOT)
  ) u_slot_match (
    .read_select  (bank),
    .read_data    (read_data),
    .last_hit     (last_hit),
    .last_word    (insert_word),
    .forward_hit  (forward_hit),
    .forward_word (forward_word),
    .quotient     (quotient),
    .word         (word),
    .slot_valid   (slot_valid),
    .slot_match   (slot_match)
  );

  assign duplicate  = |slot_match;
  assign full       = &slot_valid;
  assign insert_any = valid && !duplicate && !full;

  assign new_word[SLOT-1:0]      = !slot_valid[0] ? {1'b1, quotient} : word[SLOT-1:0];
  assign new_word[2*SLOT-1:SLOT] = slot_valid[0] ? {1'b1, quotient} : word[2*SLOT-1:SLOT];
  assign new_word[2*SLOT]        = 1'b0;

  // ------------------------------------------------------------------------
  // Write stage
  // ------------------------------------------------------------------------

  // Decisions end the compare cycle here, beside the pipeline. The bank
  // queues, the result queue and the counters are written from these
  // registers in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      insert_push    <= '0;
      result_push    <= 1'b0;
      left_duplicate <= 1'b0;
    end else begin
      write_valid    <= valid;
      insert_push    <= {NB{insert_any}} & bank;
      result_push    <= valid && !duplicate;
      left_duplicate <= valid && duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      write_hash     <= hash;
      write_row      <= row;
      write_full     <= full;
      insert_address <= {1'b1, bucket};
      insert_word    <= new_word;
    end
  end

  assign left_emitted = result_push && !write_full;
  assign left_spill   = result_push && write_full;
  assign result_entry = {write_full ? RES_LEFT_SPILL : RES_EMIT, write_hash, write_row};

endmodule
