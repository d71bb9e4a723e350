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
  input  logic [NB-1:0]                     issue_forward_hit,
  input  logic [NB-1:0][1:0]                issue_forward_index,
  input  logic [NB-1:0]                     issue_forward_compare,
  input  logic [NB-1:0][1:0]                issue_write_index,

  // Compare
  input  logic [NB-1:0][WORD-1:0]           read_data,
  input  logic [WORD-1:0]                   forward_word,
  output logic                              valid,
  output logic [NB-1:0]                     bank,
  output logic [6:0]                        bucket,
  output logic [NB-1:0][3:0]                forward_select,

  // Insert queue write
  output logic [NB-1:0]                     insert_write,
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
  logic [NB-1:0][3:0]        queue_select_next;
  logic [NB-1:0][3:0]        compare_select_next;

  logic [HASH_WIDTH-1:0]     hash;
  logic [ROW_WIDTH-1:0]      row;
  logic [NB-1:0][3:0]        queue_select;
  logic [NB-1:0][3:0]        compare_select;
  logic                      forward_queue_hit;
  logic                      forward_compare;
  logic                      inserted;

  logic                      forward_from_compare;
  logic                      forward_hit;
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

  // Issue select
  always_comb begin
    entry_next = '0;
    for (int b = 0; b < NB; b++) begin
      entry_next = entry_next | ({DISTINCT_WIDTH{choice[b]}} & head[b]);
    end
  end

  // Forward entry selects, one for a queued insert and one for the insert
  // that the compare stage decides in the issue cycle
  always_comb begin
    for (int b = 0; b < NB; b++) begin
      for (int i = 0; i < 4; i++) begin
        queue_select_next[b][i]   = taken[b] && issue_forward_hit[b] && (issue_forward_index[b] == 2'(i));
        compare_select_next[b][i] = taken[b] && issue_forward_compare[b] && (issue_write_index[b] == 2'(i));
      end
    end
  end

  // Issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      inserted <= 1'b0;
    end else begin
      valid    <= |taken;
      inserted <= insert_any;
    end
  end

  always_ff @(posedge clk) begin
    bank              <= taken;
    hash              <= entry_next[ROW_WIDTH +: HASH_WIDTH];
    row               <= entry_next[ROW_WIDTH-1:0];
    queue_select      <= queue_select_next;
    compare_select    <= compare_select_next;
    forward_queue_hit <= |queue_select_next;
    forward_compare   <= |compare_select_next;
  end

  assign bucket = hash_bucket(hash, NB);

  // Forward source: the insert pushed last cycle, else a queued one
  assign forward_from_compare = forward_compare && inserted;
  assign forward_hit          = forward_from_compare || forward_queue_hit;
  assign forward_select       = forward_from_compare ? compare_select : queue_select;

  // Compare
  assign quotient = QUOTIENT'(hash_quotient(hash, NB));

  izoard_slot_match #(
    .NB   (NB),
    .SLOT (SLOT)
  ) u_slot_match (
    .read_select  (bank),
    .read_data    (read_data),
    .forward_hit  (forward_hit),
    .forward_word (forward_word),
    .quotient     (quotient),
    .word         (word),
    .slot_valid   (slot_valid),
    .slot_match   (slot_match)
  );

  assign duplicate = |slot_match;
  assign full      = &slot_valid;

  // Decision
  assign left_duplicate = valid && duplicate;
  assign left_emitted   = valid && !duplicate && !full;
  assign left_spill     = valid && !duplicate && full;
  assign insert_any     = left_emitted;

  assign insert_word[SLOT-1:0]      = !slot_valid[0] ? {1'b1, quotient} : word[SLOT-1:0];
  assign insert_word[2*SLOT-1:SLOT] = slot_valid[0] ? {1'b1, quotient} : word[2*SLOT-1:SLOT];
  assign insert_word[2*SLOT]        = 1'b0;
  assign insert_address             = {1'b1, bucket};
  assign insert_write               = {NB{valid}} & bank;
  assign insert_push                = {NB{insert_any}} & bank;

  assign result_push  = valid && !duplicate;
  assign result_entry = {full ? RES_LEFT_SPILL : RES_EMIT, hash, row};

endmodule
