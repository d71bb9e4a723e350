// ===========================================================================
// izoard_partition.sv  Hardened partition of the Izoard-AJF filter
// ===========================================================================

module izoard_partition
  import izoard_pkg::*;
  import izoard_partition_pkg::*;
#(
  parameter int NB           = 8,
  parameter int INSERT_LIMIT = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out,
  input  logic        req_valid,
  output logic        req_credit,
  input  logic [1:0]  req_type,
  input  logic [60:0] req_hash,
  input  logic [31:0] req_row_id,
  output logic        res_valid,
  input  logic        res_credit,
  output logic [1:0]  res_type,
  output logic [60:0] res_hash,
  output logic [31:0] res_row_id,
  output logic        stat_idle
);

  localparam int SLOT          = slot_width(NB);
  localparam int WORD          = 2 * SLOT + 1;
  localparam int LEAVES        = NB + 3;
  localparam int LEAF_CONTROL  = 0;
  localparam int LEAF_PIPELINE = 1;
  localparam int LEAF_RESULT   = 2;
  localparam int LEAF_BANK     = 3;

  // ------------------------------------------------------------------------
  // Reset and pin registers
  // ------------------------------------------------------------------------

  logic [LEAVES-1:0]     leaf_rst_n;
  logic                  request_valid;
  logic [1:0]            request_type;
  logic [HASH_WIDTH-1:0] request_hash;
  logic [ROW_WIDTH-1:0]  request_row;
  logic                  result_credit;

  izoard_partition_reset #(
    .LEAVES (LEAVES)
  ) u_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  always_ff @(posedge clk_core) begin
    if (!leaf_rst_n[LEAF_CONTROL]) begin
      request_valid <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      request_valid <= req_valid;
      result_credit <= res_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    request_type <= req_type;
    request_hash <= req_hash;
    request_row  <= req_row_id;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Input queue, commands and sweep
  // ------------------------------------------------------------------------

  logic                  pipeline_empty;
  logic                  row_accept;
  logic                  response_room;
  logic                  row_issue;
  logic                  head_left;
  logic [HASH_WIDTH-1:0] head_hash;
  logic [ROW_WIDTH-1:0]  head_row;
  logic                  side;
  logic                  sweep;
  logic [7:0]            sweep_address;
  logic                  counter_clear;
  logic                  response_push;
  logic [3:0]            response_index;
  logic                  response_last;
  logic                  control_idle;

  izoard_request_control u_control (
    .clk            (clk_core),
    .rst_n          (leaf_rst_n[LEAF_CONTROL]),
    .request_valid  (request_valid),
    .request_type   (request_type),
    .request_hash   (request_hash),
    .request_row    (request_row),
    .pipeline_empty (pipeline_empty),
    .row_accept     (row_accept),
    .response_room  (response_room),
    .row_issue      (row_issue),
    .head_left      (head_left),
    .head_hash      (head_hash),
    .head_row       (head_row),
    .side           (side),
    .sweep          (sweep),
    .sweep_address  (sweep_address),
    .counter_clear  (counter_clear),
    .response_push  (response_push),
    .response_index (response_index),
    .response_last  (response_last),
    .request_credit (req_credit),
    .idle           (control_idle)
  );

  // ------------------------------------------------------------------------
  // Bloom stage
  // ------------------------------------------------------------------------

  logic [NB-1:0][1:0]     right_count;
  logic [NB-1:0]          right_push;
  logic [RIGHT_WIDTH-1:0] right_entry;
  logic                   bloom_busy;
  logic                   bloom_chip_enable;
  logic                   bloom_write_enable;
  logic [7:0]             bloom_address;
  logic [63:0]            bloom_write_data;
  logic [63:0]            bloom_read_data;
  logic                   event_right_row;
  logic                   event_left_row;
  logic                   event_bloom_skip;

  izoard_bloom_stage #(
    .NB (NB)
  ) u_bloom (
    .clk               (clk_core),
    .rst_n             (leaf_rst_n[LEAF_CONTROL]),
    .sweep             (sweep),
    .sweep_address     (sweep_address),
    .row_issue         (row_issue),
    .head_left         (head_left),
    .head_hash         (head_hash),
    .head_row          (head_row),
    .row_accept        (row_accept),
    .right_count       (right_count),
    .right_push        (right_push),
    .right_entry       (right_entry),
    .busy              (bloom_busy),
    .sram_chip_enable  (bloom_chip_enable),
    .sram_write_enable (bloom_write_enable),
    .sram_address      (bloom_address),
    .sram_write_data   (bloom_write_data),
    .sram_read_data    (bloom_read_data),
    .right_row         (event_right_row),
    .left_row          (event_left_row),
    .bloom_skip        (event_bloom_skip)
  );

  // Shift holds every macro, so the swept contents stay known for capture
  izoard_sram_256x64 u_bloom_sram (
    .clk          (clk_core),
    .chip_enable  (bloom_chip_enable && !scan_en),
    .write_enable (bloom_write_enable && !scan_en),
    .address      (bloom_address),
    .write_data   (bloom_write_data),
    .read_data    (bloom_read_data)
  );

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  logic [NB-1:0][RIGHT_WIDTH-1:0]    right_head;
  logic [NB-1:0][DISTINCT_WIDTH-1:0] distinct_head;
  logic [NB-1:0]                     distinct_push;
  logic [DISTINCT_WIDTH-1:0]         distinct_entry;
  logic [NB-1:0]                     insert_push;
  logic [7:0]                        insert_address;
  logic [WORD-1:0]                   insert_word;
  logic                              right_result_room;
  logic                              distinct_result_room;
  logic [NB-1:0]                     right_choice;
  logic [NB-1:0]                     distinct_choice;
  logic [NB-1:0]                     right_eligible;
  logic [NB-1:0]                     distinct_eligible;
  logic [NB-1:0]                     right_taken;
  logic [NB-1:0]                     distinct_taken;
  logic [NB-1:0]                     bank_forward_hit;
  logic [NB-1:0][WORD-1:0]           bank_forward_word;
  logic [NB-1:0]                     bank_idle;
  logic [NB-1:0][WORD-1:0]           bank_read_data;

  logic                              right_valid;
  logic [NB-1:0]                     right_bank;
  logic                              distinct_valid;
  logic [NB-1:0]                     distinct_bank;

  for (genvar b = 0; b < NB; b++) begin : g_bank
    logic         sram_chip_enable;
    logic         sram_write_enable;
    logic [7:0]   sram_address;
    logic [127:0] sram_write_data;
    // Bits above the two slots and the flag are written zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] sram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    izoard_bank #(
      .NB           (NB),
      .INSERT_LIMIT (INSERT_LIMIT)
    ) u_bank (
      .clk                  (clk_core),
      .rst_n                (leaf_rst_n[LEAF_BANK + b]),
      .side                 (side),
      .sweep                (sweep),
      .sweep_address        (sweep_address),
      .right_push           (right_push[b]),
      .right_entry          (right_entry),
      .right_count          (right_count[b]),
      .right_head           (right_head[b]),
      .distinct_push        (distinct_push[b]),
      .distinct_entry       (distinct_entry),
      .distinct_head        (distinct_head[b]),
      .insert_push          (insert_push[b]),
      .insert_address       (insert_address),
      .insert_word          (insert_word),
      .right_result_room    (right_result_room),
      .distinct_result_room (distinct_result_room),
      .right_pending        (right_valid && right_bank[b]),
      .distinct_pending     (distinct_valid && distinct_bank[b]),
      .right_choice         (right_choice[b]),
      .distinct_choice      (distinct_choice[b]),
      .right_eligible       (right_eligible[b]),
      .distinct_eligible    (distinct_eligible[b]),
      .right_taken          (right_taken[b]),
      .distinct_taken       (distinct_taken[b]),
      .forward_hit          (bank_forward_hit[b]),
      .forward_word         (bank_forward_word[b]),
      .idle                 (bank_idle[b]),
      .sram_chip_enable     (sram_chip_enable),
      .sram_write_enable    (sram_write_enable),
      .sram_address         (sram_address),
      .sram_write_data      (sram_write_data)
    );

    izoard_sram_256x128 u_sram (
      .clk          (clk_core),
      .chip_enable  (sram_chip_enable && !scan_en),
      .write_enable (sram_write_enable && !scan_en),
      .address      (sram_address),
      .write_data   (sram_write_data),
      .read_data    (sram_read_data)
    );

    assign bank_read_data[b] = sram_read_data[WORD-1:0];
  end

  // ------------------------------------------------------------------------
  // Read schedulers, one right and one distinct slot per cycle
  // ------------------------------------------------------------------------

  izoard_round_robin #(
    .WIDTH (NB)
  ) u_right_scheduler (
    .clk      (clk_core),
    .rst_n    (leaf_rst_n[LEAF_PIPELINE]),
    .eligible (right_eligible),
    .advance  (|right_taken),
    .choice   (right_choice)
  );

  izoard_round_robin #(
    .WIDTH (NB)
  ) u_distinct_scheduler (
    .clk      (clk_core),
    .rst_n    (leaf_rst_n[LEAF_PIPELINE]),
    .eligible (distinct_eligible),
    .advance  (|distinct_taken),
    .choice   (distinct_choice)
  );

  // ------------------------------------------------------------------------
  // Compare pipelines
  // ------------------------------------------------------------------------

  logic                      right_write_valid;
  logic [NB-1:0]             right_insert_push;
  logic [7:0]                right_insert_address;
  logic [WORD-1:0]           right_insert_word;
  logic                      right_result_push;
  logic [RESULT_WIDTH-1:0]   right_result_entry;
  logic                      event_right_inserted;
  logic                      event_right_duplicate;
  logic                      event_right_spill;
  logic                      event_left_matched;
  logic                      event_right_left_spill;

  logic                      distinct_write_valid;
  logic [NB-1:0]             distinct_insert_push;
  logic [7:0]                distinct_insert_address;
  logic [WORD-1:0]           distinct_insert_word;
  logic                      distinct_result_push;
  logic [RESULT_WIDTH-1:0]   distinct_result_entry;
  logic                      event_left_duplicate;
  logic                      event_left_emitted;
  logic                      event_distinct_left_spill;

  logic                      forward_hit;
  logic [WORD-1:0]           forward_word;

  // At most one bank raises its forward hit, for the read in a compare stage
  always_comb begin
    forward_word = '0;
    for (int b = 0; b < NB; b++) begin
      forward_word = forward_word | bank_forward_word[b];
    end
  end

  assign forward_hit = |bank_forward_hit;

  izoard_right_compare #(
    .NB (NB)
  ) u_right_compare (
    .clk                (clk_core),
    .rst_n              (leaf_rst_n[LEAF_PIPELINE]),
    .side               (side),
    .choice             (right_choice),
    .taken              (right_taken),
    .head               (right_head),
    .read_data          (bank_read_data),
    .forward_hit        (forward_hit),
    .forward_word       (forward_word),
    .valid              (right_valid),
    .bank               (right_bank),
    .write_valid        (right_write_valid),
    .distinct_push      (distinct_push),
    .distinct_entry     (distinct_entry),
    .insert_push        (right_insert_push),
    .insert_address     (right_insert_address),
    .insert_word        (right_insert_word),
    .result_push        (right_result_push),
    .result_entry       (right_result_entry),
    .right_inserted     (event_right_inserted),
    .right_duplicate    (event_right_duplicate),
    .right_spill        (event_right_spill),
    .left_matched       (event_left_matched),
    .left_spill         (event_right_left_spill)
  );

  izoard_distinct_compare #(
    .NB (NB)
  ) u_distinct_compare (
    .clk                (clk_core),
    .rst_n              (leaf_rst_n[LEAF_PIPELINE]),
    .choice             (distinct_choice),
    .taken              (distinct_taken),
    .head               (distinct_head),
    .read_data          (bank_read_data),
    .forward_hit        (forward_hit),
    .forward_word       (forward_word),
    .valid              (distinct_valid),
    .bank               (distinct_bank),
    .write_valid        (distinct_write_valid),
    .insert_push        (distinct_insert_push),
    .insert_address     (distinct_insert_address),
    .insert_word        (distinct_insert_word),
    .result_push        (distinct_result_push),
    .result_entry       (distinct_result_entry),
    .left_duplicate     (event_left_duplicate),
    .left_emitted       (event_left_emitted),
    .left_spill         (event_distinct_left_spill)
  );

  // Only one table takes inserts at a time, right in build and distinct in
  // probe, so the two pipelines share the insert bus to the banks
  assign insert_push    = side ? distinct_insert_push : right_insert_push;
  assign insert_address = side ? distinct_insert_address : right_insert_address;
  assign insert_word    = side ? distinct_insert_word : right_insert_word;

  // ------------------------------------------------------------------------
  // Result queue and link
  // ------------------------------------------------------------------------

  logic [31:0]             counter_value;
  logic [RESULT_WIDTH-1:0] response_entry;
  logic [3:0]              result_count;
  logic [4:0]              result_reserved;
  logic [2:0]              result_in_flight;
  logic                    result_idle;

  // Room for the reads in the compare stages, the results in the write
  // stages, and one more read of each kind
  assign result_in_flight     = {2'b00, right_valid} + {2'b00, distinct_valid}
                              + {2'b00, right_result_push} + {2'b00, distinct_result_push};
  assign result_reserved      = {1'b0, result_count} + {2'b00, result_in_flight};
  assign right_result_room    = (result_reserved <= 5'd6);
  assign distinct_result_room = (result_reserved <= 5'd7);
  assign response_room        = (result_count != 4'd8);

  assign response_entry = {RES_RESPONSE, 29'd0, counter_value, 4'd0, response_index, 23'd0, response_last};

  izoard_result_link u_result_link (
    .clk          (clk_core),
    .rst_n        (leaf_rst_n[LEAF_RESULT]),
    .credit       (result_credit),
    .first_push   (response_push || right_result_push),
    .first_entry  (response_push ? response_entry : right_result_entry),
    .second_push  (distinct_result_push),
    .second_entry (distinct_result_entry),
    .count        (result_count),
    .idle         (result_idle),
    .res_valid    (res_valid),
    .res_type     (res_type),
    .res_hash     (res_hash),
    .res_row_id   (res_row_id)
  );

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  izoard_partition_counters u_counters (
    .clk                         (clk_core),
    .rst_n                       (leaf_rst_n[LEAF_RESULT]),
    .clear                       (counter_clear),
    .right_row                   (event_right_row),
    .right_inserted              (event_right_inserted),
    .right_duplicate             (event_right_duplicate),
    .right_spill                 (event_right_spill),
    .left_row                    (event_left_row),
    .bloom_skip                  (event_bloom_skip),
    .left_matched                (event_left_matched),
    .left_duplicate              (event_left_duplicate),
    .left_emitted                (event_left_emitted),
    .right_compare_left_spill    (event_right_left_spill),
    .distinct_compare_left_spill (event_distinct_left_spill),
    .read_index                  (response_index),
    .read_value                  (counter_value)
  );

  // ------------------------------------------------------------------------
  // Drain and idle status
  // ------------------------------------------------------------------------

  assign pipeline_empty = (&bank_idle) && !bloom_busy && !right_valid && !distinct_valid
                        && !right_write_valid && !distinct_write_valid;

  always_ff @(posedge clk_core) begin
    if (!leaf_rst_n[LEAF_RESULT]) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= control_idle && pipeline_empty && !sweep && result_idle;
    end
  end

endmodule
