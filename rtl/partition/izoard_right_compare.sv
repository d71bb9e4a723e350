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
  input  logic [NB-1:0]                  issue_forward_hit,
  input  logic [NB-1:0][1:0]             issue_forward_index,
  input  logic [NB-1:0]                  issue_forward_compare,
  input  logic [NB-1:0][1:0]             issue_write_index,

  // Compare
  input  logic [NB-1:0][WORD-1:0]        read_data,
  input  logic [WORD-1:0]                forward_word,
  output logic                           valid,
  output logic [NB-1:0]                  bank,
  output logic [6:0]                     bucket,
  output logic [NB-1:0][3:0]             forward_select,

  // Distinct-read queue write
  output logic [NB-1:0]                  distinct_write,
  output logic [NB-1:0]                  distinct_push,
  output logic [DISTINCT_WIDTH-1:0]      distinct_entry,

  // Insert queue write
  output logic [NB-1:0]                  insert_write,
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
  logic [NB-1:0][3:0]     queue_select_next;
  logic [NB-1:0][3:0]     compare_select_next;

  logic                   skip;
  logic [HASH_WIDTH-1:0]  hash;
  logic [ROW_WIDTH-1:0]   row;
  logic [NB-1:0]          read_select;
  logic [NB-1:0][3:0]     queue_select;
  logic [NB-1:0][3:0]     compare_select;
  logic                   forward_queue_hit;
  logic                   forward_compare;
  logic                   inserted;

  logic                   forward_from_compare;
  logic                   forward_hit;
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

  // Issue select
  always_comb begin
    entry_next = '0;
    for (int b = 0; b < NB; b++) begin
      entry_next = entry_next | ({RIGHT_WIDTH{choice[b]}} & head[b]);
    end
  end

  // Forward entry selects, one for a queued insert and one for the insert
  // that the compare stage decides in the issue cycle
  always_comb begin
    for (int b = 0; b < NB; b++) begin
      read_next[b] = taken[b] && !head[b][RIGHT_WIDTH-1];
      for (int i = 0; i < 4; i++) begin
        queue_select_next[b][i]   = read_next[b] && issue_forward_hit[b] && (issue_forward_index[b] == 2'(i));
        compare_select_next[b][i] = read_next[b] && issue_forward_compare[b] && (issue_write_index[b] == 2'(i));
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
    bank              <= choice;
    read_select       <= read_next;
    skip              <= entry_next[RIGHT_WIDTH-1];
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
    .read_select  (read_select),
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
  assign overflow  = word[2*SLOT];

  // Decision
  assign build_valid = valid && !side;
  assign probe_read  = valid && side && !skip;

  assign right_inserted  = build_valid && !duplicate && !full;
  assign right_duplicate = build_valid && duplicate;
  assign right_spill     = build_valid && !duplicate && full;
  assign left_matched    = probe_read && duplicate;
  assign left_spill      = probe_read && !duplicate && overflow;

  // A spill sets the overflow flag, which needs a write only the first time
  assign insert_any   = build_valid && !duplicate && !(full && overflow);
  assign distinct_any = valid && side && (skip || (!duplicate && !overflow));

  assign insert_word[SLOT-1:0]      = !slot_valid[0] ? {1'b1, quotient} : word[SLOT-1:0];
  assign insert_word[2*SLOT-1:SLOT] = (slot_valid[0] && !slot_valid[1]) ? {1'b1, quotient} : word[2*SLOT-1:SLOT];
  assign insert_word[2*SLOT]        = overflow || full;
  assign insert_address             = {1'b0, bucket};
  assign insert_write               = {NB{build_valid}} & bank;
  assign insert_push                = {NB{insert_any}} & bank;

  assign distinct_write = {NB{valid && side}} & bank;
  assign distinct_push  = {NB{distinct_any}} & bank;
  assign distinct_entry = {hash, row};

  assign result_push  = right_spill || left_spill;
  assign result_entry = {side ? RES_LEFT_SPILL : RES_RIGHT_SPILL, hash, row};

endmodule
