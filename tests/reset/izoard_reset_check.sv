// ===========================================================================
// izoard_reset_check.sv  Four-state reset check of the top level
// ===========================================================================

`timescale 1ns/1ps

module izoard_reset_check;

  import izoard_pkg::*;

  localparam int PARTITIONS     = 8;
  localparam int RESET_EDGES    = 8;
  localparam int READY_LIMIT    = 400;
  localparam int RESULT_LIMIT   = 100;
  localparam int QUIET_CYCLES   = 100;
  localparam int ROWS           = 8;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  int reset_cycles;
  int seed;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic                   clk_core = 1'b0;
  logic                   scan_clk = 1'b0;
  logic                   rst_n;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   in_valid = 1'b0;
  logic                   in_ready;
  logic [1:0]             in_type = BEAT_LEFT;
  logic [3:0]             in_lane_valid = 4'b1111;
  logic [255:0]           in_key = '0;
  logic [127:0]           in_row_id = '0;
  logic [3:0]             out_valid;
  logic                   out_ready = 1'b1;
  logic [127:0]           out_row_id;
  logic                   spill_valid;
  logic                   spill_ready = 1'b1;
  logic [1:0]             spill_type;
  logic [63:0]            spill_key;
  logic [31:0]            spill_row_id;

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

  // scan_clk stays stopped, so the root mux must pass clk_core alone
  always #0.5 clk_core = !clk_core;

  // ---------------------------------------------------------------------------
  // Control outputs inside the top
  // ---------------------------------------------------------------------------

  wire [PARTITIONS-1:0] gate_enable     = dut.gate_enable;
  wire [PARTITIONS-1:0] partition_clk   = dut.partition_clk;
  wire [PARTITIONS-1:0] partition_rst_n = dut.partition_rst_n;
  wire [PARTITIONS-1:0] req_credit      = dut.req_credit;
  wire [PARTITIONS-1:0] res_valid       = dut.res_valid;
  wire [PARTITIONS-1:0] stat_idle       = dut.stat_idle;

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int  errors;
  int  cycle;
  int  low_edges;
  int  release_cycle = -1;
  bit  released;
  bit  sent;
  int  ready_cycle = -1;
  int  reset_edges [PARTITIONS];
  int  credits [PARTITIONS];
  bit  partition_out [PARTITIONS];
  int  seen [ROWS];
  logic [31:0] row_ids [ROWS];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("[%0d] RESET CHECK ERROR %s", cycle, text);
    end
  endfunction

  // Posedges of each partition clock while its reset pin is low
  for (genvar k = 0; k < PARTITIONS; k++) begin : g_partition_edges
    always @(posedge partition_clk[k]) begin
      if (partition_clk[k] === 1'b1 && partition_rst_n[k] === 1'b0) begin
        reset_edges[k]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks after every rising edge of clk_core
  // ---------------------------------------------------------------------------

  always @(negedge clk_core) begin
    // Port handshakes are quiet from the third edge with rst_n low
    if (low_edges >= 3) begin
      if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(spill_valid)) begin
        fail($sformatf("unknown port handshake: in_ready %b out_valid %b spill_valid %b", in_ready, out_valid, spill_valid));
      end
      if (!sent && (out_valid !== 4'b0000 || spill_valid !== 1'b0)) begin
        fail($sformatf("output valid without traffic: out_valid %b spill_valid %b", out_valid, spill_valid));
      end
    end

    // Root gates open within the minimum reset
    if (low_edges >= 4 && !released && gate_enable !== '1) begin
      fail($sformatf("root clock gates not open in reset: %b", gate_enable));
    end

    // Every control output is known once the top has left reset, which takes
    // the two synchronizer stages and the top reset register. The top samples
    // the partition outputs from the next edge on.
    if (released && cycle >= release_cycle + 3) begin
      if ($isunknown({gate_enable, req_credit, res_valid, stat_idle})) begin
        fail($sformatf("unknown control output: gate_enable %b req_credit %b res_valid %b stat_idle %b",
                       gate_enable, req_credit, res_valid, stat_idle));
      end
      if (!sent && res_valid !== '0) begin
        fail($sformatf("partition result without a request: res_valid %b", res_valid));
      end
      for (int k = 0; k < PARTITIONS; k++) begin
        if (partition_rst_n[k] === 1'b1) begin
          partition_out[k] = 1'b1;
        end
        if (!partition_out[k] || ready_cycle >= 0) continue;
        if (req_credit[k] === 1'b1) begin
          credits[k]++;
        end
        if (credits[k] > REQUEST_CREDITS) begin
          fail($sformatf("partition %0d returned %0d request credits", k, credits[k]));
        end
        if (credits[k] < REQUEST_CREDITS && stat_idle[k] !== 1'b0) begin
          fail($sformatf("partition %0d idle with %0d of its credits returned", k, credits[k]));
        end
        if (credits[k] < REQUEST_CREDITS && gate_enable[k] !== 1'b1) begin
          fail($sformatf("root clock gate %0d closed before the sweep ended", k));
        end
      end
    end

    // First cycle of in_ready
    if (ready_cycle < 0 && in_ready === 1'b1) begin
      ready_cycle = cycle;
      $display("[%0d] in_ready %0d cycles after rst_n rose", cycle, cycle - release_cycle);
      for (int k = 0; k < PARTITIONS; k++) begin
        if (credits[k] != REQUEST_CREDITS) begin
          fail($sformatf("in_ready with %0d request credits from partition %0d", credits[k], k));
        end
        if (reset_edges[k] < RESET_EDGES) begin
          fail($sformatf("partition %0d saw %0d clock edges in reset", k, reset_edges[k]));
        end
      end
    end
    if (released && ready_cycle < 0 && cycle > release_cycle + READY_LIMIT) begin
      fail($sformatf("in_ready still low %0d cycles after reset", READY_LIMIT));
      finish_check();
    end
  end

  always @(posedge clk_core) begin
    cycle++;
    if (rst_n === 1'b0) begin
      low_edges++;
    end
  end

  // ---------------------------------------------------------------------------
  // Results of the first beats
  // ---------------------------------------------------------------------------

  always @(negedge clk_core) begin
    if (sent) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (out_valid[lane] === 1'b1) begin
          count_row(out_row_id[32*lane +: 32]);
        end
      end
      if (spill_valid === 1'b1) begin
        fail($sformatf("spill of type %0d, row %h", spill_type, spill_row_id));
      end
    end
  end

  function automatic void count_row(logic [31:0] row_id);
    for (int i = 0; i < ROWS; i++) begin
      if (row_ids[i] === row_id) begin
        seen[i]++;
        return;
      end
    end
    fail($sformatf("row %h emitted but never sent", row_id));
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic finish_check();
    for (int k = 0; k < PARTITIONS; k++) begin
      $display("partition %0d: %0d clock edges in reset, %0d request credits", k, reset_edges[k], credits[k]);
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS");
      $finish;
    end
    $error("RESET CHECK FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    logic [63:0] hash;
    void'($urandom(seed));

    // Power-up with the clock running and rst_n low
    rst_n = 1'b0;
    wait (low_edges == reset_cycles);
    @(negedge clk_core);
    rst_n = 1'b1;
    released = 1'b1;
    release_cycle = cycle;
    $display("[%0d] rst_n released after %0d edges", cycle, low_edges);

    // Two beats, one row for each partition, offered before in_ready rises
    // so that the first beat goes in the first ready cycle.
    for (int i = 0; i < ROWS; i++) begin
      row_ids[i] = $urandom();
    end
    for (int beat = 0; beat < 2; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        hash = {$urandom(), $urandom()};
        hash[63:61] = 3'(2 * lane + beat);
        in_key[64*lane +: 64]    = key_unhash(hash);
        in_row_id[32*lane +: 32] = row_ids[4*beat + lane];
      end
      in_valid = 1'b1;
      @(negedge clk_core);
      while (in_ready !== 1'b1) @(negedge clk_core);
      @(posedge clk_core);
      #0.1;
    end
    in_valid = 1'b0;
    sent = 1'b1;

    // Every row is absent from the cleared tables, so each is emitted once
    repeat (RESULT_LIMIT) @(negedge clk_core);
    for (int i = 0; i < ROWS; i++) begin
      if (seen[i] != 1) begin
        fail($sformatf("row %h emitted %0d times", row_ids[i], seen[i]));
      end
    end

    // Idle again: gates closed, partitions idle, no output activity
    repeat (QUIET_CYCLES) @(negedge clk_core);
    if (gate_enable !== '0 || stat_idle !== '1 || in_ready !== 1'b1 || out_valid !== 4'b0000 || spill_valid !== 1'b0) begin
      fail($sformatf("not idle after the rows: gate_enable %b stat_idle %b in_ready %b out_valid %b spill_valid %b",
                     gate_enable, stat_idle, in_ready, out_valid, spill_valid));
    end
    finish_check();
  end

  // Watchdog
  initial begin
    #5us;
    fail("watchdog");
    finish_check();
  end

endmodule
