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
  localparam int RESPONSE_LIMIT = 300;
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
  // Counters expected after the two beats
  // ---------------------------------------------------------------------------

  // Each partition takes one left row into tables that the sweep after reset
  // has zeroed, Bloom words included, so the row is a sure miss and is emitted.
  localparam logic [31:0] PARTITION_EXPECTED [PARTITION_COUNTERS] = '{
    32'd0,  // right_rows
    32'd0,  // right_inserted
    32'd0,  // right_duplicates
    32'd0,  // right_spills
    32'd1,  // left_rows
    32'd1,  // bloom_skips
    32'd0,  // left_matched
    32'd0,  // left_duplicates
    32'd1,  // left_emitted
    32'd0   // left_spills
  };

  // The READ_COUNTERS beat and its command reach the counters together and
  // count at the edge that takes the sample, so the response holds neither.
  // Every row ID transferred long before the command.
  localparam logic [31:0] TOP_EXPECTED [TOP_COUNTERS] = '{
    32'd2,  // beats
    32'd0,  // right_rows
    32'd8,  // left_rows
    32'd0,  // commands
    32'd0,  // reserved_beats
    32'd0,  // unknown_commands
    32'd8,  // rows_emitted
    32'd0   // rows_spilled
  };

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int  errors;
  int  cycle;
  int  low_edges;
  int  release_cycle = -1;
  bit  released;
  bit  sent;
  bit  command_sent;
  int  ready_cycle = -1;
  int  reset_edges [PARTITIONS];
  int  credits [PARTITIONS];
  bit  partition_out [PARTITIONS];
  int  seen [ROWS];
  int  responses [PARTITIONS+1];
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
        if (command_sent && spill_type === RES_RESPONSE) begin
          check_response();
        end else begin
          fail($sformatf("spill of type %0d, row %h", spill_type, spill_row_id));
        end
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
  // Counter responses
  // ---------------------------------------------------------------------------

  function automatic int source_beats(int source);
    return (source == PARTITIONS) ? TOP_COUNTERS : PARTITION_COUNTERS;
  endfunction

  function automatic string source_name(int source);
    return (source == PARTITIONS) ? "top" : $sformatf("partition %0d", source);
  endfunction

  function automatic void check_response();
    int          source;
    int          index;
    int          position;
    logic [31:0] expected;

    if ($isunknown({spill_key, spill_row_id})) begin
      fail($sformatf("unknown response: key %h row %h", spill_key, spill_row_id));
      return;
    end
    source = int'(spill_row_id[31:28]);
    index  = int'(spill_row_id[27:24]);
    if (source > PARTITIONS) begin
      fail($sformatf("response from source %0d, row %h", source, spill_row_id));
      return;
    end
    position = responses[source];
    responses[source]++;
    if (position >= source_beats(source)) begin
      fail($sformatf("%s: response beat %0d after its last, row %h", source_name(source), position, spill_row_id));
      return;
    end

    // Layout
    if (index != position) begin
      fail($sformatf("%s: counter %0d in response beat %0d", source_name(source), index, position));
      return;
    end
    if (spill_row_id[0] != (index == source_beats(source) - 1)) begin
      fail($sformatf("%s: counter %0d with last bit %b", source_name(source), index, spill_row_id[0]));
    end
    if (spill_row_id[23:1] != '0 || spill_key[63:32] != '0) begin
      fail($sformatf("%s: counter %0d with bits set outside its fields: key %h row %h",
                     source_name(source), index, spill_key, spill_row_id));
    end

    // Value
    expected = (source == PARTITIONS) ? TOP_EXPECTED[index] : PARTITION_EXPECTED[index];
    if (spill_key[31:0] != expected) begin
      fail($sformatf("%s: counter %0d reads %0d, expected %0d", source_name(source), index, spill_key[31:0], expected));
    end
  endfunction

  function automatic bit responses_complete();
    for (int source = 0; source <= PARTITIONS; source++) begin
      if (responses[source] < source_beats(source)) return 1'b0;
    end
    return 1'b1;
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
    check_idle("the rows");

    // Counter read
    in_type       = BEAT_CONFIG;
    in_lane_valid = 4'b0001;
    in_key        = '0;
    in_key[7:0]   = CMD_READ_COUNTERS;
    in_row_id     = '0;
    in_valid      = 1'b1;
    while (in_ready !== 1'b1) @(negedge clk_core);
    @(posedge clk_core);
    #0.1;
    in_valid     = 1'b0;
    command_sent = 1'b1;

    for (int i = 0; i < RESPONSE_LIMIT && !responses_complete(); i++) begin
      @(negedge clk_core);
    end
    $display("[%0d] %0d counter response beats", cycle, responses.sum());
    repeat (QUIET_CYCLES) @(negedge clk_core);
    for (int source = 0; source <= PARTITIONS; source++) begin
      if (responses[source] != source_beats(source)) begin
        fail($sformatf("%s: %0d response beats, expected %0d", source_name(source), responses[source], source_beats(source)));
      end
    end
    check_idle("the counter read");
    finish_check();
  end

  task automatic check_idle(string after);
    if (gate_enable !== '0 || stat_idle !== '1 || in_ready !== 1'b1 || out_valid !== 4'b0000 || spill_valid !== 1'b0) begin
      fail($sformatf("not idle after %s: gate_enable %b stat_idle %b in_ready %b out_valid %b spill_valid %b",
                     after, gate_enable, stat_idle, in_ready, out_valid, spill_valid));
    end
  endtask

  // Watchdog
  initial begin
    #5us;
    fail("watchdog");
    finish_check();
  end

endmodule
