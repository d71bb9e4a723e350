// ===========================================================================
// izoard_partition_tb_pkg.sv  Partition reference model and random source
// ===========================================================================

package izoard_partition_tb_pkg;

  localparam int BANKS          = 8;
  localparam int BUCKETS        = 128;
  localparam int BLOOM_WORDS    = 256;
  localparam int COUNTERS       = 10;
  localparam int SWEEP_CYCLES   = 256;
  localparam int REQUEST_LIMIT  = 8;
  localparam int RESULT_LIMIT   = 12;

  // Request and result types at the partition ports
  localparam logic [1:0] REQUEST_RIGHT   = 2'd0;
  localparam logic [1:0] REQUEST_LEFT    = 2'd1;
  localparam logic [1:0] REQUEST_COMMAND = 2'd2;
  localparam logic [1:0] REQUEST_UNUSED  = 2'd3;

  localparam logic [1:0] RESULT_EMIT        = 2'd0;
  localparam logic [1:0] RESULT_RIGHT_SPILL = 2'd1;
  localparam logic [1:0] RESULT_LEFT_SPILL  = 2'd2;
  localparam logic [1:0] RESULT_RESPONSE    = 2'd3;

  localparam logic [7:0] CODE_CLEAR         = 8'h01;
  localparam logic [7:0] CODE_READ_COUNTERS = 8'h02;

  // Counter indices
  localparam int RIGHT_ROWS       = 0;
  localparam int RIGHT_INSERTED   = 1;
  localparam int RIGHT_DUPLICATES = 2;
  localparam int RIGHT_SPILLS     = 3;
  localparam int LEFT_ROWS        = 4;
  localparam int BLOOM_SKIPS      = 5;
  localparam int LEFT_MATCHED     = 6;
  localparam int LEFT_DUPLICATES  = 7;
  localparam int LEFT_EMITTED     = 8;
  localparam int LEFT_SPILLS      = 9;

  typedef struct packed {
    logic [1:0]  kind;
    logic [60:0] hash;
    logic [31:0] row_id;
  } request_t;

  // A row result as seen on the result port: {type, hash, row ID}
  typedef logic [94:0] result_t;

  typedef struct packed {
    logic [31:0] value;
    logic [3:0]  index;
    logic        last;
    int          epoch;
  } response_t;

  // Bank h[60:58], bucket h[57:51], quotient h[50:0] at eight banks
  function automatic logic [60:0] make_hash(int bank, int bucket, logic [50:0] quotient);
    return {3'(bank), 7'(bucket), quotient};
  endfunction

  function automatic int hash_bank(logic [60:0] hash);
    return int'(hash[60:58]);
  endfunction

  function automatic int hash_bucket(logic [60:0] hash);
    return int'(hash[57:51]);
  endfunction

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  // SplitMix64, so that a run repeats exactly in every simulator
  class bench_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next();
      logic [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z     = state;
      z     = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z     = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      if (limit <= 1) begin
        return 0;
      end
      return int'(value[31:0] % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Reference model and scoreboard
  // -------------------------------------------------------------------------

  // Rows are processed one at a time in the order they are sent, which the
  // specification makes exact for every emit, drop and spill of a partition
  class partition_model;

    // Tables, indexed by bank and bucket
    logic [51:0] right_slot    [BANKS * BUCKETS][2];
    bit          right_flag    [BANKS * BUCKETS];
    logic [51:0] distinct_slot [BANKS * BUCKETS][2];
    logic [63:0] bloom         [BLOOM_WORDS];
    logic [31:0] counter       [COUNTERS];

    // Expected row results with the response epoch they belong to
    int          result_epoch  [result_t];
    int          epoch_open    [int];
    int          epoch;
    int          results_owed;

    // Expected response beats, in order
    response_t   responses     [$];

    int          errors;
    longint      now;

    function new();
      errors = 0;
      now    = 0;
      reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", now, text);
      end
    endfunction

    // Everything in flight is lost, and the sweep clears every table
    function void reset();
      clear();
      result_epoch.delete();
      epoch_open.delete();
      responses.delete();
      epoch        = 0;
      results_owed = 0;
    endfunction

    function void clear();
      for (int i = 0; i < BANKS * BUCKETS; i++) begin
        right_slot[i][0]    = '0;
        right_slot[i][1]    = '0;
        right_flag[i]       = 1'b0;
        distinct_slot[i][0] = '0;
        distinct_slot[i][1] = '0;
      end
      for (int i = 0; i < BLOOM_WORDS; i++) begin
        bloom[i] = '0;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] = '0;
      end
    endfunction

    function bit idle();
      return results_owed == 0 && responses.size() == 0;
    endfunction

    function int owed();
      return results_owed + responses.size();
    endfunction

    // Bloom word h[7:0], bits h[13:8], h[19:14] and h[25:20]
    function bit bloom_hit(logic [60:0] hash);
      logic [63:0] word;
      word = bloom[int'(hash[7:0])];
      return word[hash[13:8]] && word[hash[19:14]] && word[hash[25:20]];
    endfunction

    function void bloom_set(logic [60:0] hash);
      int index;
      index = int'(hash[7:0]);
      bloom[index][hash[13:8]]  = 1'b1;
      bloom[index][hash[19:14]] = 1'b1;
      bloom[index][hash[25:20]] = 1'b1;
    endfunction

    function void expect_result(logic [1:0] kind, logic [60:0] hash, logic [31:0] row_id);
      result_t item;
      item = {kind, hash, row_id};
      if (result_epoch.exists(item)) begin
        error($sformatf("bench sent row %08h twice", row_id));
        return;
      end
      result_epoch[item] = epoch;
      if (epoch_open.exists(epoch)) begin
        epoch_open[epoch]++;
      end else begin
        epoch_open[epoch] = 1;
      end
      results_owed++;
    endfunction

    // Distinct set: insert if absent, spill when full
    function void distinct_row(logic [60:0] hash, logic [31:0] row_id);
      int          index;
      logic [51:0] slot;
      index = hash_bank(hash) * BUCKETS + hash_bucket(hash);
      slot  = {1'b1, hash[50:0]};
      if (distinct_slot[index][0] == slot || distinct_slot[index][1] == slot) begin
        counter[LEFT_DUPLICATES]++;
      end else if (!distinct_slot[index][0][51]) begin
        distinct_slot[index][0] = slot;
        counter[LEFT_EMITTED]++;
        expect_result(RESULT_EMIT, hash, row_id);
      end else if (!distinct_slot[index][1][51]) begin
        distinct_slot[index][1] = slot;
        counter[LEFT_EMITTED]++;
        expect_result(RESULT_EMIT, hash, row_id);
      end else begin
        counter[LEFT_SPILLS]++;
        expect_result(RESULT_LEFT_SPILL, hash, row_id);
      end
    endfunction

    function void right_row(logic [60:0] hash, logic [31:0] row_id);
      int          index;
      logic [51:0] slot;
      index = hash_bank(hash) * BUCKETS + hash_bucket(hash);
      slot  = {1'b1, hash[50:0]};
      counter[RIGHT_ROWS]++;
      bloom_set(hash);
      if (right_slot[index][0] == slot || right_slot[index][1] == slot) begin
        counter[RIGHT_DUPLICATES]++;
      end else if (!right_slot[index][0][51]) begin
        right_slot[index][0] = slot;
        counter[RIGHT_INSERTED]++;
      end else if (!right_slot[index][1][51]) begin
        right_slot[index][1] = slot;
        counter[RIGHT_INSERTED]++;
      end else begin
        right_flag[index] = 1'b1;
        counter[RIGHT_SPILLS]++;
        expect_result(RESULT_RIGHT_SPILL, hash, row_id);
      end
    endfunction

    function void left_row(logic [60:0] hash, logic [31:0] row_id);
      int          index;
      logic [51:0] slot;
      index = hash_bank(hash) * BUCKETS + hash_bucket(hash);
      slot  = {1'b1, hash[50:0]};
      counter[LEFT_ROWS]++;
      if (!bloom_hit(hash)) begin
        counter[BLOOM_SKIPS]++;
        distinct_row(hash, row_id);
      end else if (right_slot[index][0] == slot || right_slot[index][1] == slot) begin
        counter[LEFT_MATCHED]++;
      end else if (right_flag[index]) begin
        counter[LEFT_SPILLS]++;
        expect_result(RESULT_LEFT_SPILL, hash, row_id);
      end else begin
        distinct_row(hash, row_id);
      end
    endfunction

    // Responses follow every result of the rows sent before the command
    function void read_counters();
      response_t beat;
      epoch++;
      for (int i = 0; i < COUNTERS; i++) begin
        beat.value = counter[i];
        beat.index = 4'(i);
        beat.last  = (i == COUNTERS - 1);
        beat.epoch = epoch;
        responses.push_back(beat);
      end
    endfunction

    function void process(request_t request);
      case (request.kind)
        REQUEST_RIGHT: right_row(request.hash, request.row_id);
        REQUEST_LEFT:  left_row(request.hash, request.row_id);
        REQUEST_COMMAND: begin
          if (request.row_id[7:0] == CODE_CLEAR) begin
            clear();
          end else if (request.row_id[7:0] == CODE_READ_COUNTERS) begin
            read_counters();
          end
        end
        default: begin
        end
      endcase
    endfunction

    // A received result must be owed, and a response must be the next beat
    // with every earlier result already in
    function void receive(logic [1:0] kind, logic [60:0] hash, logic [31:0] row_id);
      result_t   item;
      response_t beat;
      int        item_epoch;
      if (kind == RESULT_RESPONSE) begin
        if (responses.size() == 0) begin
          error($sformatf("response beat %08h not owed", row_id));
          return;
        end
        beat = responses.pop_front();
        for (int e = 0; e < beat.epoch; e++) begin
          if (epoch_open.exists(e) && epoch_open[e] != 0) begin
            error($sformatf("response index %0d ahead of %0d earlier results", beat.index, epoch_open[e]));
          end
        end
        if (hash[31:0] != beat.value || row_id[27:24] != beat.index || row_id[0] != beat.last) begin
          error($sformatf("response index %0d value %0d last %0b, expected index %0d value %0d last %0b",
                          row_id[27:24], hash[31:0], row_id[0], beat.index, beat.value, beat.last));
        end
        return;
      end
      item = {kind, hash, row_id};
      if (!result_epoch.exists(item)) begin
        error($sformatf("result type %0d hash %016h row %08h not owed", kind, hash, row_id));
        return;
      end
      item_epoch = result_epoch[item];
      result_epoch.delete(item);
      epoch_open[item_epoch]--;
      results_owed--;
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      foreach (result_epoch[item]) begin
        if (shown < 8) begin
          error($sformatf("result type %0d hash %016h row %08h never arrived", item[94:93], item[92:32], item[31:0]));
        end
        shown++;
      end
      if (responses.size() != 0) begin
        error($sformatf("%0d response beats never arrived", responses.size()));
      end
    endfunction

  endclass

endpackage
