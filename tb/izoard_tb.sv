// ===========================================================================
// izoard_tb.sv  Self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module izoard_tb;

  import izoard_pkg::*;
  import izoard_tb_pkg::*;

  // =========================================================================
  // Ports
  // =========================================================================

  logic           clk_core      = 1'b0;
  logic           scan_clk      = 1'b0;
  logic           rst_n         = 1'b0;
  logic           scan_mode     = 1'b0;
  logic           scan_en       = 1'b0;
  logic [99:0]    scan_in       = '0;
  wire  [99:0]    scan_out;

  logic           in_valid      = 1'b0;
  wire            in_ready;
  logic [1:0]     in_type       = '0;
  logic [3:0]     in_lane_valid = '0;
  logic [255:0]   in_key        = '0;
  logic [127:0]   in_row_id     = '0;

  wire  [3:0]     out_valid;
  logic           out_ready     = 1'b1;
  wire  [127:0]   out_row_id;

  wire            spill_valid;
  logic           spill_ready   = 1'b1;
  wire  [1:0]     spill_type;
  wire  [63:0]    spill_key;
  wire  [31:0]    spill_row_id;

  izoard dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_type       (in_type),
    .in_lane_valid (in_lane_valid),
    .in_key        (in_key),
    .in_row_id     (in_row_id),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_row_id    (out_row_id),
    .spill_valid   (spill_valid),
    .spill_ready   (spill_ready),
    .spill_type    (spill_type),
    .spill_key     (spill_key),
    .spill_row_id  (spill_row_id)
  );

  // =========================================================================
  // Run settings
  // =========================================================================

  localparam int SWEEP_CYCLES    = 256;
  localparam int RESET_CYCLES    = 4;
  localparam int LATENCY_LIMIT   = 18;
  localparam int STALL_LIMIT     = 4000;
  localparam int ERROR_LIMIT     = 20;

  real          period_ns    = 1.0;
  string        test_name    = "directed";
  int unsigned  seed         = 1;
  longint       cycle_limit  = 200000;

  izoard_random rng;
  izoard_model  model;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // =========================================================================
  // Driver state
  // =========================================================================

  beat_t        beat_queue [$];
  bit           presenting   = 1'b0;
  int           gap_percent  = 0;
  logic [31:0]  row_base     = 32'h0;
  int unsigned  row_count    = 0;

  // Ready patterns: 0 always high, 1 random per cycle, 2 long stretches, 3 low,
  // 4 long stretches shared by both ready inputs
  int           ready_mode        = 0;
  int           ready_percent     = 100;
  int           stretch_low_max   = 0;
  int           stretch_high_max  = 0;
  int           out_stretch       = 0;
  int           spill_stretch     = 0;
  bit           out_stretch_low   = 1'b0;
  bit           spill_stretch_low = 1'b0;
  bit           out_ready_next    = 1'b1;
  bit           spill_ready_next  = 1'b1;

  // =========================================================================
  // Monitor state
  // =========================================================================

  longint       cycle             = 0;
  bit           rst_previous      = 1'b1;
  bit           reset_active      = 1'b0;
  bit           reset_initial     = 1'b1;
  bit           reset_rise_seen   = 1'b0;
  int           since_fall        = 0;
  longint       rise_cycle        = 0;
  int           reset_episodes    = 0;
  int           reset_first_hits  = 0;
  bit           reset_await_first = 1'b0;

  longint       clear_cycle       = -1;
  bit           clear_await_ready = 1'b0;
  int           clears_seen       = 0;

  bit           out_held          = 1'b0;
  logic [3:0]   out_valid_held    = '0;
  logic [127:0] out_row_id_held   = '0;
  bit           spill_held        = 1'b0;
  logic [97:0]  spill_data_held   = '0;
  logic [31:0]  spill_row_held    = '0;

  bit           checks_off        = 1'b0;
  longint       last_progress     = 0;
  int           both_lanes_cycles = 0;
  int           held_cycles       = 0;

  // Measurement windows
  bit           measure_rows      = 1'b0;
  longint       first_row_cycle   = -1;
  longint       last_row_cycle    = -1;
  real          first_row_ns      = 0.0;
  real          last_row_ns       = 0.0;
  int           measured_rows     = 0;
  bit           measure_latency   = 1'b0;
  longint       latency_max       = 0;
  int           latency_rows      = 0;
  bit           measure_spills    = 1'b0;
  int           measured_spills   = 0;
  longint       last_spill_cycle  = -1;
  bit           measure_build     = 1'b0;
  longint       build_start_cycle = -1;
  longint       build_end_cycle   = -1;
  logic [31:0]  build_marker      = '0;

  // =========================================================================
  // Checks and verdict
  // =========================================================================

  function automatic void fail(string text);
    model.error(text);
  endfunction

  task automatic finish_run(string reason);
    if (model.errors == 0 && reason == "") begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors (test %s, seed %0d, cycle %0d)",
               reason == "" ? "scoreboard" : reason, model.errors, test_name, seed, cycle);
    end
    $finish;
  endtask

  function automatic logic [127:0] lane_mask(logic [3:0] valid);
    logic [127:0] mask;
    for (int lane = 0; lane < 4; lane++) begin
      mask[32*lane +: 32] = {32{valid[lane]}};
    end
    return mask;
  endfunction

  // =========================================================================
  // Monitor, sampled at the rising edge
  // =========================================================================

  always @(posedge clk_core) begin
    bit          tolerate;
    bit          quiet;
    bit          ingress;
    int          lanes;
    beat_t       beat;

    cycle++;
    model.now = cycle;

    // Reset episodes: an edge at which rst_n is low after being high opens one
    if (!rst_n && rst_previous) begin
      reset_active    = 1'b1;
      reset_rise_seen = 1'b0;
      since_fall      = 0;
      reset_episodes++;
    end
    if (rst_n && !rst_previous) begin
      reset_rise_seen = 1'b1;
      rise_cycle      = cycle;
    end
    rst_previous = rst_n;
    if (reset_active && since_fall < 1000) begin
      since_fall++;
    end

    // Rows in flight are lost: a fresh scoreboard from the fourth edge on
    if (reset_active && since_fall == 4) begin
      model.reset();
      clear_await_ready = 1'b0;
      clear_cycle       = -1;
      out_held          = 1'b0;
      spill_held        = 1'b0;
    end

    // The episode ends when in_ready rises after the reset and its sweep
    if (reset_active && since_fall >= 4 && reset_rise_seen && in_ready === 1'b1) begin
      if (cycle - rise_cycle < SWEEP_CYCLES) begin
        fail($sformatf("in_ready rose %0d cycles after reset, before a %0d-cycle sweep", cycle - rise_cycle, SWEEP_CYCLES));
      end
      reset_active      = 1'b0;
      reset_initial     = 1'b0;
      reset_await_first = 1'b1;
      last_progress     = cycle;
    end

    tolerate = (reset_active && since_fall <= 3) || checks_off;
    quiet    = reset_active && since_fall >= 4;

    // Quiet ports through reset and sweep
    if (quiet) begin
      if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready is %b during reset or its sweep", in_ready));
      end
      if (out_valid !== 4'b0000 || spill_valid !== 1'b0) begin
        fail($sformatf("out_valid %b spill_valid %b during reset or its sweep", out_valid, spill_valid));
      end
    end else if (!tolerate) begin
      if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(spill_valid)) begin
        fail($sformatf("unknown handshake: in_ready %b out_valid %b spill_valid %b", in_ready, out_valid, spill_valid));
      end
    end

    // CLEAR sweep: in_ready low from the CLEAR beat until the sweep can have ended
    if (clear_cycle >= 0 && cycle > clear_cycle && cycle <= clear_cycle + SWEEP_CYCLES && in_ready !== 1'b0 && !reset_active) begin
      fail($sformatf("in_ready high %0d cycles after CLEAR, during the sweep", cycle - clear_cycle));
    end

    // First cycle of in_ready after CLEAR: later egress is surely counted
    if (clear_await_ready && cycle > clear_cycle && in_ready === 1'b1) begin
      clear_await_ready      = 1'b0;
      model.emitted_at_ready = model.emitted_total;
      model.spilled_at_ready = model.spilled_total;
    end

    // Ingress
    ingress = in_valid && in_ready === 1'b1;
    if (ingress) begin
      beat = '{kind: in_type, lanes: in_lane_valid, key: in_key, row_id: in_row_id};
      if (quiet) begin
        fail("beat accepted during reset");
      end else if (!tolerate) begin
        if (reset_await_first) begin
          reset_first_hits++;
        end
        model.accept(beat, cycle);
        if (measure_build && build_start_cycle < 0) begin
          build_start_cycle = cycle;
        end
        if (beat.kind == BEAT_CONFIG && beat.key[7:0] == CMD_CLEAR) begin
          clear_cycle       = cycle;
          clear_await_ready = 1'b1;
          clears_seen++;
        end
        if (measure_rows && beat.kind == BEAT_LEFT) begin
          if (first_row_cycle < 0) begin
            first_row_cycle = cycle;
            first_row_ns    = $realtime;
          end
          last_row_cycle = cycle;
          last_row_ns    = $realtime;
          measured_rows += $countones(beat.lanes);
        end
        last_progress = cycle;
      end
      void'(beat_queue.pop_front());
      presenting = 1'b0;
    end
    reset_await_first = 1'b0;

    if (!(reset_initial && tolerate) && !checks_off) begin

      // Row-ID egress
      if (!quiet && !$isunknown(out_valid) && out_valid != 4'b0000) begin
        if (!(out_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
          fail($sformatf("out_valid %b is not packed from lane 0", out_valid));
        end
        if (out_held && (out_valid != out_valid_held || ((out_row_id ^ out_row_id_held) & lane_mask(out_valid_held)) != 0)) begin
          fail($sformatf("egress beat changed while held: %b %h, then %b %h", out_valid_held, out_row_id_held, out_valid, out_row_id));
        end
        if (out_ready) begin
          lanes = 0;
          for (int lane = 0; lane < 4; lane++) begin
            if (out_valid[lane]) begin
              if ($isunknown(out_row_id[32*lane +: 32])) begin
                fail($sformatf("unknown row ID on lane %0d", lane));
              end else begin
                model.check_emit(out_row_id[32*lane +: 32]);
                if (measure_build && out_row_id[32*lane +: 32] == build_marker) begin
                  build_end_cycle = cycle;
                end
                if (measure_latency && model.accept_cycle_of.exists(out_row_id[32*lane +: 32])) begin
                  latency_rows++;
                  if (cycle - model.accept_cycle_of[out_row_id[32*lane +: 32]] > latency_max) begin
                    latency_max = cycle - model.accept_cycle_of[out_row_id[32*lane +: 32]];
                  end
                end
              end
              lanes++;
            end
          end
          model.emitted_total += lanes;
          out_held      = 1'b0;
          last_progress = cycle;
        end else begin
          out_held        = 1'b1;
          out_valid_held  = out_valid;
          out_row_id_held = out_row_id;
        end
      end else if (out_held && !reset_active) begin
        fail("egress beat withdrawn before its transfer");
        out_held = 1'b0;
      end

      // Spill and response lane
      if (!quiet && spill_valid === 1'b1) begin
        if (spill_held && !reset_active && ({spill_type, spill_key, spill_row_id} != spill_data_held)) begin
          fail("spill beat changed while held");
        end
        if (spill_ready) begin
          if ($isunknown({spill_type, spill_key, spill_row_id})) begin
            fail($sformatf("unknown spill beat: type %b key %h row ID %h", spill_type, spill_key, spill_row_id));
          end else if (spill_type == RES_RIGHT_SPILL || spill_type == RES_LEFT_SPILL) begin
            model.check_spill(spill_type, spill_key, spill_row_id);
            model.spilled_total++;
            if (measure_spills) begin
              measured_spills++;
              last_spill_cycle = cycle;
            end
          end else if (spill_type == RES_RESPONSE) begin
            model.check_response(spill_key, spill_row_id, model.emitted_total, model.spilled_total);
          end else begin
            fail($sformatf("spill beat of type 0: key %h row ID %h", spill_key, spill_row_id));
          end
          if (out_ready && out_valid != 4'b0000) begin
            both_lanes_cycles++;
          end
          spill_held    = 1'b0;
          last_progress = cycle;
        end else begin
          spill_held      = 1'b1;
          spill_data_held = {spill_type, spill_key, spill_row_id};
        end
      end else if (spill_held && !reset_active) begin
        fail("spill beat withdrawn before its transfer");
        spill_held = 1'b0;
      end
    end

    if (reset_active && since_fall == 4) begin
      model.emitted_at_ready = 0;
      model.spilled_at_ready = 0;
    end

    if (!out_ready && !spill_ready) begin
      held_cycles++;
    end

    // Watchdogs
    if (!model.idle() && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles with results outstanding", STALL_LIMIT));
      finish_run("watchdog");
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      finish_run("watchdog");
    end
    if (model.errors >= ERROR_LIMIT) begin
      finish_run("too many errors");
    end
  end

  // =========================================================================
  // Driver, at the falling edge
  // =========================================================================

  function automatic bit ready_next(inout int stretch, inout bit stretch_low);
    case (ready_mode)
      1: return rng.chance(ready_percent);
      3: return 1'b0;
      2, 4: begin
        if (stretch == 0) begin
          stretch_low = !stretch_low;
          stretch     = 1 + rng.below(stretch_low ? stretch_low_max : stretch_high_max);
        end
        stretch--;
        return !stretch_low;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk_core) begin
    if (!presenting) begin
      if (beat_queue.size() != 0 && !(gap_percent != 0 && rng.chance(gap_percent))) begin
        in_valid      <= 1'b1;
        in_type       <= beat_queue[0].kind;
        in_lane_valid <= beat_queue[0].lanes;
        in_key        <= beat_queue[0].key;
        in_row_id     <= beat_queue[0].row_id;
        presenting    = 1'b1;
      end else begin
        in_valid <= 1'b0;
      end
    end
    out_ready_next   = ready_next(out_stretch, out_stretch_low);
    spill_ready_next = ready_next(spill_stretch, spill_stretch_low);
    out_ready       <= out_ready_next;
    spill_ready     <= (ready_mode == 4) ? out_ready_next : spill_ready_next;
  end

  // =========================================================================
  // Stimulus helpers
  // =========================================================================

  // Unique row IDs with every bit in use, since an odd multiplier is a
  // bijection of 32-bit words
  function automatic logic [31:0] next_row_id();
    row_count++;
    return row_base ^ (32'(row_count) * 32'h9E37_79B1);
  endfunction

  function automatic logic [63:0] random_key();
    return rng.next();
  endfunction

  // A key of a chosen partition whose Bloom bits are not all set yet
  function automatic logic [63:0] bloom_miss_key(int partition, int bank, int bucket);
    logic [63:0] key;
    logic [50:0] quotient;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      quotient = 51'(rng.next());
      key      = make_key(partition, bank, bucket, quotient);
      if (!model.bloom_test(partition, reference_hash(key))) begin
        return key;
      end
    end
    fail("no Bloom miss key found");
    return key;
  endfunction

  // An absent key of a chosen bucket whose Bloom bits equal those of another key
  function automatic logic [63:0] bloom_hit_key(logic [63:0] other, int bank, int bucket);
    logic [63:0] h;
    logic [50:0] quotient;
    h        = reference_hash(other);
    quotient = {25'(rng.next()) | 25'h1, h[25:0]};
    return make_key(int'(h[63:61]), bank, bucket, quotient);
  endfunction

  // A key of a chosen partition that is emitted: a Bloom miss whose distinct
  // bucket has a free slot
  function automatic logic [63:0] emit_key(int partition);
    logic [63:0] key;
    logic [63:0] h;
    for (int attempt = 0; attempt < 100; attempt++) begin
      key = bloom_miss_key(partition, rng.below(BANKS), rng.below(BUCKETS));
      h   = reference_hash(key);
      if (!model.distinct_word[(partition * BANKS + int'(h[60:58])) * BUCKETS + int'(h[57:51])][103]) begin
        return key;
      end
    end
    fail("no key with a free distinct slot found");
    return key;
  endfunction

  function automatic beat_t reserved_beat(logic [3:0] lanes);
    beat_t beat;
    beat.kind   = BEAT_RESERVED;
    beat.lanes  = lanes;
    beat.key    = {random_key(), random_key(), random_key(), random_key()};
    beat.row_id = {random_key(), random_key()};
    return beat;
  endfunction

  task automatic send(beat_t beat);
    if ($isunknown(beat)) begin
      fail("stimulus holds unknown bits");
    end
    beat_queue.push_back(beat);
  endtask

  // A beat of rows; returns the row IDs it carries
  task automatic send_rows(logic [1:0] kind, logic [3:0] lanes, logic [63:0] keys [4], output logic [31:0] ids [4]);
    beat_t beat;
    beat.kind  = kind;
    beat.lanes = lanes;
    for (int lane = 0; lane < 4; lane++) begin
      ids[lane]                 = next_row_id();
      beat.key[64*lane +: 64]   = lanes[lane] ? keys[lane] : random_key();
      beat.row_id[32*lane +: 32] = ids[lane];
    end
    send(beat);
  endtask

  // Rows from a list, four to a beat
  task automatic send_list(logic [1:0] kind, logic [63:0] keys [$]);
    logic [63:0] lane_keys [4];
    logic [31:0] ids [4];
    logic [3:0]  lanes;
    for (int first = 0; first < keys.size(); first += 4) begin
      lanes = '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_keys[lane] = '0;
        if (first + lane < keys.size()) begin
          lane_keys[lane] = keys[first + lane];
          lanes[lane]     = 1'b1;
        end
      end
      send_rows(kind, lanes, lane_keys, ids);
    end
  endtask

  task automatic send_one(logic [1:0] kind, logic [63:0] key, output logic [31:0] id);
    logic [63:0] keys [4];
    logic [31:0] ids [4];
    keys = '{key, 64'h0, 64'h0, 64'h0};
    send_rows(kind, 4'b0001, keys, ids);
    id = ids[0];
  endtask

  task automatic command(logic [7:0] code, logic [3:0] lanes = 4'b0000);
    beat_t beat;
    beat.kind   = BEAT_CONFIG;
    beat.lanes  = lanes;
    beat.key    = {random_key(), random_key(), random_key(), random_key()};
    beat.key[7:0] = code;
    beat.row_id = {random_key(), random_key()};
    send(beat);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_sent(int timeout = 100000);
    longint start;
    start = cycle;
    while (beat_queue.size() != 0) begin
      @(negedge clk_core);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d beats still unsent after %0d cycles", beat_queue.size(), timeout));
        finish_run("watchdog");
      end
    end
  endtask

  // Every beat sent and every expected result seen, then a window with nothing more
  task automatic wait_quiet(int extra = 40, int timeout = 100000);
    longint start;
    wait_sent(timeout);
    start = cycle;
    while (!model.idle() || reset_active) begin
      @(negedge clk_core);
      if (cycle - start > timeout) begin
        fail($sformatf("results outstanding after %0d cycles: %0d emits, %0d spills, %0d responses",
                       timeout, model.emits_outstanding, model.spills_outstanding, model.responses_outstanding));
        finish_run("watchdog");
      end
    end
    cycles(extra);
  endtask

  task automatic wait_ready(int timeout = 5000);
    longint start;
    start = cycle;
    while (reset_active) begin
      @(negedge clk_core);
      if (cycle - start > timeout) begin
        fail($sformatf("in_ready did not rise within %0d cycles of reset", timeout));
        finish_run("watchdog");
      end
    end
  endtask

  // Reset at its minimum length, applied and released at falling edges
  task automatic apply_reset(int length = RESET_CYCLES);
    @(negedge clk_core);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic expect_outcome(logic [31:0] id, int outcome, string what);
    if (!model.outcome_of.exists(id)) begin
      fail($sformatf("%s: row %08h was never processed", what, id));
    end else if (model.outcome_of[id] != outcome) begin
      fail($sformatf("%s: reference outcome %0d, test expects %0d", what, model.outcome_of[id], outcome));
    end
  endtask

  task automatic back_pressure(int mode, int percent = 100, int low_max = 0, int high_max = 0);
    ready_mode       = mode;
    ready_percent    = percent;
    stretch_low_max  = low_max;
    stretch_high_max = high_max;
    out_stretch      = 0;
    spill_stretch    = 0;
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // -------------------------------------------------------------------------
  // Directed run
  // -------------------------------------------------------------------------

  task automatic run_directed();
    logic [63:0] keys [4];
    logic [31:0] ids  [4];
    logic [31:0] right_a [4];
    logic [31:0] right_b [4];
    logic [31:0] probe_a [4];
    logic [31:0] probe_b [4];
    logic [31:0] probe_c [4];
    logic [31:0] same [4];
    logic [31:0] single [4];
    logic [63:0] a, b, c, x, y, w [4];
    logic [63:0] fill [$];
    beat_t       beat;

    // Counters read right after reset
    command(CMD_READ_COUNTERS);
    wait_quiet();

    a = make_key(3, 2, 5, 51'h1_2345_6789_ABCD);
    b = make_key(3, 2, 5, 51'h0_0000_0000_0001);
    c = make_key(6, 7, 127, 51'h7_FFFF_FFFF_FFFF);
    x = make_key(3, 2, 5, 51'h2_0000_1111_2222);
    y = make_key(0, 0, 0, 51'h0_0000_0000_0000);

    // Build: lane order and consecutive duplicates
    keys = '{a, b, a, c};
    send_rows(BEAT_RIGHT, 4'b1111, keys, right_a);
    keys = '{c, 64'h0, a, 64'h0};
    send_rows(BEAT_RIGHT, 4'b0101, keys, right_b);
    send_rows(BEAT_RIGHT, 4'b0000, keys, ids);
    send(reserved_beat(4'b1111));
    command(8'h00, 4'b1111);
    command(8'h55);
    for (int i = 0; i < 64; i++) begin
      fill.push_back(random_key());
    end
    send_list(BEAT_RIGHT, fill);
    wait_quiet();
    expect_outcome(right_a[0], RIGHT_STORED, "right a");
    expect_outcome(right_a[1], RIGHT_STORED, "right b");
    expect_outcome(right_a[2], RIGHT_DUPLICATE, "right a again in lane 2");
    expect_outcome(right_b[0], RIGHT_DUPLICATE, "right c in the next beat");
    expect_outcome(right_b[2], RIGHT_DUPLICATE, "right a in the next beat");

    // Probe: match, emit, lane order, consecutive beats
    keys = '{a, x, y, x};
    send_rows(BEAT_LEFT, 4'b1111, keys, probe_a);
    keys = '{y, x, 64'h0, fill[5]};
    send_rows(BEAT_LEFT, 4'b1011, keys, probe_b);
    beat = '{kind: BEAT_RESERVED, lanes: 4'b0000, key: '0, row_id: '0};
    send(beat);
    keys    = '{fill[9], y, c, 64'h0};
    keys[3] = random_key();
    send_rows(BEAT_LEFT, 4'b1110, keys, probe_c);

    // Same distinct bucket in back-to-back beats, one row each
    for (int i = 0; i < 4; i++) begin
      w[i] = make_key(5, 4, 77, 51'(i * 51'h11_1111_1111 + 3));
      send_one(BEAT_LEFT, w[i], same[i]);
    end
    send_one(BEAT_LEFT, w[0], single[0]);
    send_one(BEAT_LEFT, w[3], single[1]);
    command(8'hFF);
    command(CMD_READ_COUNTERS);
    wait_quiet();

    expect_outcome(probe_a[0], LEFT_MATCHED, "left a");
    expect_outcome(probe_a[1], LEFT_EMITTED, "left x, lane 1");
    expect_outcome(probe_a[2], LEFT_EMITTED, "left y");
    expect_outcome(probe_a[3], LEFT_DUPLICATE, "left x again, lane 3");
    expect_outcome(probe_b[0], LEFT_DUPLICATE, "left y in the next beat");
    expect_outcome(probe_b[1], LEFT_DUPLICATE, "left x in the next beat");
    expect_outcome(probe_b[3], LEFT_MATCHED, "left present key");
    expect_outcome(probe_c[3], LEFT_EMITTED, "left random key");
    expect_outcome(same[0], LEFT_EMITTED, "same bucket, first");
    expect_outcome(same[1], LEFT_EMITTED, "same bucket, second");
    expect_outcome(same[2], LEFT_FULL_SPILL, "same bucket, third");
    expect_outcome(same[3], LEFT_FULL_SPILL, "same bucket, fourth");
    expect_outcome(single[0], LEFT_DUPLICATE, "same bucket, first again");
    expect_outcome(single[1], LEFT_FULL_SPILL, "same bucket, fourth again");

    crossbar_sweep();
  endtask

  // -------------------------------------------------------------------------
  // Spills
  // -------------------------------------------------------------------------

  task automatic run_spills();
    logic [63:0] right [8][4];
    logic [63:0] keys [4];
    logic [31:0] build [8][4];
    logic [31:0] probe [8][4];
    logic [31:0] extra [3][4];
    logic [31:0] ids [4];
    logic [63:0] distinct [4];
    logic [63:0] spread [$];
    int          bank;
    int          bucket;

    // Four right keys to one bucket in every partition: two stored, two spilled
    for (int p = 0; p < PARTITIONS; p++) begin
      bank   = (p * 3) % BANKS;
      bucket = (p * 37 + 11) % BUCKETS;
      for (int i = 0; i < 4; i++) begin
        right[p][i] = make_key(p, bank, bucket, 51'(rng.next()));
      end
      keys = right[p];
      send_rows(BEAT_RIGHT, 4'b1111, keys, build[p]);
    end
    for (int i = 0; i < 400; i++) begin
      spread.push_back(random_key());
    end
    send_list(BEAT_RIGHT, spread);

    // A spilled key again, and a third key in a full bucket of another lane order
    keys    = '{right[2][3], right[2][0], right[4][2], 64'h0};
    keys[3] = make_key(4, (4 * 3) % BANKS, (4 * 37 + 11) % BUCKETS, 51'h5A5A);
    send_rows(BEAT_RIGHT, 4'b1111, keys, ids);
    wait_quiet();
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_outcome(build[p][0], RIGHT_STORED, "first key of a bucket");
      expect_outcome(build[p][1], RIGHT_STORED, "second key of a bucket");
      expect_outcome(build[p][2], RIGHT_SPILLED, "third key of a bucket");
      expect_outcome(build[p][3], RIGHT_SPILLED, "fourth key of a bucket");
    end
    expect_outcome(ids[0], RIGHT_SPILLED, "spilled key again");
    expect_outcome(ids[1], RIGHT_DUPLICATE, "stored key again");

    // Probe each flagged bucket: stored, spilled, absent with Bloom hit, absent with Bloom miss
    for (int p = 0; p < PARTITIONS; p++) begin
      bank   = (p * 3) % BANKS;
      bucket = (p * 37 + 11) % BUCKETS;
      keys[0] = right[p][0];
      keys[1] = right[p][2];
      keys[2] = bloom_hit_key(right[p][1], bank, bucket);
      keys[3] = bloom_miss_key(p, bank, bucket);
      send_rows(BEAT_LEFT, 4'b1111, keys, probe[p]);
    end

    // Distinct bucket full, in an unflagged bucket
    for (int i = 0; i < 4; i++) begin
      distinct[i] = bloom_miss_key(1, 6, 100);
    end
    keys = '{distinct[0], distinct[1], distinct[2], distinct[3]};
    send_rows(BEAT_LEFT, 4'b1111, keys, extra[0]);
    keys = '{distinct[2], distinct[1], distinct[0], right[7][3]};
    send_rows(BEAT_LEFT, 4'b1111, keys, extra[1]);

    // Absent keys with Bloom hits in unflagged buckets go on to the distinct set
    keys[0] = bloom_hit_key(right[0][0], 1, 1);
    keys[1] = bloom_hit_key(spread[0], 2, 2);
    keys[2] = bloom_hit_key(spread[1], 3, 3);
    keys[3] = spread[2];
    send_rows(BEAT_LEFT, 4'b1111, keys, extra[2]);
    command(CMD_READ_COUNTERS);
    wait_quiet();

    for (int p = 0; p < PARTITIONS; p++) begin
      expect_outcome(probe[p][0], LEFT_MATCHED, "stored key probed");
      expect_outcome(probe[p][1], LEFT_FLAG_SPILL, "spilled key probed");
      expect_outcome(probe[p][2], LEFT_FLAG_SPILL, "absent key, Bloom hit, flagged bucket");
      expect_outcome(probe[p][3], LEFT_EMITTED, "absent key, Bloom miss, flagged bucket");
    end
    expect_outcome(extra[0][0], LEFT_EMITTED, "distinct bucket, first");
    expect_outcome(extra[0][1], LEFT_EMITTED, "distinct bucket, second");
    expect_outcome(extra[0][2], LEFT_FULL_SPILL, "distinct bucket, third");
    expect_outcome(extra[0][3], LEFT_FULL_SPILL, "distinct bucket, fourth");
    expect_outcome(extra[1][0], LEFT_FULL_SPILL, "distinct bucket, third again");
    expect_outcome(extra[1][1], LEFT_DUPLICATE, "distinct bucket, second again");
    expect_outcome(extra[1][2], LEFT_DUPLICATE, "distinct bucket, first again");
    expect_outcome(extra[1][3], LEFT_FLAG_SPILL, "spilled key, other partition");
    expect_outcome(extra[2][3], LEFT_MATCHED, "spread key probed");

    // Crowded buckets in every bank
    hot_fragment(16, 24);
  endtask

  // -------------------------------------------------------------------------
  // Mixed fragments
  // -------------------------------------------------------------------------


  // Keys crowded into a few buckets, so that both sides spill
  function automatic logic [63:0] crowded_key();
    return make_key(rng.below(PARTITIONS), rng.below(2), rng.below(6), 51'(rng.next()));
  endfunction

  // Right keys of the fragment so far, for present left rows
  logic [63:0] right_keys [$];

  task automatic build_and_probe(int right_rows, int left_rows, int crowd_percent,
                                 int present_percent, int repeat_percent);
    logic [63:0] right [$];
    logic [63:0] left [$];
    logic [63:0] key;
    for (int i = 0; i < right_rows; i++) begin
      key = rng.chance(crowd_percent) ? crowded_key() : random_key();
      right.push_back(key);
      right_keys.push_back(key);
    end
    for (int i = 0; i < left_rows; i++) begin
      if (right_keys.size() != 0 && rng.chance(present_percent)) begin
        key = right_keys[rng.below(right_keys.size())];
      end else if (left.size() != 0 && rng.chance(repeat_percent)) begin
        key = left[rng.below(left.size())];
      end else begin
        key = rng.chance(crowd_percent) ? crowded_key() : random_key();
      end
      left.push_back(key);
    end
    send_list(BEAT_RIGHT, right);
    send_list(BEAT_LEFT, left);
  endtask

  // -------------------------------------------------------------------------
  // Hot buckets
  // -------------------------------------------------------------------------

  // Rows waiting to be packed into beats, by partition, and the right keys of
  // the hot fragment, by partition and bank. Associative arrays stand in for
  // arrays of queues, as in the model.
  logic [63:0] hot_rows        [int];
  int          hot_first       [PARTITIONS];
  int          hot_last        [PARTITIONS];
  logic [63:0] hot_right       [int];
  int          hot_right_count [PARTITIONS * BANKS];

  function automatic int hot_index(int group, int n);
    return group * 65536 + n;
  endfunction

  function automatic void hot_push(int partition, logic [63:0] key);
    hot_rows[hot_index(partition, hot_last[partition])] = key;
    hot_last[partition]++;
  endfunction

  // Packs the waiting rows into beats, in order within each partition. A beat
  // takes all its lanes from the partition of the beat before with the given
  // chance, so that one partition gets bursts of rows at full rate.
  task automatic hot_send(logic [1:0] kind, int same_percent);
    logic [63:0] keys [4];
    logic [31:0] ids [4];
    logic [3:0]  lanes;
    int          open [$];
    int          p;
    int          previous;
    bit          same;
    previous = 0;
    forever begin
      open.delete();
      for (int q = 0; q < PARTITIONS; q++) begin
        if (hot_first[q] != hot_last[q]) begin
          open.push_back(q);
        end
      end
      if (open.size() == 0) begin
        break;
      end
      lanes = rng.chance(50) ? 4'b1111 : 4'(rng.next());
      same  = rng.chance(same_percent);
      p     = open[rng.below(open.size())];
      if (same && hot_first[previous] != hot_last[previous]) begin
        p = previous;
      end
      previous = p;
      for (int lane = 0; lane < 4; lane++) begin
        keys[lane] = '0;
        if (!same) begin
          p = open[rng.below(open.size())];
        end
        if (lanes[lane] && hot_first[p] != hot_last[p]) begin
          keys[lane] = hot_rows[hot_index(p, hot_first[p])];
          hot_rows.delete(hot_index(p, hot_first[p]));
          hot_first[p]++;
        end else begin
          lanes[lane] = 1'b0;
        end
      end
      send_rows(kind, lanes, keys, ids);
    end
  endtask

  // Right rows to one, two or three buckets of one bank in each partition,
  // three keys per bucket, so that rows of one bucket follow each other. With
  // one bucket the keys come twice in order, and each row after an insert
  // reads the word that is being inserted: the second key fills slot 1, the
  // third spills and sets the flag, and the repeats must find their keys.
  task automatic hot_build(int phase, int windows);
    int          bank;
    int          group;
    int          buckets;
    int          bucket [3];
    logic [63:0] pool [9];
    logic [63:0] key;
    for (int p = 0; p < PARTITIONS; p++) begin
      bank  = (p + phase) % BANKS;
      group = p * BANKS + bank;
      for (int w = 0; w < windows; w++) begin
        buckets = rng.chance(65) ? 1 : 2 + rng.below(2);
        for (int i = 0; i < buckets; i++) begin
          bucket[i] = rng.below(BUCKETS);
        end
        for (int i = 0; i < 3 * buckets; i++) begin
          pool[i] = make_key(p, bank, bucket[i % buckets], 51'(rng.next()));
        end
        for (int r = 0; r < ((buckets == 1) ? 6 : 4 * buckets + 4); r++) begin
          key = (buckets == 1) ? pool[r % 3] : pool[rng.below(3 * buckets)];
          hot_push(p, key);
          hot_right[hot_index(group, hot_right_count[group])] = key;
          hot_right_count[group]++;
        end
      end
    end
  endtask

  // Left rows to the same bank: every right key built there, and absent keys
  // with Bloom hits and misses crowded into one or two distinct buckets,
  // each sent several times. A run of new keys with Bloom misses follows,
  // to that bank and the next, which fills the distinct-read queues while
  // their inserts hold the banks and the two banks share the distinct slot.
  // Last come groups of three new keys in one distinct bucket, sent as
  // X Y X Y Z, in which each row reads the word that the row before inserts.
  task automatic hot_probe(int phase, int windows, int fresh);
    int          bank;
    int          group;
    int          count;
    int          buckets;
    int          bucket [2];
    int          pick;
    logic [63:0] pool [8];
    logic [63:0] rows [$];
    logic [63:0] key;
    logic [63:0] h;
    for (int p = 0; p < PARTITIONS; p++) begin
      bank  = (p + phase) % BANKS;
      group = p * BANKS + bank;
      count = hot_right_count[group];
      rows.delete();
      for (int n = 0; n < count; n++) begin
        rows.push_back(hot_right[hot_index(group, n)]);
      end
      for (int w = 0; w < windows; w++) begin
        buckets = 1 + rng.below(2);
        for (int i = 0; i < buckets; i++) begin
          h         = reference_hash(hot_right[hot_index(group, rng.below(count))]);
          bucket[i] = rng.chance(60) ? int'(h[57:51]) : rng.below(BUCKETS);
        end
        for (int i = 0; i < 4 * buckets; i++) begin
          if (i % 4 < 2) begin
            pool[i] = bloom_miss_key(p, bank, bucket[i % buckets]);
          end else begin
            pool[i] = bloom_hit_key(hot_right[hot_index(group, rng.below(count))], bank, bucket[i % buckets]);
          end
        end
        for (int r = 0; r < 6 * buckets; r++) begin
          rows.push_back(pool[rng.below(4 * buckets)]);
        end
      end

      // Shuffled, so that present and absent keys interleave
      for (int i = rows.size() - 1; i > 0; i--) begin
        pick       = rng.below(i + 1);
        key        = rows[i];
        rows[i]    = rows[pick];
        rows[pick] = key;
      end
      foreach (rows[i]) begin
        hot_push(p, rows[i]);
      end
      for (int r = 0; r < fresh; r++) begin
        hot_push(p, bloom_miss_key(p, (bank + rng.below(2)) % BANKS, rng.below(BUCKETS)));
      end
      for (int g = 0; g < fresh / 4; g++) begin
        bucket[0] = rng.below(BUCKETS);
        for (int i = 0; i < 3; i++) begin
          pool[i] = bloom_miss_key(p, bank, bucket[0]);
        end
        for (int r = 0; r < 5; r++) begin
          hot_push(p, pool[(r == 4) ? 2 : r % 2]);
        end
      end
    end
  endtask

  // Every bank of every partition in turn, with and without request gaps,
  // then counters. The outcome mix is checked, so that the traffic is seen
  // to reach full buckets, duplicates and both kinds of spill.
  task automatic hot_fragment(int windows, int fresh);
    int start_count [8];
    start_count = model.rows_of_outcome;
    for (int phase = 0; phase < BANKS; phase++) begin
      hot_build(phase, windows);
      gap_percent = (phase % 2 == 0) ? 0 : 35;
      hot_send(BEAT_RIGHT, (phase % 2 == 0) ? 70 : 20);
      wait_sent();
    end
    gap_percent = 0;
    command(CMD_READ_COUNTERS);
    wait_quiet();
    for (int phase = 0; phase < BANKS; phase++) begin
      hot_probe(phase, windows, fresh);
      gap_percent = (phase % 2 == 0) ? 0 : 25;
      hot_send(BEAT_LEFT, (phase % 2 == 0) ? 90 : 30);
      wait_sent();
    end
    gap_percent = 0;
    command(CMD_READ_COUNTERS);
    wait_quiet();
    for (int outcome = 0; outcome < 8; outcome++) begin
      if (model.rows_of_outcome[outcome] == start_count[outcome]) begin
        fail($sformatf("hot fragment gave no row of outcome %0d", outcome));
      end
    end
  endtask

  // Every lane at every rank and write position of every crossbar queue:
  // random lane sets, all sent to one partition, first built and then
  // probed with present and absent keys
  task automatic crossbar_sweep();
    logic [63:0] stored [int];
    int          count [PARTITIONS];
    logic [63:0] keys [4];
    logic [31:0] ids [4];
    logic [3:0]  lanes;
    int          matched_start;
    for (int p = 0; p < PARTITIONS; p++) begin
      count[p] = 0;
      for (int n = 0; n < 32; n++) begin
        lanes = 4'(rng.next());
        for (int lane = 0; lane < 4; lane++) begin
          keys[lane] = make_key(p, rng.below(BANKS), rng.below(BUCKETS), 51'(rng.next()));
          if (lanes[lane]) begin
            stored[hot_index(p, count[p])] = keys[lane];
            count[p]++;
          end
        end
        send_rows(BEAT_RIGHT, lanes, keys, ids);
      end
    end
    wait_quiet();
    matched_start = model.rows_of_outcome[LEFT_MATCHED];
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int n = 0; n < 48; n++) begin
        lanes = 4'(rng.next());
        for (int lane = 0; lane < 4; lane++) begin
          keys[lane] = rng.chance(50) ? stored[hot_index(p, rng.below(count[p]))]
                                      : make_key(p, rng.below(BANKS), rng.below(BUCKETS), 51'(rng.next()));
        end
        send_rows(BEAT_LEFT, lanes, keys, ids);
      end
    end
    command(CMD_READ_COUNTERS);
    wait_quiet();
    if (model.rows_of_outcome[LEFT_MATCHED] - matched_start < 200) begin
      fail($sformatf("crossbar sweep matched only %0d rows", model.rows_of_outcome[LEFT_MATCHED] - matched_start));
    end
  endtask

  // -------------------------------------------------------------------------
  // Back-pressure
  // -------------------------------------------------------------------------

  task automatic run_backpressure();
    logic [63:0] keys [4];
    logic [31:0] ids [4];
    logic [63:0] h;

    build_and_probe(1200, 400, 40, 40, 15);
    wait_sent();
    back_pressure(2, 100, 400, 40);
    build_and_probe(0, 2400, 40, 40, 15);
    wait_sent();
    back_pressure(1, 30);
    build_and_probe(200, 800, 50, 30, 20);
    wait_sent();
    cycles(500);
    back_pressure(0);
    command(CMD_READ_COUNTERS);
    wait_quiet();

    // Both ready inputs held low together for long stretches, while the
    // rows keep coming to one bank per partition
    back_pressure(4, 100, 200, 40);
    hot_fragment(3, 8);

    // Results held at the egress for a long stretch
    back_pressure(3);
    build_and_probe(0, 96, 50, 30, 10);
    wait_sent();
    cycles(300);
    back_pressure(0);
    wait_quiet();

    // A few results held in the egress registers after their partitions
    // have had every credit back and gone idle
    keys[0] = emit_key(0);
    keys[1] = emit_key(5);
    keys[2] = 64'h0;
    foreach (hot_right[i]) begin
      if (keys[2] == 64'h0 && model.right_flagged(hot_right[i])) begin
        h       = reference_hash(hot_right[i]);
        keys[2] = bloom_hit_key(hot_right[i], int'(h[60:58]), int'(h[57:51]));
      end
    end
    keys[3] = emit_key(7);
    back_pressure(3);
    send_rows(BEAT_LEFT, 4'b1111, keys, ids);
    wait_sent();
    cycles(100);
    back_pressure(0);
    wait_quiet();
    expect_outcome(ids[0], LEFT_EMITTED, "row held in the egress register");
    expect_outcome(ids[2], LEFT_FLAG_SPILL, "spill held in the egress register");
    if (both_lanes_cycles == 0) begin
      fail("no cycle had an emit and a spill transferred together");
    end
    $display("INFO cycles with emit and spill transfers together: %0d", both_lanes_cycles);
  endtask

  // -------------------------------------------------------------------------
  // Commands behind rows
  // -------------------------------------------------------------------------

  task automatic run_commands();
    logic [63:0] right [$];
    logic [63:0] left [$];
    logic [63:0] keys [4];
    logic [31:0] ids [4];
    logic [31:0] first_probe [4];
    logic [31:0] last_probe [4];
    logic [31:0] later [4];

    // Side change in the beat right after the last build beat
    for (int i = 0; i < 256; i++) begin
      right.push_back(random_key());
    end
    send_list(BEAT_RIGHT, right);
    keys    = '{right[255], right[254], 64'h0, right[253]};
    keys[2] = random_key();
    send_rows(BEAT_LEFT, 4'b1111, keys, first_probe);
    for (int i = 0; i < 200; i++) begin
      left.push_back(rng.chance(50) ? right[rng.below(right.size())] : random_key());
    end
    send_list(BEAT_LEFT, left);

    // READ_COUNTERS, CLEAR, READ_COUNTERS right after the last probe beat
    keys    = '{right[0], right[1], 64'h0, right[0]};
    keys[2] = random_key();
    send_rows(BEAT_LEFT, 4'b1111, keys, last_probe);
    command(CMD_READ_COUNTERS);
    command(CMD_CLEAR);
    command(CMD_READ_COUNTERS);

    // Next fragment right behind the sweep, then CLEAR right after its last probe beat
    right.delete();
    for (int i = 0; i < 128; i++) begin
      right.push_back(random_key());
    end
    send_list(BEAT_RIGHT, right);
    left.delete();
    for (int i = 0; i < 128; i++) begin
      left.push_back(rng.chance(50) ? right[rng.below(right.size())] : random_key());
    end
    send_list(BEAT_LEFT, left);
    keys    = '{right[127], right[3], right[127], 64'h0};
    keys[3] = random_key();
    send_rows(BEAT_LEFT, 4'b1111, keys, later);
    command(CMD_CLEAR);
    command(CMD_CLEAR);
    command(CMD_READ_COUNTERS);
    command(CMD_READ_COUNTERS);

    // Probe of the cleared keys: all absent now
    send_rows(BEAT_LEFT, 4'b1111, keys, ids);
    command(CMD_READ_COUNTERS);
    wait_quiet();

    expect_outcome(first_probe[0], LEFT_MATCHED, "present key right after the side change");
    expect_outcome(first_probe[1], LEFT_MATCHED, "present key right after the side change");
    expect_outcome(last_probe[0], LEFT_MATCHED, "present key right before the commands");
    expect_outcome(later[0], LEFT_MATCHED, "present key right before CLEAR");
    expect_outcome(later[2], LEFT_MATCHED, "present key again right before CLEAR");
    expect_outcome(ids[0], LEFT_EMITTED, "cleared key probed");
    expect_outcome(ids[2], LEFT_DUPLICATE, "cleared key probed twice");
    if (clears_seen != 3) begin
      fail($sformatf("%0d CLEAR beats accepted, expected 3", clears_seen));
    end
  endtask

  // -------------------------------------------------------------------------
  // Probe after CLEAR
  // -------------------------------------------------------------------------

  task automatic run_clear_reprobe();
    logic [63:0] k, neighbour, other, late;
    logic [63:0] fill [$];
    logic [63:0] keys [4];
    logic [31:0] first [4];
    logic [31:0] second [4];
    logic [31:0] ids [4];

    k         = make_key(2, 5, 64, 51'h3_1415_9265_3589);
    neighbour = make_key(2, 5, 64, 51'h2_7182_8182_8459);
    other     = make_key(2, 5, 64, 51'h1_6180_3398_8749);
    late      = make_key(2, 5, 64, 51'h0_5772_1566_4901);

    // First fragment holds K
    keys = '{k, neighbour, 64'h0, 64'h0};
    send_rows(BEAT_RIGHT, 4'b0011, keys, ids);
    for (int i = 0; i < 300; i++) begin
      fill.push_back(random_key());
    end
    send_list(BEAT_RIGHT, fill);
    keys = '{k, late, neighbour, other};
    send_rows(BEAT_LEFT, 4'b1111, keys, first);
    command(CMD_CLEAR);

    // Second fragment without K, with another key in K's bucket
    keys = '{other, 64'h0, 64'h0, 64'h0};
    send_rows(BEAT_RIGHT, 4'b0001, keys, ids);
    fill.delete();
    for (int i = 0; i < 300; i++) begin
      fill.push_back(random_key());
    end
    send_list(BEAT_RIGHT, fill);
    keys = '{k, late, neighbour, other};
    send_rows(BEAT_LEFT, 4'b1111, keys, second);
    command(CMD_READ_COUNTERS);
    wait_quiet();

    expect_outcome(first[0], LEFT_MATCHED, "K in the first fragment");
    expect_outcome(first[1], LEFT_EMITTED, "absent key in the first fragment");
    expect_outcome(second[0], LEFT_EMITTED, "K after CLEAR");
    expect_outcome(second[1], LEFT_EMITTED, "emitted key again after CLEAR");
    expect_outcome(second[2], LEFT_FULL_SPILL, "K's neighbour after CLEAR, bucket full");
    expect_outcome(second[3], LEFT_MATCHED, "the second fragment's key");

    clear_rounds();
  endtask

  // Rounds of one insert per bank, CLEAR, then a key with the same bucket and
  // Bloom bits, so that a probe of the first key reads the right table after
  // CLEAR. Five inserts per bank and round move the insert queue on by one
  // entry, so the last insert before CLEAR takes every entry in turn.
  task automatic clear_rounds();
    logic [63:0] first [$];
    logic [63:0] right [$];
    logic [63:0] h;
    int          emitted;
    for (int round = 0; round < 4; round++) begin
      first.delete();
      for (int g = 0; g < PARTITIONS * BANKS; g++) begin
        first.push_back(make_key(g / BANKS, g % BANKS, rng.below(BUCKETS), 51'(rng.next())));
      end
      send_list(BEAT_RIGHT, first);
      command(CMD_CLEAR);

      right.delete();
      for (int g = 0; g < PARTITIONS * BANKS; g++) begin
        h = reference_hash(first[g]);
        right.push_back(bloom_hit_key(first[g], g % BANKS, int'(h[57:51])));
      end
      for (int g = 0; g < 2 * PARTITIONS * BANKS; g++) begin
        right.push_back(make_key((g / BANKS) % PARTITIONS, g % BANKS, rng.below(BUCKETS), 51'(rng.next())));
      end
      send_list(BEAT_RIGHT, right);
      emitted = model.rows_of_outcome[LEFT_EMITTED];
      send_list(BEAT_LEFT, first);
      wait_quiet();
      if (model.rows_of_outcome[LEFT_EMITTED] - emitted < PARTITIONS * BANKS - 2) begin
        fail($sformatf("CLEAR round %0d: %0d cleared keys emitted", round, model.rows_of_outcome[LEFT_EMITTED] - emitted));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Resets at minimum length
  // -------------------------------------------------------------------------

  task automatic run_reset();
    int          episodes;

    // Mid-traffic, with beats still waiting so that one meets in_ready's rise
    episodes = reset_episodes;
    back_pressure(1, 60);
    gap_percent = 10;
    build_and_probe(600, 1200, 30, 40, 15);
    while (beat_queue.size() > 100) begin
      @(negedge clk_core);
    end
    cycles(rng.below(8));
    apply_reset();
    wait_ready();
    if (reset_first_hits != 1) begin
      fail("no beat accepted in the first cycle after in_ready rose");
    end
    wait_quiet();

    // Results held by back-pressure when reset falls
    back_pressure(0);
    gap_percent = 0;
    build_and_probe(300, 600, 20, 30, 10);
    while (beat_queue.size() > 80) begin
      @(negedge clk_core);
    end
    back_pressure(3);
    cycles(60 + rng.below(20));
    apply_reset();
    back_pressure(0);
    wait_ready();
    if (reset_first_hits != 2) begin
      fail("no beat accepted in the first cycle after in_ready rose, after outputs were held");
    end
    wait_quiet();

    // In the middle of a CLEAR sweep, then again in the sweep after that reset
    build_and_probe(100, 100, 0, 50, 0);
    command(CMD_CLEAR);
    build_and_probe(100, 100, 0, 50, 0);
    while (clear_cycle < 0) begin
      @(negedge clk_core);
    end
    cycles(100 + rng.below(50));
    apply_reset();
    cycles(100 + rng.below(100));
    apply_reset();
    wait_ready();
    if (reset_first_hits != 3) begin
      fail("no beat accepted in the first cycle after in_ready rose, after a reset in a sweep");
    end
    wait_quiet();

    // Normal traffic on a fresh scoreboard
    build_and_probe(800, 1600, 20, 40, 15);
    command(CMD_READ_COUNTERS);
    wait_quiet();
    if (reset_episodes - episodes != 4) begin
      fail($sformatf("%0d reset episodes seen, expected 4", reset_episodes - episodes));
    end
  endtask

  // -------------------------------------------------------------------------
  // Latency
  // -------------------------------------------------------------------------

  task automatic run_latency();
    logic [63:0] right [$];
    logic [63:0] key;
    logic [31:0] id;
    for (int i = 0; i < 400; i++) begin
      right.push_back(random_key());
    end
    send_list(BEAT_RIGHT, right);
    wait_quiet(100);
    measure_latency = 1'b1;
    for (int i = 0; i < 48; i++) begin
      if (i % 2 == 0) begin
        do begin
          key = bloom_hit_key(right[i], rng.below(BANKS), rng.below(BUCKETS));
        end while (model.right_flagged(key));
      end else begin
        key = bloom_miss_key(i % PARTITIONS, rng.below(BANKS), rng.below(BUCKETS));
      end
      send_one(BEAT_LEFT, key, id);
      wait_quiet(i % 4 == 0 ? 60 : 8);
      if (model.outcome_of[id] != LEFT_EMITTED) begin
        fail($sformatf("latency row %08h was not emitted by the reference", id));
      end
    end
    measure_latency = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_rows != 48) begin
      fail($sformatf("%0d of 48 latency rows measured", latency_rows));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("key-in to row-out latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
    end

    bank_build_rate(32);
  endtask

  // Every bank in turn builds alone: right rows of one bank go to its
  // partition at full rate, followed by one left row that is emitted once
  // the partition has drained. At half a row per cycle the window from the
  // first build beat to that emit is at most two cycles a row, plus one
  // latency for the first row to arrive and one for the left row to leave.
  task automatic bank_build_rate(int rows);
    logic [63:0] right [$];
    logic [63:0] marker;
    logic [63:0] h;
    logic [31:0] id;
    longint      window;
    longint      worst;
    worst = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      right.delete();
      for (int i = 0; i < rows; i++) begin
        right.push_back(make_key(bank, bank, rng.below(BUCKETS), 51'(rng.next())));
      end
      wait_quiet(20);
      build_start_cycle = -1;
      build_end_cycle   = -1;
      measure_build     = 1'b1;
      send_list(BEAT_RIGHT, right);

      // The build rows may give the left row a Bloom hit, so its right
      // bucket lies in another bank and is not flagged
      do begin
        marker = emit_key(bank);
        h      = reference_hash(marker);
      end while (int'(h[60:58]) == bank || model.right_flagged(marker));
      send_one(BEAT_LEFT, marker, id);
      build_marker = id;
      wait_quiet(8);
      measure_build = 1'b0;
      if (model.outcome_of[id] != LEFT_EMITTED) begin
        fail($sformatf("build rate marker %08h was not emitted by the reference", id));
      end
      window = build_end_cycle - build_start_cycle;
      if (build_end_cycle < 0 || window > 2 * rows + 2 * LATENCY_LIMIT) begin
        fail($sformatf("bank %0d built %0d rows in %0d cycles, above %0d", bank, rows, window,
                       2 * rows + 2 * LATENCY_LIMIT));
      end
      if (window > worst) begin
        worst = window;
      end
    end
    $display("INFO build of %0d rows in one bank: %0d cycles at most, limit %0d", rows, worst,
             2 * rows + 2 * LATENCY_LIMIT);
  endtask

  // -------------------------------------------------------------------------
  // Sustained workload
  // -------------------------------------------------------------------------

  task automatic run_workload(int right_rows, int left_rows, int present_percent, int repeat_percent,
                              string figure, real minimum_rate);
    logic [63:0] right [$];
    logic [63:0] left [$];
    real         rate;

    for (int i = 0; i < right_rows; i++) begin
      right.push_back(random_key());
    end
    send_list(BEAT_RIGHT, right);
    wait_quiet(20);

    for (int i = 0; i < left_rows; i++) begin
      if (right.size() != 0 && rng.chance(present_percent)) begin
        left.push_back(right[rng.below(right.size())]);
      end else if (left.size() != 0 && rng.chance(repeat_percent)) begin
        left.push_back(left[rng.below(left.size())]);
      end else begin
        left.push_back(random_key());
      end
    end
    measure_rows   = 1'b1;
    measure_spills = 1'b1;
    send_list(BEAT_LEFT, left);
    wait_sent();
    measure_rows = 1'b0;
    wait_quiet(8);
    measure_spills = 1'b0;

    rate = real'(measured_rows) / real'(last_row_cycle - first_row_cycle + 1);
    $display("FIGURE %s %0.4f", figure, rate);
    $display("INFO %0d probe rows in %0d cycles, %0d emitted, %0d spilled", measured_rows,
             last_row_cycle - first_row_cycle + 1, model.rows_of_outcome[LEFT_EMITTED],
             model.rows_of_outcome[LEFT_FLAG_SPILL] + model.rows_of_outcome[LEFT_FULL_SPILL]);
    if (rate < minimum_rate) begin
      fail($sformatf("probe rate %0.4f rows per cycle, below %0.2f", rate, minimum_rate));
    end
  endtask

  // -------------------------------------------------------------------------
  // Overload
  // -------------------------------------------------------------------------

  task automatic run_overload();
    logic [63:0] right [$];
    logic [63:0] left [$];
    for (int i = 0; i < 9600; i++) begin
      right.push_back(random_key());
    end
    send_list(BEAT_RIGHT, right);
    wait_quiet(20);
    for (int i = 0; i < 9600; i++) begin
      left.push_back(rng.chance(25) ? right[rng.below(right.size())] : random_key());
    end
    measure_rows   = 1'b1;
    measure_spills = 1'b1;
    send_list(BEAT_LEFT, left);
    wait_sent();
    measure_rows = 1'b0;
    wait_quiet(8);
    measure_spills = 1'b0;
    $display("FIGURE overload_spills_per_cycle %0.4f", real'(measured_spills) / real'(last_spill_cycle - first_row_cycle + 1));
    $display("INFO %0d right spills, %0d left spills, %0d emitted", model.rows_of_outcome[RIGHT_SPILLED],
             model.rows_of_outcome[LEFT_FLAG_SPILL] + model.rows_of_outcome[LEFT_FULL_SPILL], model.rows_of_outcome[LEFT_EMITTED]);
    if (model.rows_of_outcome[LEFT_FULL_SPILL] == 0 || model.rows_of_outcome[LEFT_FLAG_SPILL] == 0) begin
      fail("overload fragment spilled on too few paths");
    end
    command(CMD_READ_COUNTERS);
  endtask

  // -------------------------------------------------------------------------
  // Random mix
  // -------------------------------------------------------------------------

  task automatic run_random(int beats);
    logic [63:0] pool [$];
    logic [31:0] used [$];
    beat_t       beat;
    int          pick;
    int          side;

    for (int i = 0; i < 48; i++) begin
      pool.push_back(rng.chance(70) ? make_key(rng.below(2) * 5, rng.below(3), rng.below(4), 51'(rng.below(64)))
                                    : random_key());
    end
    back_pressure(2, 100, 80, 80);
    gap_percent = 15;
    side        = BEAT_RIGHT;
    for (int n = 0; n < beats; n++) begin
      if (n % 200 == 100) begin
        back_pressure(rng.below(3), 50 + rng.below(50), 20 + rng.below(200), 1 + rng.below(60));
        gap_percent = rng.below(40);
      end
      if (rng.chance(15)) begin
        side = rng.chance(50) ? BEAT_RIGHT : BEAT_LEFT;
      end
      pick = rng.below(100);
      if (pick < 4) begin
        pick = rng.below(10);
        command(pick < 4 ? CMD_READ_COUNTERS : pick < 6 ? CMD_CLEAR : 8'(rng.next()) | 8'h04, 4'(rng.next()));
      end else if (pick < 7) begin
        send(reserved_beat(4'(rng.next())));
      end else begin
        beat.kind  = 2'(side);
        beat.lanes = 4'(rng.next());
        for (int lane = 0; lane < 4; lane++) begin
          beat.key[64*lane +: 64]    = rng.chance(60) ? pool[rng.below(pool.size())] : random_key();
          beat.row_id[32*lane +: 32] = (used.size() != 0 && rng.chance(8)) ? used[rng.below(used.size())] : next_row_id();
          used.push_back(beat.row_id[32*lane +: 32]);
        end
        send(beat);
      end
      while (beat_queue.size() > 8) begin
        @(negedge clk_core);
      end
    end
    wait_sent();
    back_pressure(0);
    gap_percent = 0;
    command(CMD_READ_COUNTERS);
  endtask

  // -------------------------------------------------------------------------
  // Scan shift and capture
  // -------------------------------------------------------------------------

  task automatic run_scan();
    build_and_probe(200, 200, 20, 40, 10);
    wait_quiet();

    // Shift at the scan clock's period; mode pins change while both clocks are low
    @(negedge clk_core);
    checks_off = 1'b1;
    #(period_ns / 4.0);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    for (int i = 0; i < 40; i++) begin
      scan_in = {rng.next(), rng.next()};
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end

    // Capture, then back to functional mode
    @(negedge clk_core);
    #(period_ns / 4.0);
    scan_en = 1'b0;
    cycles(12);
    #(period_ns / 4.0);
    scan_mode = 1'b0;
    scan_in   = '0;
    cycles(4);

    // The reset must recover from any state
    reset_initial = 1'b1;
    rst_n         = 1'b0;
    checks_off    = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_ready();
    build_and_probe(600, 1200, 30, 40, 15);
    command(CMD_READ_COUNTERS);
  endtask

  // =========================================================================
  // Sequence of a run
  // =========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng      = new(64'(seed) * 64'h1000_0001 + 64'h5EED);
    model    = new();

    // The stimulus places keys through the inverse hash
    for (int i = 0; i < 16; i++) begin
      logic [63:0] key;
      key = 64'(i) * 64'h9E37_79B9_7F4A_7C15;
      if (reference_unhash(reference_hash(key)) != key) begin
        fail($sformatf("reference hash of key %016h does not invert", key));
      end
    end
    row_base = 32'(rng.next());

    // Reset at its minimum length from the start state
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_ready();

    case (test_name)
      "directed":      begin cycle_limit = 20000;  run_directed(); end
      "spills":        begin cycle_limit = 60000;  run_spills(); end
      "backpressure":  begin cycle_limit = 60000;  run_backpressure(); end
      "commands":      begin cycle_limit = 20000;  run_commands(); end
      "clear_reprobe": begin cycle_limit = 40000;  run_clear_reprobe(); end
      "reset":         begin cycle_limit = 40000;  run_reset(); end
      "latency":       begin cycle_limit = 20000;  run_latency(); end
      "workload":      begin cycle_limit = 40000;  run_workload(5600, 5600, 35, 20, "probe_rows_per_cycle", 3.99); end
      "all_emitted":   begin cycle_limit = 40000;  run_workload(0, 5600, 0, 0, "all_emitted_rows_per_cycle", 0.0); end
      "overload":      begin cycle_limit = 60000;  run_overload(); end
      "random":        begin cycle_limit = 100000; run_random(3000); end
      "scan":          begin cycle_limit = 20000;  run_scan(); end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run("unknown test");
      end
    endcase

    // Drain, then a final window in which nothing more may arrive
    command(CMD_READ_COUNTERS);
    wait_quiet(100);
    model.check_drained();

    // Idle window for power, after the root clock gates have closed
    if (test_name == "workload") begin
      $display("FIGURE busy_start_ns %0.1f", first_row_ns);
      $display("FIGURE busy_end_ns %0.1f", last_row_ns);
      cycles(64);
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      cycles(400);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      if (!model.idle() || out_valid !== 4'b0000 || spill_valid !== 1'b0) begin
        fail("output activity in the idle window");
      end
    end

    $display("INFO test %s seed %0d: %0d cycles, outcomes stored %0d dup %0d spill %0d matched %0d flag %0d dup %0d emit %0d full %0d",
             test_name, seed, cycle, model.rows_of_outcome[0], model.rows_of_outcome[1], model.rows_of_outcome[2],
             model.rows_of_outcome[3], model.rows_of_outcome[4], model.rows_of_outcome[5], model.rows_of_outcome[6],
             model.rows_of_outcome[7]);
    $display("INFO cycles with both ready inputs low: %0d", held_cycles);
    $display("INFO top beats counted over the rows and other beats: +0 %0d times, +1 %0d, +2 %0d",
             model.beat_offsets[0], model.beat_offsets[1], model.beat_offsets[2]);
    finish_run("");
  end

endmodule
