// ===========================================================================
// izoard_partition_tb.sv  Self-checking testbench of one partition
// ===========================================================================

`timescale 1ns/1ps

module izoard_partition_tb;

  import izoard_partition_tb_pkg::*;

  // =========================================================================
  // Ports
  // =========================================================================

  logic        clk_core   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        scan_en    = 1'b0;
  logic [9:0]  scan_in    = '0;
  wire  [9:0]  scan_out;
  logic        req_valid  = 1'b0;
  wire         req_credit;
  logic [1:0]  req_type   = '0;
  logic [60:0] req_hash   = '0;
  logic [31:0] req_row_id = '0;
  wire         res_valid;
  logic        res_credit = 1'b0;
  wire  [1:0]  res_type;
  wire  [60:0] res_hash;
  wire  [31:0] res_row_id;
  wire         stat_idle;

  izoard_partition dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_credit (req_credit),
    .req_type   (req_type),
    .req_hash   (req_hash),
    .req_row_id (req_row_id),
    .res_valid  (res_valid),
    .res_credit (res_credit),
    .res_type   (res_type),
    .res_hash   (res_hash),
    .res_row_id (res_row_id),
    .stat_idle  (stat_idle)
  );

  // =========================================================================
  // Run settings
  // =========================================================================

  // A request reaches the partition through its pin register and stat_idle
  // leaves through an output register, so the monitor judges stat_idle
  // against the port events of a few cycles before. One cycle of tolerance
  // is added at each end of a busy stretch.
  localparam longint IDLE_LAG     = 4;
  localparam longint IDLE_LIMIT   = 32;
  localparam int     IDLE_HOLD    = 8;
  localparam longint CREDIT_DELAY = 16;
  localparam longint STALL_LIMIT  = 3000;
  localparam int     HISTORY      = 8;

  // A right row that stores its key is in P1 two cycles after the bench
  // drives it. Its insert is written to the bank's insert queue from the
  // write stage in P6 and waits there for its grant in P7 at the earliest
  // (Izoard-AJF EXCEPT DISTINCT Filter specification, section 4.1 Stages).
  // stat_idle shows P7 one cycle later, nine cycles after the drive.
  localparam longint INSERT_LAG   = 9;

  // A command with no action returns its credit once the two rows ahead of
  // it are done, far sooner than a sweep
  localparam longint NO_ACTION_LIMIT = 64;

  real          period_ns   = 1.0;
  string        test_name   = "idle";
  int unsigned  seed        = 1;
  longint       cycle_limit = 100000;
  int           rounds      = 6;

  bench_random    rng;
  partition_model model;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // =========================================================================
  // Driver and monitor state
  // =========================================================================

  request_t     request_queue [$];
  int           gap_percent       = 0;
  logic [31:0]  next_row_id       = 32'h0000_1000;

  // Result credit policy: 0 returns each credit at once, 1 holds every
  // credit, 2 returns a credit in credit_percent of the cycles
  int           credit_mode       = 0;
  int           credit_percent    = 100;

  longint       cycle             = 0;
  bit           in_reset          = 1'b1;
  longint       release_cycle     = 0;
  int           request_credits   = 0;
  int           credits_received  = 0;
  int           requests_sent     = 0;
  int           credits_to_return = 0;
  bit           initial_credits   = 1'b0;
  longint       last_activity     = 0;
  int           requests_total    = 0;
  int           results_total     = 0;

  // CLEAR commands whose credit may come only after the sweep
  int           clear_index [$];
  longint       clear_cycle [$];

  // Cumulative port events since the last reset, kept for a few cycles
  longint       sent_total        = 0;
  longint       credit_total      = 0;
  longint       created_total     = 0;
  longint       received_total    = 0;
  longint       given_total       = 0;
  longint       sent_history     [HISTORY];
  longint       credit_history   [HISTORY];
  longint       created_history  [HISTORY];
  longint       received_history [HISTORY];
  longint       given_history    [HISTORY];
  bit           busy              = 1'b0;
  bit           quiet             = 1'b0;
  int           idle_streak       = 0;

  // Last cycle in which stat_idle must read low for the requests sent so
  // far, and the cycle in which the request that sets it was driven
  longint       quiet_until       = 0;
  longint       quiet_driven      = 0;
  longint       until_history    [HISTORY];
  longint       driven_history   [HISTORY];

  // Request rate window
  bit           measure           = 1'b0;
  longint       send_cycles [$];

  function automatic void fail(string text);
    model.error(text);
  endfunction

  function automatic int slot(longint at);
    return int'(at % longint'(HISTORY));
  endfunction

  task automatic finish_run(string reason);
    if (reason == "" && model.errors == 0) begin
      $display("%0d requests, %0d results in %0d cycles", requests_total, results_total, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors (test %s, seed %0d, cycle %0d)",
               reason == "" ? "scoreboard" : reason, model.errors, test_name, seed, cycle);
    end
    $finish;
  endtask

  // =========================================================================
  // Monitor and driver, at the rising edge
  // =========================================================================

  always @(posedge clk_core) begin
    request_t request;
    longint   owed_before;
    longint   inserted_before;
    longint   hold;
    bit       send;

    cycle++;
    model.now = cycle;

    if (cycle > cycle_limit) begin
      finish_run("watchdog");
    end

    // Reset: everything in flight is lost and both credit counts restart
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        model.reset();
        request_queue.delete();
        clear_index.delete();
        clear_cycle.delete();
      end
      request_credits   = 0;
      credits_received  = 0;
      requests_sent     = 0;
      credits_to_return = 0;
      initial_credits   = 1'b0;
      sent_total        = 0;
      credit_total      = 0;
      created_total     = 0;
      received_total    = 0;
      given_total       = 0;
      for (int i = 0; i < HISTORY; i++) begin
        sent_history[i]     = 0;
        credit_history[i]   = 0;
        created_history[i]  = 0;
        received_history[i] = 0;
        given_history[i]    = 0;
        until_history[i]    = 0;
        driven_history[i]   = 0;
      end
      quiet_until     = 0;
      quiet_driven    = 0;
      idle_streak     = 0;
      busy            = 1'b0;
      req_valid      <= 1'b0;
      res_credit     <= 1'b0;
      last_activity   = cycle;
    end else begin
      if (in_reset) begin
        in_reset      = 1'b0;
        release_cycle = cycle;
        // The sweep after reset owes all eight request credits
        sent_total    = longint'(REQUEST_LIMIT);
      end

      // Request credits
      if (req_credit) begin
        request_credits++;
        credits_received++;
        credit_total++;
        last_activity = cycle;
        if (request_credits > REQUEST_LIMIT) begin
          fail($sformatf("request credit %0d beyond the %0d of the link", request_credits, REQUEST_LIMIT));
        end
        if (credits_received <= REQUEST_LIMIT && cycle < release_cycle + longint'(SWEEP_CYCLES)) begin
          fail($sformatf("request credit %0d cycles after reset, before the sweep could end", cycle - release_cycle));
        end
        while (clear_index.size() != 0 && clear_index[0] < credits_received - REQUEST_LIMIT) begin
          if (cycle < clear_cycle[0] + longint'(SWEEP_CYCLES)) begin
            fail($sformatf("CLEAR credit %0d cycles after the command, before its sweep could end",
                           cycle - clear_cycle[0]));
          end
          void'(clear_index.pop_front());
          void'(clear_cycle.pop_front());
        end
      end

      // Results, each spending a credit that the partition held
      if (res_valid) begin
        received_total++;
        results_total++;
        last_activity = cycle;
        if (received_total > given_history[slot(cycle - 3)]) begin
          fail("result sent without a result credit");
        end
        model.receive(res_type, res_hash, res_row_id);
        credits_to_return++;
      end

      // stat_idle, low while a request credit or a result is owed
      busy = (sent_history[slot(cycle - IDLE_LAG)] > credit_history[slot(cycle - 1)])
          || (created_history[slot(cycle - IDLE_LAG)] > received_history[slot(cycle - 1)]);
      if (cycle >= release_cycle + IDLE_LAG && busy && stat_idle) begin
        fail("stat_idle high while a request credit or a result is owed");
      end

      // stat_idle, low three cycles after a request arrives and while the
      // insert of a stored right row is queued, with its credit back or not
      // (Izoard-AJF Interface, section 2 Partition ports)
      quiet = until_history[slot(cycle - IDLE_LAG)] >= cycle;
      if (cycle >= release_cycle + IDLE_LAG && quiet && stat_idle) begin
        fail($sformatf("stat_idle high %0d cycles after the request driven in cycle %0d, which holds it low for %0d",
                       cycle - driven_history[slot(cycle - IDLE_LAG)], driven_history[slot(cycle - IDLE_LAG)],
                       until_history[slot(cycle - IDLE_LAG)] - driven_history[slot(cycle - IDLE_LAG)]));
      end
      idle_streak = stat_idle ? idle_streak + 1 : 0;

      // Result credits, all twelve a while after reset, then one per result
      if (cycle == release_cycle + CREDIT_DELAY) begin
        credits_to_return += RESULT_LIMIT;
        initial_credits    = 1'b1;
      end
      if (credits_to_return > 0 && initial_credits &&
          (credit_mode == 0 || (credit_mode == 2 && rng.chance(credit_percent)))) begin
        res_credit <= 1'b1;
        credits_to_return--;
        given_total++;
      end else begin
        res_credit <= 1'b0;
      end
      if (given_total - received_total > longint'(RESULT_LIMIT)) begin
        fail("bench returned more result credits than the link holds");
      end

      // Requests, only while a credit is held
      send = request_credits > 0 && request_queue.size() != 0 && !rng.chance(gap_percent);
      if (send) begin
        request = request_queue.pop_front();
        owed_before = longint'(model.owed());
        inserted_before = longint'(model.counter[RIGHT_INSERTED]);
        if (request.kind == REQUEST_COMMAND && request.row_id[7:0] == CODE_CLEAR) begin
          clear_index.push_back(requests_sent);
          clear_cycle.push_back(cycle + 1);
        end
        model.process(request);
        created_total += longint'(model.owed()) - owed_before;
        hold = IDLE_LAG;
        if (request.kind == REQUEST_RIGHT && longint'(model.counter[RIGHT_INSERTED]) == inserted_before + 1) begin
          hold = INSERT_LAG;
        end
        if (cycle + hold > quiet_until) begin
          quiet_until  = cycle + hold;
          quiet_driven = cycle;
        end
        request_credits--;
        requests_sent++;
        requests_total++;
        sent_total++;
        last_activity = cycle;
        req_valid  <= 1'b1;
        req_type   <= request.kind;
        req_hash   <= request.hash;
        req_row_id <= request.row_id;
        if (measure) begin
          send_cycles.push_back(cycle);
        end
      end else begin
        req_valid  <= 1'b0;
        req_type   <= '0;
        req_hash   <= '0;
        req_row_id <= '0;
      end

      // Stall watchdog
      if ((busy || request_queue.size() != 0 || !model.idle()) && cycle - last_activity > STALL_LIMIT) begin
        finish_run("stall");
      end
    end

    sent_history[slot(cycle)]     = sent_total;
    credit_history[slot(cycle)]   = credit_total;
    created_history[slot(cycle)]  = created_total;
    received_history[slot(cycle)] = received_total;
    given_history[slot(cycle)]    = given_total;
    until_history[slot(cycle)]    = quiet_until;
    driven_history[slot(cycle)]   = quiet_driven;
  end

  // =========================================================================
  // Stimulus helpers, run at the falling edge
  // =========================================================================

  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk_core);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    tick(1);
  endtask

  function automatic void push_request(logic [1:0] kind, logic [60:0] hash, logic [31:0] row_id);
    request_t request;
    request.kind   = kind;
    request.hash   = hash;
    request.row_id = row_id;
    request_queue.push_back(request);
  endfunction

  function automatic void push_row(logic [1:0] kind, logic [60:0] hash);
    push_request(kind, hash, next_row_id);
    next_row_id++;
  endfunction

  function automatic void push_command(logic [7:0] code);
    push_request(REQUEST_COMMAND, '0, {24'd0, code});
  endfunction

  function automatic logic [50:0] random_quotient();
    logic [63:0] value;
    value = rng.next();
    return value[50:0];
  endfunction

  // One draw per statement, since the order in which a call's arguments
  // are evaluated differs between simulators
  function automatic logic [60:0] random_key(int bank, int buckets);
    int bucket;
    bucket = rng.below(buckets);
    return make_hash(bank, bucket, random_quotient());
  endfunction

  function automatic int random_bank(int banks [3], int width);
    return banks[rng.below(width)];
  endfunction

  // Every request sent, every credit and result back, then stat_idle high
  task automatic drain(string step);
    longint start;
    start = cycle;
    while (request_queue.size() != 0 || !model.idle() || request_credits != REQUEST_LIMIT || busy || in_reset) begin
      if (cycle - start > 20000) begin
        fail($sformatf("%s: no drain after %0d cycles, %0d results and %0d credits owed",
                       step, cycle - start, model.owed(), REQUEST_LIMIT - request_credits));
        finish_run("drain");
      end
      tick(1);
    end
    start = cycle;
    while (idle_streak < IDLE_HOLD) begin
      if (cycle - start > IDLE_LIMIT + longint'(IDLE_HOLD)) begin
        fail($sformatf("%s: stat_idle not high %0d cycles after the drain", step, IDLE_LIMIT));
        finish_run("idle");
      end
      tick(1);
    end
  endtask

  task automatic wait_queue();
    while (request_queue.size() != 0) begin
      tick(1);
    end
  endtask

  task automatic release_credits();
    credit_mode = 0;
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // Single rows of each kind, held results, commands and side changes
  task automatic test_idle();
    logic [60:0] right_key [4];
    logic [60:0] left_key;
    logic [60:0] twin_key;

    drain("reset sweep");

    for (int i = 0; i < 4; i++) begin
      right_key[i] = make_hash(i, 5, random_quotient());
    end
    left_key = make_hash(2, 9, random_quotient());

    // One row at a time
    push_row(REQUEST_RIGHT, right_key[0]);
    drain("right row");
    push_row(REQUEST_RIGHT, right_key[0]);
    drain("right duplicate");
    push_row(REQUEST_LEFT, right_key[0]);
    drain("left match");
    push_row(REQUEST_LEFT, left_key);
    drain("left emit");
    push_row(REQUEST_LEFT, left_key);
    drain("left duplicate");

    // A full bucket spills on both sides. A left key with the Bloom bits of
    // a right key reads the flagged bucket.
    for (int i = 0; i < 3; i++) begin
      push_row(REQUEST_RIGHT, make_hash(6, 17, random_quotient()));
    end
    drain("right spill");
    twin_key = make_hash(6, 17, random_quotient());
    twin_key[25:0] = right_key[0][25:0];
    push_row(REQUEST_LEFT, twin_key);
    drain("left flag spill");
    for (int i = 0; i < 3; i++) begin
      push_row(REQUEST_LEFT, make_hash(7, 33, random_quotient()));
    end
    drain("left full spill");

    // Results held in the partition's queue
    credit_mode = 1;
    for (int i = 0; i < 24; i++) begin
      push_row(REQUEST_LEFT, make_hash(i % BANKS, 40 + i, random_quotient()));
    end
    wait_queue();
    tick(200);
    push_command(CODE_READ_COUNTERS);
    tick(100);
    release_credits();
    drain("held results");

    // Counters, then CLEAR with rows right behind it
    push_command(CODE_READ_COUNTERS);
    push_command(CODE_CLEAR);
    push_command(CODE_READ_COUNTERS);
    push_row(REQUEST_LEFT, right_key[0]);
    push_row(REQUEST_LEFT, left_key);
    push_command(CODE_READ_COUNTERS);
    drain("clear");

    // Unknown codes and the unused request type have no action
    push_command(8'h00);
    push_command(8'h5a);
    push_request(REQUEST_UNUSED, '1, '1);
    push_command(CODE_READ_COUNTERS);
    drain("no action");

    // Side changes back to back, with rows of one bucket
    for (int i = 0; i < 4; i++) begin
      push_row(REQUEST_RIGHT, right_key[i]);
      push_row(REQUEST_LEFT, right_key[(i + 1) % 4]);
      push_row(REQUEST_LEFT, make_hash(i, 5, random_quotient()));
      push_row(REQUEST_RIGHT, make_hash(i, 5, random_quotient()));
    end
    push_command(CODE_READ_COUNTERS);
    drain("side changes");
  endtask

  // Build, then a flood of left rows into one to three banks, with result
  // credits held in stretches. Rows of a few banks share the two compare
  // pipelines, so each bank's distinct-read queue waits its turn.
  task automatic test_flood(int round_count);
    int          order [BANKS];
    int          banks [3];
    int          width;
    logic [60:0] right_keys [$];
    logic [60:0] left_keys  [$];
    logic [60:0] key;
    int          pick;
    int          swap;
    int          buckets;

    drain("reset sweep");
    for (int b = 0; b < BANKS; b++) begin
      order[b] = b;
    end
    for (int b = BANKS - 1; b > 0; b--) begin
      pick        = rng.below(b + 1);
      swap        = order[b];
      order[b]    = order[pick];
      order[pick] = swap;
    end

    for (int round = 0; round < round_count; round++) begin
      width = 1 + round % 3;
      for (int n = 0; n < BANKS; n++) begin
        for (int i = 0; i < 3; i++) begin
          banks[i] = order[(n + i) % BANKS];
        end
        right_keys.delete();
        left_keys.delete();
        buckets = 4 + rng.below(12);

        // Build, with a few full buckets
        for (int i = 0; i < 3 * buckets / 2; i++) begin
          key = random_key(random_bank(banks, width), buckets);
          right_keys.push_back(key);
          push_row(REQUEST_RIGHT, key);
        end

        // Probe: Bloom misses, matches, Bloom twins of right keys and
        // repeated left keys
        credit_mode    = 2;
        credit_percent = round % 2 == 1 ? 20 + rng.below(60) : 100;
        gap_percent    = round % 4 == 2 ? 10 + rng.below(40) : 0;
        for (int i = 0; i < 72; i++) begin
          pick = rng.below(100);
          if (pick < 45 || right_keys.size() == 0) begin
            key = random_key(random_bank(banks, width), buckets);
          end else if (pick < 65) begin
            key = right_keys[rng.below(right_keys.size())];
          end else if (pick < 80) begin
            key = random_key(random_bank(banks, width), buckets);
            key[25:0] = right_keys[rng.below(right_keys.size())][25:0];
          end else if (left_keys.size() != 0) begin
            key = left_keys[rng.below(left_keys.size())];
          end else begin
            key = random_key(random_bank(banks, width), buckets);
          end
          left_keys.push_back(key);
          push_row(REQUEST_LEFT, key);
        end
        push_command(CODE_READ_COUNTERS);
        wait_queue();
        release_credits();
        drain($sformatf("flood of bank %0d, round %0d", banks[0], round));
        push_command(CODE_CLEAR);
      end
    end
    drain("flood end");
  endtask

  // A right row takes the Bloom word for two cycles, so a partition builds
  // at half a row per cycle
  task automatic measure_build(string step, logic [60:0] keys [$], int rows);
    real rate;
    int  first;
    int  last;
    for (int i = 0; i < rows; i++) begin
      push_row(REQUEST_RIGHT, keys[i % keys.size()]);
    end
    send_cycles.delete();
    measure = 1'b1;
    wait_queue();
    measure = 1'b0;
    drain(step);

    // The first sends spend the credits already held
    first = 2 * REQUEST_LIMIT;
    last  = send_cycles.size() - 1;
    rate  = real'(last - first) / real'(send_cycles[last] - send_cycles[first]);
    $display("%s: %0.3f rows per cycle", step, rate);
    if (rate < 0.45) begin
      fail($sformatf("%s: %0.3f rows per cycle, below half a row per cycle", step, rate));
    end
  endtask

  task automatic test_rate();
    logic [60:0] keys [$];

    drain("reset sweep");

    // Duplicates of two keys in one bucket, one macro access per row
    for (int b = 0; b < BANKS; b++) begin
      keys.delete();
      keys.push_back(make_hash(b, 11, random_quotient()));
      keys.push_back(make_hash(b, 11, random_quotient()));
      push_row(REQUEST_RIGHT, keys[0]);
      push_row(REQUEST_RIGHT, keys[1]);
      drain("build seed");
      measure_build($sformatf("build_bank%0d", b), keys, 64);
    end

    // New keys over every bank
    keys.delete();
    for (int i = 0; i < 96; i++) begin
      keys.push_back(make_hash(i % BANKS, 64 + i / BANKS, random_quotient()));
    end
    measure_build("build_spread", keys, 96);

    push_command(CODE_READ_COUNTERS);
    drain("rate end");
  endtask

  // Random mix over a few banks and buckets, with commands, gaps, side
  // changes and held result credits
  task automatic random_traffic(int requests);
    logic [60:0] keys [$];
    logic [60:0] key;
    int          banks;
    int          bank;
    int          buckets;
    int          pick;
    logic [1:0]  side;

    banks   = 1 + rng.below(BANKS);
    buckets = 1 + rng.below(8);
    side    = REQUEST_RIGHT;
    for (int i = 0; i < requests; i++) begin
      if (rng.chance(8)) begin
        side = side == REQUEST_RIGHT ? REQUEST_LEFT : REQUEST_RIGHT;
      end
      pick = rng.below(1000);
      if (pick < 6) begin
        push_command(CODE_CLEAR);
      end else if (pick < 20) begin
        push_command(CODE_READ_COUNTERS);
      end else if (pick < 24) begin
        push_command(8'(rng.below(256)) | 8'h04);
      end else if (pick < 26) begin
        push_request(REQUEST_UNUSED, '0, '0);
      end else begin
        if (keys.size() != 0 && rng.chance(35)) begin
          key = keys[rng.below(keys.size())];
          if (rng.chance(30)) begin
            key[50:26] = 25'(rng.next());
          end
        end else begin
          bank = rng.below(banks);
          key  = random_key(bank, buckets);
        end
        keys.push_back(key);
        push_row(side, key);
      end
    end
  endtask

  task automatic test_random();
    drain("reset sweep");
    for (int phase = 0; phase < 6; phase++) begin
      gap_percent    = rng.chance(50) ? 0 : rng.below(70);
      credit_mode    = rng.below(3);
      credit_percent = 10 + rng.below(80);
      random_traffic(150);
      if (credit_mode == 1) begin
        tick(50 + rng.below(300));
        release_credits();
      end
      wait_queue();
      release_credits();
      if (rng.chance(50)) begin
        drain($sformatf("random phase %0d", phase));
      end
    end
    push_command(CODE_READ_COUNTERS);
    drain("random end");
  endtask

  // Reset in mid-traffic: nothing of the lost rows comes back, and the
  // partition sweeps before it returns its credits
  task automatic test_reset();
    drain("reset sweep");
    for (int episode = 0; episode < 3; episode++) begin
      credit_mode    = 2;
      credit_percent = 50;
      random_traffic(120);
      tick(20 + rng.below(150));
      apply_reset(8 + rng.below(9));
      credit_mode = 0;
      drain($sformatf("reset %0d sweep", episode));
      random_traffic(60);
      push_command(CODE_READ_COUNTERS);
      drain($sformatf("after reset %0d", episode));
    end
  endtask

  // Type 3 requests with the codes of CLEAR, READ_COUNTERS and others, alone
  // and back to back, between a right row and a left row and their repeats.
  // Each must retire with no action once the rows before it are done
  // (Izoard-AJF Interface, section 2 Partition ports).
  task automatic test_type3();
    logic [7:0]  codes [5][$];
    logic [60:0] right_key;
    logic [60:0] left_key;
    int          first;
    longint      sent;

    codes[0] = {8'h00};
    codes[1] = {CODE_CLEAR};
    codes[2] = {CODE_READ_COUNTERS};
    codes[3] = {8'h5a};
    codes[4] = {8'h00, CODE_CLEAR, CODE_READ_COUNTERS, 8'h5a};

    drain("reset sweep");
    for (int round = 0; round < 5; round++) begin
      right_key = make_hash(round, 20 + round, random_quotient());
      left_key  = make_hash(BANKS - 1 - round, 40 + round, random_quotient());
      first     = requests_sent + 2;
      push_row(REQUEST_RIGHT, right_key);
      push_row(REQUEST_LEFT, left_key);
      for (int i = 0; i < codes[round].size(); i++) begin
        push_request(REQUEST_UNUSED, '0, {24'd0, codes[round][i]});
      end
      push_row(REQUEST_RIGHT, right_key);
      push_row(REQUEST_LEFT, left_key);

      // Credits come back in order, so a sweep would hold them 256 cycles
      for (int i = 0; i < codes[round].size(); i++) begin
        while (requests_sent <= first + i) begin
          tick(1);
        end
        sent = cycle;
        while (credits_received - REQUEST_LIMIT <= first + i && cycle - sent <= 2 * SWEEP_CYCLES) begin
          tick(1);
        end
        $display("type 3 code %02h: credit %0d cycles after the request", codes[round][i], cycle - sent);
        if (cycle - sent > NO_ACTION_LIMIT) begin
          fail($sformatf("type 3 code %02h: credit %0d cycles after the request, beyond %0d",
                         codes[round][i], cycle - sent, NO_ACTION_LIMIT));
        end
      end
      drain($sformatf("type 3 round %0d", round));
    end

    push_command(CODE_READ_COUNTERS);
    drain("type 3 counters");
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "idle";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 6;
    end
    rng   = new(64'(seed) * 64'h0000_0001_0000_01b3 + 64'd7);
    model = new();

    apply_reset(12);
    case (test_name)
      "idle":   test_idle();
      "flood":  test_flood(rounds);
      "rate":   test_rate();
      "random": test_random();
      "reset":  test_reset();
      "type3":  test_type3();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    model.report_missing();
    finish_run("");
  end

endmodule
