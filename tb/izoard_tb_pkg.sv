// ===========================================================================
// izoard_tb_pkg.sv  Reference model and stimulus helpers
// ===========================================================================

package izoard_tb_pkg;

  import izoard_pkg::*;

  localparam int PARTITIONS   = 8;
  localparam int BANKS        = 8;
  localparam int BUCKETS      = 128;
  localparam int BLOOM_WORDS  = 256;
  localparam int TABLE_WORDS  = PARTITIONS * BANKS * BUCKETS;
  localparam int TOP_SOURCE   = 8;
  localparam int SOURCES      = 9;

  // Row outcomes
  localparam int RIGHT_STORED     = 0;
  localparam int RIGHT_DUPLICATE  = 1;
  localparam int RIGHT_SPILLED    = 2;
  localparam int LEFT_MATCHED     = 3;
  localparam int LEFT_FLAG_SPILL  = 4;
  localparam int LEFT_DUPLICATE   = 5;
  localparam int LEFT_EMITTED     = 6;
  localparam int LEFT_FULL_SPILL  = 7;

  // Partition counter indices
  localparam int C_RIGHT_ROWS       = 0;
  localparam int C_RIGHT_INSERTED   = 1;
  localparam int C_RIGHT_DUPLICATES = 2;
  localparam int C_RIGHT_SPILLS     = 3;
  localparam int C_LEFT_ROWS        = 4;
  localparam int C_BLOOM_SKIPS      = 5;
  localparam int C_LEFT_MATCHED     = 6;
  localparam int C_LEFT_DUPLICATES  = 7;
  localparam int C_LEFT_EMITTED     = 8;
  localparam int C_LEFT_SPILLS      = 9;

  typedef struct packed {
    logic [1:0]   kind;
    logic [3:0]   lanes;
    logic [255:0] key;
    logic [127:0] row_id;
  } beat_t;

  // Spill beat as seen on the port: {type, key, row ID}
  typedef logic [97:0] spill_t;

  // Top counters at a READ_COUNTERS beat, before the egress bounds
  typedef struct packed {
    logic [31:0] beats;
    logic [31:0] right_rows;
    logic [31:0] left_rows;
    logic [31:0] commands;
    logic [31:0] reserved_beats;
    logic [31:0] unknown_commands;
    logic [31:0] beat_slack;
    logic [31:0] emitted_low;
    logic [31:0] spilled_low;
    logic [31:0] emitted_base;
    logic [31:0] spilled_base;
  } top_snapshot_t;

  // -------------------------------------------------------------------------
  // Key hash and fields
  // -------------------------------------------------------------------------

  // Three xorshift steps, written here from the specification rather than
  // taken from the design's package
  function automatic logic [63:0] reference_hash(logic [63:0] key);
    logic [63:0] x;
    x = key;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // Each step undone by repeating it until the shift leaves the word
  function automatic logic [63:0] reference_unhash(logic [63:0] h);
    logic [63:0] x;
    logic [63:0] y;
    x = h;
    y = x;
    for (int s = 17; s < 64; s += 17) begin
      y = y ^ (x << s);
    end
    x = y;
    for (int s = 7; s < 64; s += 7) begin
      y = y ^ (x >> s);
    end
    x = y;
    for (int s = 13; s < 64; s += 13) begin
      y = y ^ (x << s);
    end
    return y;
  endfunction

  function automatic int hash_partition(logic [63:0] key);
    logic [63:0] h;
    h = reference_hash(key);
    return int'(h[63:61]);
  endfunction

  function automatic logic [63:0] make_key(int partition, int bank, int bucket, logic [50:0] quotient);
    logic [63:0] h;
    h = {3'(partition), 3'(bank), 7'(bucket), quotient};
    return reference_unhash(h);
  endfunction

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  // SplitMix64, seeded from the run's plusargs so that a run repeats exactly
  class izoard_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next();
      logic [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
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

  class izoard_model;

    // Tables and Bloom filter
    logic [127:0] right_word    [TABLE_WORDS];
    logic [127:0] distinct_word [TABLE_WORDS];
    logic [63:0]  bloom         [PARTITIONS * BLOOM_WORDS];

    // Counters
    logic [31:0] counter [PARTITIONS][PARTITION_COUNTERS];
    logic [31:0] top_beats;
    logic [31:0] top_right_rows;
    logic [31:0] top_left_rows;
    logic [31:0] top_commands;
    logic [31:0] top_reserved;
    logic [31:0] top_unknown;
    bit          clear_since_reset;

    // Egress transfers, counted since the last reset or CLEAR
    logic [31:0] emitted_total;
    logic [31:0] spilled_total;
    logic [31:0] emitted_at_clear;
    logic [31:0] spilled_at_clear;
    logic [31:0] emitted_at_ready;
    logic [31:0] spilled_at_ready;

    // Expected outputs. Arrays of queues are avoided, since Verilator
    // mishandles them, so FIFOs are kept as associative arrays with counters.
    int          emit_pending   [logic [31:0]];
    int          spill_pending  [spill_t];
    int          spill_head     [spill_t];
    int          spill_epoch    [logic [129:0]];
    int          epoch_spills   [longint];
    int          emits_outstanding;
    int          spills_outstanding;
    int          epoch;

    // Expected responses, by source and set number
    logic [31:0]   response_value [longint];
    int            response_epoch [longint];
    top_snapshot_t top_expected   [int];
    int            sets_pushed    [SOURCES];
    int            sets_popped    [SOURCES];
    int            response_index [SOURCES];
    logic [31:0]   top_seen       [TOP_COUNTERS];
    int            beat_offsets   [3];
    int            responses_outstanding;

    // Row bookkeeping
    int          outcome_of      [logic [31:0]];
    longint      accept_cycle_of [logic [31:0]];
    int          rows_of_outcome [8];
    int          errors;
    longint      now;

    function new();
      reset();
      errors = 0;
      now    = 0;
      beat_offsets = '{0, 0, 0};
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR cycle %0d: %s", now, text);
    endfunction

    // Everything in flight is lost, and the tables are cleared by the sweep
    function void reset();
      clear_tables();
      top_beats         = 0;
      top_right_rows    = 0;
      top_left_rows     = 0;
      top_commands      = 0;
      top_reserved      = 0;
      top_unknown       = 0;
      clear_since_reset = 0;
      emitted_total     = 0;
      spilled_total     = 0;
      emitted_at_clear  = 0;
      spilled_at_clear  = 0;
      emitted_at_ready  = 0;
      spilled_at_ready  = 0;
      emit_pending.delete();
      spill_pending.delete();
      spill_head.delete();
      spill_epoch.delete();
      epoch_spills.delete();
      emits_outstanding  = 0;
      spills_outstanding = 0;
      epoch              = 0;
      response_value.delete();
      response_epoch.delete();
      top_expected.delete();
      for (int s = 0; s < SOURCES; s++) begin
        sets_pushed[s]    = 0;
        sets_popped[s]    = 0;
        response_index[s] = 0;
      end
      responses_outstanding = 0;
    endfunction

    function void clear_tables();
      for (int i = 0; i < TABLE_WORDS; i++) begin
        right_word[i]    = '0;
        distinct_word[i] = '0;
      end
      for (int i = 0; i < PARTITIONS * BLOOM_WORDS; i++) begin
        bloom[i] = '0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int c = 0; c < PARTITION_COUNTERS; c++) begin
          counter[p][c] = '0;
        end
      end
    endfunction

    function bit idle();
      return emits_outstanding == 0 && spills_outstanding == 0 && responses_outstanding == 0;
    endfunction

    // -----------------------------------------------------------------------
    // Row processing in ingress order
    // -----------------------------------------------------------------------

    function bit bloom_test(int partition, logic [63:0] h);
      logic [63:0] word;
      word = bloom[partition * BLOOM_WORDS + int'(h[7:0])];
      return word[h[13:8]] && word[h[19:14]] && word[h[25:20]];
    endfunction

    function void bloom_add(int partition, logic [63:0] h);
      int index;
      index = partition * BLOOM_WORDS + int'(h[7:0]);
      bloom[index][h[13:8]]  = 1'b1;
      bloom[index][h[19:14]] = 1'b1;
      bloom[index][h[25:20]] = 1'b1;
    endfunction

    function bit right_flagged(logic [63:0] key);
      logic [63:0] h;
      h = reference_hash(key);
      return right_word[(int'(h[63:61]) * BANKS + int'(h[60:58])) * BUCKETS + int'(h[57:51])][104];
    endfunction

    // 0: no match and a free slot, 1: match, 2: full without a match
    function int bucket_lookup(logic [127:0] word, logic [50:0] quotient);
      if ((word[51] && word[50:0] == quotient) || (word[103] && word[102:52] == quotient)) begin
        return 1;
      end
      if (word[51] && word[103]) begin
        return 2;
      end
      return 0;
    endfunction

    function logic [127:0] bucket_insert(logic [127:0] word, logic [50:0] quotient);
      if (!word[51]) begin
        word[51:0] = {1'b1, quotient};
      end else begin
        word[103:52] = {1'b1, quotient};
      end
      return word;
    endfunction

    function void expect_emit(logic [31:0] row_id);
      if (emit_pending.exists(row_id)) begin
        emit_pending[row_id]++;
      end else begin
        emit_pending[row_id] = 1;
      end
      emits_outstanding++;
    endfunction

    function longint epoch_key(int partition, int row_epoch);
      return (longint'(partition) << 32) | longint'(row_epoch);
    endfunction

    function void expect_spill(int partition, logic [1:0] kind, logic [63:0] key, logic [31:0] row_id);
      spill_t item;
      item = {kind, key, row_id};
      if (spill_pending.exists(item)) begin
        spill_pending[item]++;
      end else begin
        spill_pending[item] = 1;
        spill_head[item]    = 0;
      end
      spill_epoch[{item, 32'(spill_head[item] + spill_pending[item] - 1)}] = epoch;
      if (epoch_spills.exists(epoch_key(partition, epoch))) begin
        epoch_spills[epoch_key(partition, epoch)]++;
      end else begin
        epoch_spills[epoch_key(partition, epoch)] = 1;
      end
      spills_outstanding++;
    endfunction

    function int process_row(bit left, logic [63:0] key, logic [31:0] row_id);
      logic [63:0]  h;
      logic [127:0] word;
      int           partition;
      int           index;
      int           found;
      int           outcome;

      h         = reference_hash(key);
      partition = int'(h[63:61]);
      index     = (partition * BANKS + int'(h[60:58])) * BUCKETS + int'(h[57:51]);

      if (!left) begin
        counter[partition][C_RIGHT_ROWS]++;
        bloom_add(partition, h);
        word  = right_word[index];
        found = bucket_lookup(word, h[50:0]);
        if (found == 1) begin
          counter[partition][C_RIGHT_DUPLICATES]++;
          outcome = RIGHT_DUPLICATE;
        end else if (found == 0) begin
          right_word[index] = bucket_insert(word, h[50:0]);
          counter[partition][C_RIGHT_INSERTED]++;
          outcome = RIGHT_STORED;
        end else begin
          right_word[index][104] = 1'b1;
          counter[partition][C_RIGHT_SPILLS]++;
          expect_spill(partition, RES_RIGHT_SPILL, key, row_id);
          outcome = RIGHT_SPILLED;
        end
      end else begin
        counter[partition][C_LEFT_ROWS]++;
        outcome = -1;
        if (!bloom_test(partition, h)) begin
          counter[partition][C_BLOOM_SKIPS]++;
        end else begin
          word  = right_word[index];
          found = bucket_lookup(word, h[50:0]);
          if (found == 1) begin
            counter[partition][C_LEFT_MATCHED]++;
            outcome = LEFT_MATCHED;
          end else if (word[104]) begin
            counter[partition][C_LEFT_SPILLS]++;
            expect_spill(partition, RES_LEFT_SPILL, key, row_id);
            outcome = LEFT_FLAG_SPILL;
          end
        end
        if (outcome < 0) begin
          word  = distinct_word[index];
          found = bucket_lookup(word, h[50:0]);
          if (found == 1) begin
            counter[partition][C_LEFT_DUPLICATES]++;
            outcome = LEFT_DUPLICATE;
          end else if (found == 0) begin
            distinct_word[index] = bucket_insert(word, h[50:0]);
            counter[partition][C_LEFT_EMITTED]++;
            expect_emit(row_id);
            outcome = LEFT_EMITTED;
          end else begin
            counter[partition][C_LEFT_SPILLS]++;
            expect_spill(partition, RES_LEFT_SPILL, key, row_id);
            outcome = LEFT_FULL_SPILL;
          end
        end
      end
      outcome_of[row_id] = outcome;
      rows_of_outcome[outcome]++;
      return outcome;
    endfunction

    // -----------------------------------------------------------------------
    // Beats and commands
    // -----------------------------------------------------------------------

    function void accept(beat_t beat, longint cycle);
      logic [7:0] code;
      case (beat.kind)
        BEAT_RIGHT, BEAT_LEFT: begin
          top_beats++;
          for (int lane = 0; lane < 4; lane++) begin
            if (beat.lanes[lane]) begin
              if (beat.kind == BEAT_LEFT) begin
                top_left_rows++;
                accept_cycle_of[beat.row_id[32*lane +: 32]] = cycle;
              end else begin
                top_right_rows++;
              end
              void'(process_row(beat.kind == BEAT_LEFT, beat.key[64*lane +: 64], beat.row_id[32*lane +: 32]));
            end
          end
        end
        BEAT_CONFIG: begin
          code = beat.key[7:0];
          if (code == CMD_CLEAR) begin
            epoch++;
            clear_tables();
            top_beats         = 0;
            top_right_rows    = 0;
            top_left_rows     = 0;
            top_commands      = 0;
            top_reserved      = 0;
            top_unknown       = 0;
            clear_since_reset = 1;
            emitted_at_clear  = emitted_total;
            spilled_at_clear  = spilled_total;
          end else if (code == CMD_READ_COUNTERS) begin
            epoch++;
            snapshot();
            top_beats++;
            top_commands++;
          end else begin
            top_beats++;
            top_unknown++;
          end
        end
        default: begin
          top_beats++;
          top_reserved++;
        end
      endcase
    endfunction

    // The READ_COUNTERS beat itself and a CLEAR beat before it may or may
    // not be counted, so beats and commands carry the same slack.
    function void snapshot();
      top_snapshot_t top;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int c = 0; c < PARTITION_COUNTERS; c++) begin
          response_value[response_key(p, sets_pushed[p], c)] = counter[p][c];
        end
        response_epoch[response_key(p, sets_pushed[p], 0)] = epoch;
        sets_pushed[p]++;
        responses_outstanding += PARTITION_COUNTERS;
      end
      top.beats            = top_beats;
      top.right_rows       = top_right_rows;
      top.left_rows        = top_left_rows;
      top.commands         = top_commands;
      top.reserved_beats   = top_reserved;
      top.unknown_commands = top_unknown;
      top.beat_slack       = clear_since_reset ? 2 : 1;
      top.emitted_low      = emitted_total - emitted_at_ready;
      top.spilled_low      = spilled_total - spilled_at_ready;
      top.emitted_base     = emitted_at_clear;
      top.spilled_base     = spilled_at_clear;
      top_expected[sets_pushed[TOP_SOURCE]] = top;
      sets_pushed[TOP_SOURCE]++;
      responses_outstanding += TOP_COUNTERS;
    endfunction

    function longint response_key(int source, int set, int index);
      return (longint'(source) << 40) | (longint'(set) << 8) | longint'(index);
    endfunction

    // -----------------------------------------------------------------------
    // Egress checks
    // -----------------------------------------------------------------------

    function void check_emit(logic [31:0] row_id);
      if (!emit_pending.exists(row_id) || emit_pending[row_id] == 0) begin
        error($sformatf("row ID %08h emitted but not expected", row_id));
        return;
      end
      emit_pending[row_id]--;
      if (emit_pending[row_id] == 0) begin
        emit_pending.delete(row_id);
      end
      emits_outstanding--;
    endfunction

    function void check_spill(logic [1:0] kind, logic [63:0] key, logic [31:0] row_id);
      spill_t item;
      int     partition;
      int     row_epoch;
      item = {kind, key, row_id};
      if (!spill_pending.exists(item) || spill_pending[item] == 0) begin
        error($sformatf("spill type %0d key %016h row ID %08h not expected", kind, key, row_id));
        return;
      end
      spill_pending[item]--;
      row_epoch = spill_epoch[{item, 32'(spill_head[item])}];
      spill_epoch.delete({item, 32'(spill_head[item])});
      spill_head[item]++;
      if (spill_pending[item] == 0) begin
        spill_pending.delete(item);
        spill_head.delete(item);
      end
      partition = hash_partition(key);
      epoch_spills[epoch_key(partition, row_epoch)]--;
      if (epoch_spills[epoch_key(partition, row_epoch)] == 0) begin
        epoch_spills.delete(epoch_key(partition, row_epoch));
      end
      spills_outstanding--;
    endfunction

    function void check_response(logic [63:0] key, logic [31:0] row_id, logic [31:0] emitted_now, logic [31:0] spilled_now);
      int            source;
      int            index;
      bit            last;
      int            limit;
      logic [31:0]   value;
      logic [31:0]   expected;
      int            oldest;
      top_snapshot_t top;

      source = int'(row_id[31:28]);
      index  = int'(row_id[27:24]);
      last   = row_id[0];
      value  = key[31:0];
      if (key[63:32] != 0 || row_id[23:1] != 0) begin
        error($sformatf("response beat with nonzero reserved bits: key %016h row ID %08h", key, row_id));
      end
      if (source >= SOURCES) begin
        error($sformatf("response from unknown source %0d", source));
        return;
      end
      if (sets_popped[source] == sets_pushed[source]) begin
        error($sformatf("response from source %0d index %0d not expected", source, index));
        return;
      end
      limit = (source == TOP_SOURCE) ? TOP_COUNTERS : PARTITION_COUNTERS;
      if (index != response_index[source]) begin
        error($sformatf("response from source %0d: index %0d, expected %0d", source, index, response_index[source]));
      end
      if (last != (response_index[source] == limit - 1)) begin
        error($sformatf("response from source %0d index %0d: last flag %0d", source, index, last));
      end

      // A partition's response follows its results from earlier rows
      if (source != TOP_SOURCE && response_index[source] == 0) begin
        oldest = response_epoch[response_key(source, sets_popped[source], 0)];
        foreach (epoch_spills[place]) begin
          if (int'(place >> 32) == source && int'(place[31:0]) < oldest && epoch_spills[place] > 0) begin
            error($sformatf("partition %0d response overtook %0d spills of earlier rows", source, epoch_spills[place]));
          end
        end
      end

      if (source != TOP_SOURCE) begin
        expected = response_value[response_key(source, sets_popped[source], response_index[source])];
        if (value != expected) begin
          error($sformatf("partition %0d counter %0d is %0d, expected %0d", source, response_index[source], value, expected));
        end
      end else begin
        top = top_expected[sets_popped[source]];
        top_seen[response_index[source]] = value;
        case (response_index[source])
          0: if (value < top.beats || value > top.beats + top.beat_slack) begin
               error($sformatf("top beats is %0d, expected %0d to %0d", value, top.beats, top.beats + top.beat_slack));
             end else begin
               beat_offsets[value - top.beats]++;
             end
          1: if (value != top.right_rows) error($sformatf("top right_rows is %0d, expected %0d", value, top.right_rows));
          2: if (value != top.left_rows) error($sformatf("top left_rows is %0d, expected %0d", value, top.left_rows));
          3: if (value - top.commands != top_seen[0] - top.beats)
               error($sformatf("top commands is %0d with beats %0d, expected %0d with %0d", value, top_seen[0], top.commands, top.beats));
          4: if (value != top.reserved_beats) error($sformatf("top reserved_beats is %0d, expected %0d", value, top.reserved_beats));
          5: if (value != top.unknown_commands) error($sformatf("top unknown_commands is %0d, expected %0d", value, top.unknown_commands));
          6: if (value < top.emitted_low || value > emitted_now - top.emitted_base)
               error($sformatf("top rows_emitted is %0d, expected %0d to %0d", value, top.emitted_low, emitted_now - top.emitted_base));
          7: if (value < top.spilled_low || value > spilled_now - top.spilled_base)
               error($sformatf("top rows_spilled is %0d, expected %0d to %0d", value, top.spilled_low, spilled_now - top.spilled_base));
          default: ;
        endcase
      end

      responses_outstanding--;
      response_index[source]++;
      if (response_index[source] == limit) begin
        for (int i = 0; i < limit; i++) begin
          response_value.delete(response_key(source, sets_popped[source], i));
        end
        response_epoch.delete(response_key(source, sets_popped[source], 0));
        if (source == TOP_SOURCE) begin
          top_expected.delete(sets_popped[source]);
        end
        response_index[source] = 0;
        sets_popped[source]++;
      end
    endfunction

    // -----------------------------------------------------------------------
    // End of run
    // -----------------------------------------------------------------------

    function void check_drained();
      int shown;
      shown = 0;
      foreach (emit_pending[row_id]) begin
        if (shown < 8) begin
          error($sformatf("row ID %08h expected %0d more times, never emitted", row_id, emit_pending[row_id]));
        end
        shown++;
      end
      foreach (spill_pending[item]) begin
        if (shown < 16) begin
          error($sformatf("spill type %0d key %016h row ID %08h expected, never seen", item[97:96], item[95:32], item[31:0]));
        end
        shown++;
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (sets_popped[s] != sets_pushed[s]) begin
          error($sformatf("source %0d owes %0d response sets", s, sets_pushed[s] - sets_popped[s]));
        end
      end
    endfunction

  endclass

endpackage
