diff -ruN a/tests/partition/izoard_partition_tb.sv b/tests/partition/izoard_partition_tb.sv
--- a/tests/partition/izoard_partition_tb.sv
+++ b/tests/partition/izoard_partition_tb.sv
@@ -79,9 +79,11 @@
   int unsigned  seed        = 1;
   longint       cycle_limit = 100000;
   int           rounds      = 6;
+  string        revision    = "B";
 
-  bench_random    rng;
-  partition_model model;
+  bench_random     rng;
+  partition_model  model;
+  partition_timing timing;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
@@ -189,6 +191,7 @@
       if (!in_reset) begin
         in_reset = 1'b1;
         model.reset();
+        timing.stop();
         request_queue.delete();
         clear_index.delete();
         clear_cycle.delete();
@@ -260,6 +263,7 @@
         model.receive(res_type, res_hash, res_row_id);
         credits_to_return++;
       end
+      timing.observe(cycle, res_valid, {res_type, res_hash, res_row_id});
 
       // stat_idle, low while a request credit or a result is owed
       busy = (sent_history[slot(cycle - IDLE_LAG)] > credit_history[slot(cycle - 1)])
@@ -289,6 +293,7 @@
         res_credit <= 1'b1;
         credits_to_return--;
         given_total++;
+        timing.credit(cycle);
       end else begin
         res_credit <= 1'b0;
       end
@@ -307,6 +312,7 @@
           clear_cycle.push_back(cycle + 1);
         end
         model.process(request);
+        timing.send(model.plan, cycle);
         created_total += longint'(model.owed()) - owed_before;
         hold = IDLE_LAG;
         if (request.kind == REQUEST_RIGHT && longint'(model.counter[RIGHT_INSERTED]) == inserted_before + 1) begin
@@ -339,6 +345,8 @@
       if ((busy || request_queue.size() != 0 || !model.idle()) && cycle - last_activity > STALL_LIMIT) begin
         finish_run("stall");
       end
+
+      timing.step(cycle);
     end
 
     sent_history[slot(cycle)]     = sent_total;
@@ -644,7 +652,7 @@
 
   // Random mix over a few banks and buckets, with commands, gaps, side
   // changes and held result credits
-  task automatic random_traffic(int requests);
+  task automatic random_traffic(int requests, bit commands = 1'b1);
     logic [60:0] keys [$];
     logic [60:0] key;
     int          banks;
@@ -660,7 +668,7 @@
       if (rng.chance(8)) begin
         side = side == REQUEST_RIGHT ? REQUEST_LEFT : REQUEST_RIGHT;
       end
-      pick = rng.below(1000);
+      pick = commands ? rng.below(1000) : 26 + rng.below(974);
       if (pick < 6) begin
         push_command(CODE_CLEAR);
       end else if (pick < 20) begin
@@ -777,6 +785,252 @@
   endtask
 
   // =========================================================================
+  // Stepping B arbitration, checked cycle by cycle
+  // =========================================================================
+
+  // While the cycle model runs, every result must leave in the cycle that
+  // the model gives, so a right-set read granted a cycle early or late, or a
+  // read let through past the insert limit, shows at the result port. No
+  // command is sent while it runs.
+
+  localparam int FLAG_MINIMUM = 2;
+
+  // Right keys of each bank, and left keys of the current flood
+  logic [60:0]  bank_keys [BANKS][$];
+  logic [60:0]  flood_keys [$];
+
+  task automatic timed_start();
+    drain("reset sweep");
+    timing.start(int'(given_total - received_total));
+  endtask
+
+  task automatic timed_end(string step);
+    drain(step);
+    if (!timing.idle()) begin
+      fail($sformatf("%s: %0d results still due in the cycle model", step, timing.due_item.size()));
+    end
+    timing.stop();
+    $display("%s: %0d results in the cycles of the model", step, timing.results_timed);
+    push_command(CODE_READ_COUNTERS);
+    drain({step, " counters"});
+  endtask
+
+  // Events of the run in each bank. The partition followed the model
+  // cycle by cycle, so the specification's bounds for stepping B are
+  // checked on the model's counts.
+  task automatic timed_report(string step, bit every_bank);
+    for (int b = 0; b < BANKS; b++) begin
+      $display("%s bank %0d: %0d right-set reads refused; flagged reads first %0d against an insert, %0d against a distinct read; %0d flags withdrawn",
+               step, b, timing.refusals[b], timing.flag_insert[b], timing.flag_distinct[b], timing.flag_dropped[b]);
+      $display("%s bank %0d: %0d reads held at the insert limit, %0d right-set reads granted over a queued insert; at most %0d refusals in a row, %0d cycles of insert wait, %0d inserts queued",
+               step, b, timing.limit_held[b], timing.queued_grants[b], timing.run_peak[b], timing.wait_peak[b],
+               timing.insert_peak[b]);
+      if (revision != "A") begin
+        if (timing.run_peak[b] > 1) begin
+          fail($sformatf("bank %0d: a requested right-set read refused %0d times in a row", b, timing.run_peak[b]));
+        end
+        if (timing.wait_peak[b] > 1 || timing.insert_peak[b] > 1) begin
+          fail($sformatf("bank %0d: insert queue at %0d entries, waited %0d cycles", b, timing.insert_peak[b],
+                         timing.wait_peak[b]));
+        end
+        if (timing.flag_build[b] != 0) begin
+          fail($sformatf("bank %0d: the flag changed %0d grants in build", b, timing.flag_build[b]));
+        end
+        if (every_bank && (timing.flag_insert[b] < FLAG_MINIMUM || timing.flag_distinct[b] < FLAG_MINIMUM)) begin
+          fail($sformatf("%s: bank %0d saw %0d flagged reads against an insert and %0d against a distinct read",
+                         step, b, timing.flag_insert[b], timing.flag_distinct[b]));
+        end
+      end
+    end
+  endtask
+
+  // Right keys of one bank: buckets with one or two keys, and flagged
+  // buckets with three
+  task automatic build_bank(int bank, int plain, int flagged);
+    logic [60:0] key;
+    int          bucket;
+    int          count;
+    for (int i = 0; i < plain + flagged; i++) begin
+      bucket = rng.below(BUCKETS);
+      count  = i < flagged ? 3 : 1 + rng.below(2);
+      for (int k = 0; k < count; k++) begin
+        key = make_hash(bank, bucket, random_quotient());
+        bank_keys[bank].push_back(key);
+        push_row(REQUEST_RIGHT, key);
+      end
+    end
+  endtask
+
+  // A left key of the bank that reads the right set (a Bloom hit): in a
+  // flagged bucket it is spilled there, else it goes on to the distinct set
+  function automatic logic [60:0] read_key(int bank, bit flagged);
+    logic [60:0] key;
+    logic [25:0] bloom_bits;
+    int          bucket;
+    int          tries;
+    bloom_bits = bank_keys[bank][rng.below(bank_keys[bank].size())][25:0];
+    tries      = 0;
+    do begin
+      bucket = rng.below(BUCKETS);
+      tries++;
+    end while (model.right_flag[bank * BUCKETS + bucket] != flagged && tries < 4 * BUCKETS);
+    key       = make_hash(bank, bucket, random_quotient());
+    key[25:0] = bloom_bits;
+    return key;
+  endfunction
+
+  function automatic logic [60:0] probe_key(int bank);
+    int pick;
+    pick = rng.below(100);
+    if (pick < 40) begin
+      return read_key(bank, 1'b0);
+    end else if (pick < 65) begin
+      return read_key(bank, 1'b1);
+    end else if (pick < 80) begin
+      return random_key(bank, BUCKETS);
+    end else if (pick < 88) begin
+      return bank_keys[bank][rng.below(bank_keys[bank].size())];
+    end else if (flood_keys.size() != 0) begin
+      return flood_keys[rng.below(flood_keys.size())];
+    end
+    return random_key(bank, BUCKETS);
+  endfunction
+
+  // Probe floods into one bank, then into pairs of banks, with result
+  // credits now and then held, so that right-set reads meet queued inserts
+  // and distinct-set reads in every bank
+  task automatic test_fair(int round_count);
+    int          order [BANKS];
+    int          banks [2];
+    int          width;
+    int          pick;
+    int          swap;
+    logic [60:0] key;
+
+    for (int b = 0; b < BANKS; b++) begin
+      order[b] = b;
+    end
+    for (int b = BANKS - 1; b > 0; b--) begin
+      pick        = rng.below(b + 1);
+      swap        = order[b];
+      order[b]    = order[pick];
+      order[pick] = swap;
+    end
+
+    timed_start();
+    for (int round = 0; round < round_count; round++) begin
+      width = 1 + round % 2;
+      for (int n = 0; n < BANKS; n++) begin
+        banks[0] = order[n];
+        banks[1] = order[(n + 1 + round) % BANKS];
+        for (int i = 0; i < width; i++) begin
+          build_bank(banks[i], 3, 2);
+        end
+        credit_mode    = round % 3 == 2 ? 2 : 0;
+        credit_percent = 30 + rng.below(50);
+        gap_percent    = round % 4 == 3 ? rng.below(30) : 0;
+        flood_keys.delete();
+        for (int i = 0; i < 48; i++) begin
+          pick = banks[rng.below(width)];
+          key  = probe_key(pick);
+          flood_keys.push_back(key);
+          push_row(REQUEST_LEFT, key);
+        end
+        wait_queue();
+        release_credits();
+        gap_percent = 0;
+      end
+    end
+    timed_end("fair");
+    timed_report("fair", 1'b1);
+  endtask
+
+  // Results of a drained partition until its right-set reads stop: the
+  // twelve result credits, then seven in the result queue
+  localparam int SPILLS_TO_FILL = RESULT_LIMIT + 7;
+
+  // Reads held back by result room, then let go back to back. In build,
+  // spills of another bank fill the result queue while rows that insert
+  // wait in the bank's right-read queue, so that two inserts of the bank
+  // are in flight when the third row reaches the head, which must wait at
+  // the insert limit. The probe bursts hold results the same way, with
+  // flagged reads among the emits.
+  task automatic test_limit();
+    logic [60:0] key;
+    int          spill_bucket [BANKS];
+    int          other;
+
+    timed_start();
+    for (int b = 0; b < BANKS; b++) begin
+      spill_bucket[b] = rng.below(BUCKETS);
+      for (int k = 0; k < 3; k++) begin
+        key = make_hash(b, spill_bucket[b], random_quotient());
+        bank_keys[b].push_back(key);
+        push_row(REQUEST_RIGHT, key);
+      end
+    end
+    wait_queue();
+
+    for (int b = 0; b < BANKS; b++) begin
+      other = (b + 1) % BANKS;
+      for (int burst = 0; burst < 3; burst++) begin
+        drain($sformatf("limit bank %0d build", b));
+        credit_mode = 1;
+        for (int i = 0; i < SPILLS_TO_FILL; i++) begin
+          push_row(REQUEST_RIGHT, make_hash(other, spill_bucket[other], random_quotient()));
+        end
+        tick(60);
+        for (int i = 0; i < 4 + burst; i++) begin
+          key = random_key(b, BUCKETS);
+          bank_keys[b].push_back(key);
+          push_row(REQUEST_RIGHT, key);
+        end
+        tick(30 + rng.below(30));
+        release_credits();
+        wait_queue();
+      end
+
+      for (int burst = 0; burst < 3; burst++) begin
+        credit_mode = 1;
+        for (int i = 0; i < 24; i++) begin
+          key = read_key(b, i % 4 == 3);
+          push_row(REQUEST_LEFT, key);
+        end
+        tick(40 + rng.below(40));
+        release_credits();
+        wait_queue();
+      end
+      drain($sformatf("limit bank %0d", b));
+    end
+    timed_end("limit");
+    timed_report("limit", 1'b0);
+    for (int b = 0; b < BANKS; b++) begin
+      if (revision != "A" && timing.limit_held[b] == 0) begin
+        fail($sformatf("limit: bank %0d never held a read at the insert limit", b));
+      end
+    end
+  endtask
+
+  // The random mix of both sides without commands, in the model's cycles
+  task automatic test_timed();
+    timed_start();
+    for (int phase = 0; phase < 6; phase++) begin
+      gap_percent    = rng.chance(50) ? 0 : rng.below(70);
+      credit_mode    = rng.below(3);
+      credit_percent = 10 + rng.below(80);
+      random_traffic(200, 1'b0);
+      if (credit_mode == 1) begin
+        tick(50 + rng.below(300));
+        release_credits();
+      end
+      wait_queue();
+      release_credits();
+    end
+    timed_end("timed");
+    timed_report("timed", 1'b0);
+  endtask
+
+  // =========================================================================
   // Run
   // =========================================================================
 
@@ -790,8 +1044,12 @@
     if (!$value$plusargs("rounds=%d", rounds)) begin
       rounds = 6;
     end
-    rng   = new(64'(seed) * 64'h0000_0001_0000_01b3 + 64'd7);
-    model = new();
+    if (!$value$plusargs("revision=%s", revision)) begin
+      revision = "B";
+    end
+    rng    = new(64'(seed) * 64'h0000_0001_0000_01b3 + 64'd7);
+    model  = new();
+    timing = new(model, revision);
 
     apply_reset(12);
     case (test_name)
@@ -801,6 +1059,9 @@
       "random": test_random();
       "reset":  test_reset();
       "type3":  test_type3();
+      "fair":   test_fair(rounds);
+      "limit":  test_limit();
+      "timed":  test_timed();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
diff -ruN a/tests/partition/izoard_partition_tb_pkg.sv b/tests/partition/izoard_partition_tb_pkg.sv
--- a/tests/partition/izoard_partition_tb_pkg.sv
+++ b/tests/partition/izoard_partition_tb_pkg.sv
@@ -54,6 +54,23 @@
     int          epoch;
   } response_t;
 
+  // What a row does in each compare stage
+  localparam int ACT_NONE   = 0;   // dropped, or a right duplicate
+  localparam int ACT_PASS   = 1;   // left row on to the distinct-read queue
+  localparam int ACT_INSERT = 2;   // insert only
+  localparam int ACT_SPILL  = 3;   // result only
+  localparam int ACT_BOTH   = 4;   // result and insert
+
+  typedef struct {
+    bit      row;
+    bit      left;
+    bit      skip;
+    int      bank;
+    int      right_action;
+    int      distinct_action;
+    result_t item;
+  } plan_t;
+
   // Bank h[60:58], bucket h[57:51], quotient h[50:0] at eight banks
   function automatic logic [60:0] make_hash(int bank, int bucket, logic [50:0] quotient);
     return {3'(bank), 7'(bucket), quotient};
@@ -129,6 +146,9 @@
     int          errors;
     longint      now;
 
+    // Path of the row last processed, for the cycle model
+    plan_t       plan;
+
     function new();
       errors = 0;
       now    = 0;
@@ -199,6 +219,7 @@
         return;
       end
       result_epoch[item] = epoch;
+      plan.item          = item;
       if (epoch_open.exists(epoch)) begin
         epoch_open[epoch]++;
       end else begin
@@ -213,19 +234,24 @@
       logic [51:0] slot;
       index = hash_bank(hash) * BUCKETS + hash_bucket(hash);
       slot  = {1'b1, hash[50:0]};
+      plan.right_action = ACT_PASS;
       if (distinct_slot[index][0] == slot || distinct_slot[index][1] == slot) begin
         counter[LEFT_DUPLICATES]++;
+        plan.distinct_action = ACT_NONE;
       end else if (!distinct_slot[index][0][51]) begin
         distinct_slot[index][0] = slot;
         counter[LEFT_EMITTED]++;
         expect_result(RESULT_EMIT, hash, row_id);
+        plan.distinct_action = ACT_BOTH;
       end else if (!distinct_slot[index][1][51]) begin
         distinct_slot[index][1] = slot;
         counter[LEFT_EMITTED]++;
         expect_result(RESULT_EMIT, hash, row_id);
+        plan.distinct_action = ACT_BOTH;
       end else begin
         counter[LEFT_SPILLS]++;
         expect_result(RESULT_LEFT_SPILL, hash, row_id);
+        plan.distinct_action = ACT_SPILL;
       end
     endfunction
 
@@ -238,13 +264,18 @@
       bloom_set(hash);
       if (right_slot[index][0] == slot || right_slot[index][1] == slot) begin
         counter[RIGHT_DUPLICATES]++;
+        plan.right_action = ACT_NONE;
       end else if (!right_slot[index][0][51]) begin
         right_slot[index][0] = slot;
         counter[RIGHT_INSERTED]++;
+        plan.right_action = ACT_INSERT;
       end else if (!right_slot[index][1][51]) begin
         right_slot[index][1] = slot;
         counter[RIGHT_INSERTED]++;
+        plan.right_action = ACT_INSERT;
       end else begin
+        // Only the spill that sets the overflow flag rewrites the word
+        plan.right_action = right_flag[index] ? ACT_SPILL : ACT_BOTH;
         right_flag[index] = 1'b1;
         counter[RIGHT_SPILLS]++;
         expect_result(RESULT_RIGHT_SPILL, hash, row_id);
@@ -259,12 +290,15 @@
       counter[LEFT_ROWS]++;
       if (!bloom_hit(hash)) begin
         counter[BLOOM_SKIPS]++;
+        plan.skip = 1'b1;
         distinct_row(hash, row_id);
       end else if (right_slot[index][0] == slot || right_slot[index][1] == slot) begin
         counter[LEFT_MATCHED]++;
+        plan.right_action = ACT_NONE;
       end else if (right_flag[index]) begin
         counter[LEFT_SPILLS]++;
         expect_result(RESULT_LEFT_SPILL, hash, row_id);
+        plan.right_action = ACT_SPILL;
       end else begin
         distinct_row(hash, row_id);
       end
@@ -284,6 +318,9 @@
     endfunction
 
     function void process(request_t request);
+      plan = '{row: request.kind inside {REQUEST_RIGHT, REQUEST_LEFT}, left: request.kind == REQUEST_LEFT,
+               skip: 1'b0, bank: hash_bank(request.hash), right_action: ACT_NONE, distinct_action: ACT_NONE,
+               item: '0};
       case (request.kind)
         REQUEST_RIGHT: right_row(request.hash, request.row_id);
         REQUEST_LEFT:  left_row(request.hash, request.row_id);
@@ -347,6 +384,411 @@
       end
     endfunction
 
+  endclass
+
+  // -------------------------------------------------------------------------
+  // Cycle model of the bank queues, schedulers and arbiters
+  // -------------------------------------------------------------------------
+
+  // The stages, queue depths, reservations and grants of the
+  // specification, cycle by cycle, for rows of both sides with no command.
+  // It gives the cycle of every result at the port, so the bench compares
+  // each one with the partition's. The arbiter and the insert limit are
+  // those of stepping B; revision A gives the base revision's, to check the
+  // model itself on the frozen RTL. The Bloom stage takes a row only with
+  // room for it in its bank's right-read queue, counting the row it holds,
+  // and a right-set read needs room for two results, a distinct-set read
+  // for one.
+  class partition_timing;
+
+    // A request driven by the bench heads the input queue two cycles later,
+    // and a result sent in a cycle is sampled by the bench two cycles later
+    localparam longint PORT_DELAY = 2;
+    localparam int     READ_DEPTH = 2;
+
+    partition_model    rows;
+    bit                right_flag;
+    int                insert_limit;
+    bit                active;
+
+    // Input queue, Bloom stage and side
+    plan_t             input_queue [$];
+    longint            input_cycle [$];
+    bit                side;
+    bit                drained;
+    bit                stage_valid;
+    plan_t             stage_row;
+
+    // Banks
+    plan_t             right_queue    [BANKS][$];
+    plan_t             distinct_queue [BANKS][$];
+    int                insert_count   [BANKS];
+    bit                right_lost     [BANKS];
+    logic [BANKS-1:0]  right_pointer;
+    logic [BANKS-1:0]  distinct_pointer;
+
+    // Compare and write stages of the two pipelines
+    bit                right_valid;
+    plan_t             right_row;
+    bit                distinct_valid;
+    plan_t             distinct_row;
+    bit                right_write_valid;
+    plan_t             right_write_row;
+    bit                distinct_write_valid;
+    plan_t             distinct_write_row;
+
+    // Result queue and the credits the partition holds
+    result_t           result_queue [$];
+    int                credits;
+    longint            credit_cycle [$];
+
+    // Results due at the port
+    result_t           due_item  [$];
+    longint            due_cycle [$];
+    int                results_timed;
+
+    // Events, per bank
+    int                refusals       [BANKS];
+    int                flag_insert    [BANKS];
+    int                flag_distinct  [BANKS];
+    int                flag_build     [BANKS];
+    int                flag_dropped   [BANKS];
+    int                limit_held     [BANKS];
+    int                queued_grants  [BANKS];
+    int                refused_run    [BANKS];
+    int                insert_wait    [BANKS];
+    int                insert_peak    [BANKS];
+    int                wait_peak      [BANKS];
+    int                run_peak       [BANKS];
+
+    function new(partition_model row_model, string revision);
+      rows         = row_model;
+      right_flag   = (revision != "A");
+      insert_limit = (revision == "A") ? 3 : 2;
+      active       = 1'b0;
+      for (int b = 0; b < BANKS; b++) begin
+        refusals[b]      = 0;
+        flag_insert[b]   = 0;
+        flag_distinct[b] = 0;
+        flag_build[b]    = 0;
+        flag_dropped[b]  = 0;
+        limit_held[b]    = 0;
+        queued_grants[b] = 0;
+        insert_peak[b]   = 0;
+        wait_peak[b]     = 0;
+        run_peak[b]      = 0;
+      end
+      results_timed = 0;
+    endfunction
+
+    // From a drained partition just after its reset sweep
+    function void start(int result_credits);
+      input_queue.delete();
+      input_cycle.delete();
+      side        = 1'b0;
+      drained     = 1'b1;
+      stage_valid = 1'b0;
+      for (int b = 0; b < BANKS; b++) begin
+        right_queue[b].delete();
+        distinct_queue[b].delete();
+        insert_count[b] = 0;
+        right_lost[b]   = 1'b0;
+        refused_run[b]  = 0;
+        insert_wait[b]  = 0;
+      end
+      right_pointer        = '1;
+      distinct_pointer     = '1;
+      right_valid          = 1'b0;
+      distinct_valid       = 1'b0;
+      right_write_valid    = 1'b0;
+      distinct_write_valid = 1'b0;
+      result_queue.delete();
+      credits = result_credits;
+      credit_cycle.delete();
+      due_item.delete();
+      due_cycle.delete();
+      active = 1'b1;
+    endfunction
+
+    function void stop();
+      active = 1'b0;
+    endfunction
+
+    function void send(plan_t plan, longint now);
+      if (!active) begin
+        return;
+      end
+      if (!plan.row) begin
+        rows.error("a command reached the cycle model");
+        active = 1'b0;
+        return;
+      end
+      input_queue.push_back(plan);
+      input_cycle.push_back(now + PORT_DELAY);
+    endfunction
+
+    function void credit(longint now);
+      if (active) begin
+        credit_cycle.push_back(now + PORT_DELAY);
+      end
+    endfunction
+
+    function bit idle();
+      return due_item.size() == 0 && input_queue.size() == 0;
+    endfunction
+
+    // A result seen at the port must be the next one due, in its cycle
+    function void observe(longint now, bit valid, result_t item);
+      if (!active) begin
+        return;
+      end
+      if (due_item.size() != 0 && due_cycle[0] < now) begin
+        rows.error($sformatf("result row %08h due at cycle %0d did not appear", due_item[0][31:0], due_cycle[0]));
+        void'(due_item.pop_front());
+        void'(due_cycle.pop_front());
+      end
+      if (!valid) begin
+        return;
+      end
+      if (due_item.size() == 0 || due_cycle[0] != now) begin
+        rows.error($sformatf("result row %08h type %0d at cycle %0d, none due until %0d", item[31:0], item[94:93], now,
+                             due_item.size() == 0 ? -1 : due_cycle[0]));
+        return;
+      end
+      if (due_item[0] != item) begin
+        rows.error($sformatf("result row %08h type %0d at cycle %0d, row %08h type %0d due", item[31:0], item[94:93], now,
+                             due_item[0][31:0], due_item[0][94:93]));
+      end
+      void'(due_item.pop_front());
+      void'(due_cycle.pop_front());
+      results_timed++;
+    endfunction
+
+    static function logic [BANKS-1:0] pick(logic [BANKS-1:0] pointer, logic [BANKS-1:0] eligible);
+      logic [BANKS-1:0] upper;
+      upper = eligible & pointer;
+      if (upper != '0) begin
+        return upper & (~upper + 1'b1);
+      end
+      return eligible & (~eligible + 1'b1);
+    endfunction
+
+    static function int index_of(logic [BANKS-1:0] one_hot);
+      for (int b = 0; b < BANKS; b++) begin
+        if (one_hot[b]) begin
+          return b;
+        end
+      end
+      return -1;
+    endfunction
+
+    // One clock cycle: the choices from the registers, then the new registers
+    function void step(longint now);
+      bit               right_distinct [BANKS];
+      bit               insert_push    [BANKS];
+      bit               right_result;
+      bit               distinct_result;
+      int               result_reserved;
+      bit               right_result_room;
+      bit               distinct_result_room;
+      logic [BANKS-1:0] right_eligible;
+      logic [BANKS-1:0] distinct_eligible;
+      logic [BANKS-1:0] right_choice;
+      logic [BANKS-1:0] distinct_choice;
+      logic [BANKS-1:0] right_taken;
+      logic [BANKS-1:0] distinct_taken;
+      bit               grant_insert   [BANKS];
+      bit               grant_distinct [BANKS];
+      bit               grant_right    [BANKS];
+      bit               right_request  [BANKS];
+      bit               insert_request;
+      bit               right_first;
+      bit               pipeline_empty;
+      bit               right_room;
+      bit               row_issue;
+      bit               insert_room;
+      int               insert_reserved;
+      int               distinct_reserved;
+      bit               right_pending;
+      bit               distinct_pending;
+      plan_t            head;
+      plan_t            right_taken_row;
+      plan_t            distinct_taken_row;
+      int               bank;
+
+      if (!active) begin
+        return;
+      end
+
+      while (credit_cycle.size() != 0 && credit_cycle[0] <= now) begin
+        credits++;
+        void'(credit_cycle.pop_front());
+      end
+
+      // Write-stage outcomes, which land in the queues at the end of the cycle
+      right_result    = right_write_valid && (right_write_row.right_action == ACT_SPILL ||
+                                              right_write_row.right_action == ACT_BOTH);
+      distinct_result = distinct_write_valid && (distinct_write_row.distinct_action == ACT_SPILL ||
+                                                 distinct_write_row.distinct_action == ACT_BOTH);
+      for (int b = 0; b < BANKS; b++) begin
+        right_distinct[b] = right_write_valid && right_write_row.bank == b && right_write_row.right_action == ACT_PASS;
+        insert_push[b]    = side ? (distinct_write_valid && distinct_write_row.bank == b &&
+                                    distinct_write_row.distinct_action == ACT_BOTH)
+                                 : (right_write_valid && right_write_row.bank == b && !right_write_row.left &&
+                                    right_write_row.right_action inside {ACT_INSERT, ACT_BOTH});
+      end
+
+      // Reservation and eligibility
+      result_reserved      = result_queue.size() + int'(right_valid) + int'(distinct_valid)
+                           + int'(right_result) + int'(distinct_result);
+      right_result_room    = result_reserved <= 6;
+      distinct_result_room = result_reserved <= 7;
+      for (int b = 0; b < BANKS; b++) begin
+        right_pending        = right_valid && right_row.bank == b;
+        distinct_pending     = distinct_valid && distinct_row.bank == b;
+        insert_reserved      = insert_count[b] + (side ? int'(distinct_pending) : int'(right_pending))
+                             + int'(insert_push[b]);
+        insert_room          = insert_reserved < insert_limit;
+        distinct_reserved    = distinct_queue[b].size() + int'(right_pending) + int'(right_distinct[b]);
+        right_eligible[b]    = right_queue[b].size() != 0 && right_result_room &&
+                               (side ? distinct_reserved < READ_DEPTH : insert_room);
+        distinct_eligible[b] = distinct_queue[b].size() != 0 && distinct_result_room && insert_room;
+
+        // The limit holds back a read that a limit of three would let through
+        if (insert_reserved == insert_limit && insert_reserved < 3 &&
+            ((side && distinct_queue[b].size() != 0 && distinct_result_room) ||
+             (!side && right_queue[b].size() != 0 && right_result_room))) begin
+          limit_held[b]++;
+        end
+      end
+      right_choice    = pick(right_pointer, right_eligible);
+      distinct_choice = pick(distinct_pointer, distinct_eligible);
+
+      // Bank arbiters
+      for (int b = 0; b < BANKS; b++) begin
+        insert_request    = insert_count[b] != 0;
+        right_request[b]  = right_choice[b] && right_queue[b].size() != 0 && !right_queue[b][0].skip;
+        right_first       = right_flag && right_lost[b] && right_request[b];
+        grant_insert[b]   = insert_request && !right_first;
+        grant_distinct[b] = distinct_choice[b] && !insert_request && !right_first;
+        grant_right[b]    = right_request[b] && (right_first || (!insert_request && !distinct_choice[b]));
+        right_taken[b]    = right_choice[b] && (right_request[b] ? grant_right[b] : 1'b1);
+        distinct_taken[b] = grant_distinct[b];
+
+        // Events and the bounds of the specification's stepping B table
+        if (right_first && (insert_request || distinct_choice[b])) begin
+          if (!side) begin
+            flag_build[b]++;
+          end else if (insert_request) begin
+            flag_insert[b]++;
+          end else begin
+            flag_distinct[b]++;
+          end
+        end
+        if (right_lost[b] && !right_request[b]) begin
+          flag_dropped[b]++;
+        end
+        if (grant_right[b] && insert_request) begin
+          queued_grants[b]++;
+        end
+        if (right_request[b] && !grant_right[b]) begin
+          refusals[b]++;
+          refused_run[b]++;
+        end else begin
+          refused_run[b] = 0;
+        end
+        if (insert_request && !grant_insert[b]) begin
+          insert_wait[b]++;
+        end else begin
+          insert_wait[b] = 0;
+        end
+        if (refused_run[b] > run_peak[b]) begin
+          run_peak[b] = refused_run[b];
+        end
+        if (insert_wait[b] > wait_peak[b]) begin
+          wait_peak[b] = insert_wait[b];
+        end
+        if (insert_count[b] > insert_peak[b]) begin
+          insert_peak[b] = insert_count[b];
+        end
+      end
+
+      // Input queue head into the Bloom stage
+      pipeline_empty = !stage_valid && !right_valid && !distinct_valid && !right_write_valid && !distinct_write_valid;
+      for (int b = 0; b < BANKS; b++) begin
+        pipeline_empty &= right_queue[b].size() == 0 && distinct_queue[b].size() == 0 && insert_count[b] == 0;
+      end
+      row_issue = 1'b0;
+      if (input_queue.size() != 0 && input_cycle[0] <= now) begin
+        head       = input_queue[0];
+        right_room = right_queue[head.bank].size() == 0 ||
+                     (right_queue[head.bank].size() == 1 && !(stage_valid && stage_row.bank == head.bank));
+        row_issue  = (head.left == side || drained) && right_room && !(stage_valid && !stage_row.left);
+      end
+
+      // Result port
+      if (result_queue.size() != 0 && credits != 0) begin
+        due_item.push_back(result_queue.pop_front());
+        due_cycle.push_back(now + PORT_DELAY);
+        credits--;
+      end
+      if (right_result) begin
+        result_queue.push_back(right_write_row.item);
+      end
+      if (distinct_result) begin
+        result_queue.push_back(distinct_write_row.item);
+      end
+
+      // Queues
+      bank = index_of(right_taken);
+      if (bank >= 0) begin
+        right_taken_row = right_queue[bank].pop_front();
+      end
+      bank = index_of(distinct_taken);
+      if (bank >= 0) begin
+        distinct_taken_row = distinct_queue[bank].pop_front();
+      end
+      for (int b = 0; b < BANKS; b++) begin
+        if (right_distinct[b]) begin
+          distinct_queue[b].push_back(right_write_row);
+        end
+        insert_count[b] += int'(insert_push[b]) - int'(grant_insert[b]);
+        right_lost[b]    = right_flag && right_request[b] && !grant_right[b];
+        if (distinct_queue[b].size() > READ_DEPTH || insert_count[b] > 4 || insert_count[b] < 0) begin
+          rows.error($sformatf("cycle model: bank %0d queue out of range", b));
+        end
+      end
+      if (stage_valid) begin
+        right_queue[stage_row.bank].push_back(stage_row);
+        if (right_queue[stage_row.bank].size() > READ_DEPTH) begin
+          rows.error($sformatf("cycle model: bank %0d right-read queue overflow", stage_row.bank));
+        end
+      end
+
+      // Pipeline registers
+      right_write_valid    = right_valid;
+      right_write_row      = right_row;
+      distinct_write_valid = distinct_valid;
+      distinct_write_row   = distinct_row;
+      right_valid          = right_taken != '0;
+      right_row            = right_taken_row;
+      distinct_valid       = distinct_taken != '0;
+      distinct_row         = distinct_taken_row;
+      if (right_taken != '0) begin
+        right_pointer = ~((right_choice << 1) - 1'b1);
+      end
+      if (distinct_taken != '0) begin
+        distinct_pointer = ~((distinct_choice << 1) - 1'b1);
+      end
+      drained     = pipeline_empty && !row_issue;
+      stage_valid = row_issue;
+      if (row_issue) begin
+        stage_row = input_queue.pop_front();
+        void'(input_cycle.pop_front());
+        side = stage_row.left;
+      end
+    endfunction
+
   endclass
 
 endpackage
