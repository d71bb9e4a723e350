// ===========================================================================
// izoard_bank.sv  Table bank request queues, arbiter and macro drive
// ===========================================================================

module izoard_bank
  import izoard_partition_pkg::*;
#(
  parameter  int NB           = 8,
  parameter  int INSERT_LIMIT = 3,
  localparam int SLOT         = slot_width(NB),
  localparam int WORD         = 2 * SLOT + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      side,
  input  logic                      sweep,
  input  logic [7:0]                sweep_address,

  // Right-read queue
  input  logic                      right_push,
  input  logic [RIGHT_WIDTH-1:0]    right_entry,
  output logic [1:0]                right_count,
  output logic [RIGHT_WIDTH-1:0]    right_head,

  // Distinct-read queue
  input  logic                      distinct_push,
  input  logic [DISTINCT_WIDTH-1:0] distinct_entry,
  output logic [DISTINCT_WIDTH-1:0] distinct_head,

  // Insert queue
  input  logic                      insert_push,
  input  logic [7:0]                insert_address,
  input  logic [WORD-1:0]           insert_word,

  // Scheduling
  input  logic                      right_result_room,
  input  logic                      distinct_result_room,
  input  logic                      right_pending,
  input  logic                      distinct_pending,
  input  logic                      right_choice,
  input  logic                      distinct_choice,
  output logic                      right_eligible,
  output logic                      distinct_eligible,
  output logic                      right_taken,
  output logic                      distinct_taken,

  // Youngest queued insert to the word read in the compare stage
  output logic                      forward_hit,
  output logic [WORD-1:0]           forward_word,

  output logic                      idle,

  // Macro
  output logic                      sram_chip_enable,
  output logic                      sram_write_enable,
  output logic [7:0]                sram_address,
  output logic [127:0]              sram_write_data
);

  logic                      right_empty;
  logic                      distinct_empty;
  // Reservation keeps the queues from overflowing, so full is not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      right_full;
  logic                      distinct_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                distinct_count;
  logic [2:0]                insert_count;
  logic                      insert_empty;
  logic [7:0]                insert_head_address;
  logic [WORD-1:0]           insert_head_word;

  logic                      right_skip;
  logic [6:0]                right_bucket;
  logic [6:0]                distinct_bucket;
  logic                      insert_compare;
  logic [2:0]                insert_reserved;
  logic [2:0]                distinct_reserved;
  logic                      insert_room;
  logic                      distinct_room;

  logic                      grant_insert;
  logic                      grant_distinct;
  logic                      grant_right;

  logic                      match_enable;
  logic [7:0]                match_address;

  // Request queues
  izoard_fifo #(
    .WIDTH (RIGHT_WIDTH),
    .DEPTH (2)
  ) u_right_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (right_push),
    .push_data (right_entry),
    .pop       (right_taken),
    .head      (right_head),
    .empty     (right_empty),
    .full      (right_full),
    .count     (right_count)
  );

  izoard_fifo #(
    .WIDTH (DISTINCT_WIDTH),
    .DEPTH (2)
  ) u_distinct_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (distinct_push),
    .push_data (distinct_entry),
    .pop       (distinct_taken),
    .head      (distinct_head),
    .empty     (distinct_empty),
    .full      (distinct_full),
    .count     (distinct_count)
  );

  izoard_insert_queue #(
    .WORD_WIDTH (WORD),
    .DEPTH      (4)
  ) u_insert_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (insert_push),
    .push_address  (insert_address),
    .push_word     (insert_word),
    .pop           (grant_insert),
    .head_enable   (!sweep),
    .head_address  (insert_head_address),
    .head_word     (insert_head_word),
    .match_enable  (match_enable),
    .match_address (match_address),
    .forward_hit   (forward_hit),
    .forward_word  (forward_word),
    .count         (insert_count),
    .empty         (insert_empty)
  );

  assign idle = right_empty && distinct_empty && insert_empty;

  // Head fields
  assign right_skip      = right_head[RIGHT_WIDTH-1];
  assign right_bucket    = hash_bucket(right_head[ROW_WIDTH +: HASH_WIDTH], NB);
  assign distinct_bucket = hash_bucket(distinct_head[ROW_WIDTH +: HASH_WIDTH], NB);

  // Reservation, counting the reads in the compare stage and the writes
  // of the stage after it, which land in the queues at the end of this cycle
  assign insert_compare    = side ? distinct_pending : right_pending;
  assign insert_reserved   = insert_count + {2'b00, insert_compare} + {2'b00, insert_push};
  assign distinct_reserved = {1'b0, distinct_count} + {2'b00, right_pending} + {2'b00, distinct_push};
  assign insert_room       = (insert_reserved < 3'(INSERT_LIMIT));
  assign distinct_room     = (distinct_reserved < 3'd2);

  assign right_eligible    = !right_empty && right_result_room && (side ? distinct_room : insert_room);
  assign distinct_eligible = !distinct_empty && distinct_result_room && insert_room;

  // Arbitration
  izoard_bank_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .insert_request   (!insert_empty),
    .distinct_request (distinct_choice),
    .right_request    (right_choice && !right_skip),
    .grant_insert     (grant_insert),
    .grant_distinct   (grant_distinct),
    .grant_right      (grant_right)
  );

  // A skipped row takes the right slot without a macro access
  assign right_taken    = right_choice && (right_skip || grant_right);
  assign distinct_taken = grant_distinct;

  // Forwarding from the queued inserts. Only the table that takes inserts
  // on this side is matched: the right table in build, the distinct table
  // in probe.
  assign match_enable  = side ? distinct_choice : right_choice;
  assign match_address = side ? {1'b1, distinct_bucket} : {1'b0, right_bucket};

  // Macro drive
  assign sram_chip_enable  = sweep || grant_insert || grant_distinct || grant_right;
  assign sram_write_enable = sweep || grant_insert;
  assign sram_write_data   = {{(128 - WORD){1'b0}}, insert_head_word};

  always_comb begin
    if (sweep) begin
      sram_address = sweep_address;
    end else if (grant_insert) begin
      sram_address = insert_head_address;
    end else if (grant_distinct) begin
      sram_address = {1'b1, distinct_bucket};
    end else begin
      sram_address = {1'b0, right_bucket};
    end
  end

endmodule
