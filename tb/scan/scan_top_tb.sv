// ===========================================================================
// scan_top_tb.sv  Chain flush and capture pulses of the top netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_top_tb;

  localparam int CHAINS           = 100;
  localparam int PARTITIONS       = 8;
  localparam int PARTITION_CHAINS = 10;
  localparam int SHIFT_HALF_NS    = 5;
  localparam int CAPTURE_CYCLES   = 16;
  localparam int SWEEP_CYCLES     = 1000;

  logic              clk_core   = 1'b0;
  logic              scan_clock = 1'b0;
  logic              rst_n      = 1'b0;
  logic              scan_mode  = 1'b0;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;

  izoard dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clock),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_type       (2'd0),
    .in_lane_valid (4'd0),
    .in_key        (256'd0),
    .in_row_id     (128'd0),
    .out_valid     (),
    .out_ready     (1'b1),
    .out_row_id    (),
    .spill_valid   (),
    .spill_ready   (1'b1),
    .spill_type    (),
    .spill_key     (),
    .spill_row_id  ()
  );

  always #0.5 clk_core = !clk_core;

  `include "scan_flush.svh"

  // ---------------------------------------------------------------------------
  // Capture pulse rule
  // ---------------------------------------------------------------------------

  localparam int WINDOW = scan_monitor_pkg::WINDOW;

  string             dut_path;
  string             clock_parent [string];
  bit                clock_gate   [string];
  logic [WINDOW-1:0] passed       [string];

  function automatic void read_clock_tree(string file_name);
    int    handle;
    string line;
    string kind;
    string sink;
    string parent;

    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $fatal(1, "scan: no clock tree %s", file_name);
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%s %s %s", kind, sink, parent) == 3 && (kind == "gate" || kind == "flop")) begin
        clock_parent[sink] = parent;
        clock_gate[sink]   = (kind == "gate");
      end
    end
    $fclose(handle);
    if (clock_parent.num() == 0) begin
      $fatal(1, "scan: clock tree %s lists no clock pins", file_name);
    end
  endfunction

  function automatic int ones(logic [WINDOW-1:0] bits);
    int total = 0;
    for (int i = 0; i < WINDOW; i++) begin
      total += (bits[i] === 1'b1);
    end
    return total;
  endfunction

  // Rises that a gate passes: those reaching its CLK pin while the enable it
  // latches is high, down from the clock port, which rises in every cycle
  function automatic logic [WINDOW-1:0] passed_by(string gate);
    logic [WINDOW-1:0] reaching;
    if (gate == "port") begin
      return {WINDOW{1'b1}} >> (WINDOW - CAPTURE_CYCLES);
    end
    if (!passed.exists(gate)) begin
      if (!clock_parent.exists(gate) || !scan_monitor_pkg::enables.exists({dut_path, gate})) begin
        $fatal(1, "scan: clock gate %s is not in the simulation", gate);
      end
      reaching     = passed_by(clock_parent[gate]);
      passed[gate] = reaching & scan_monitor_pkg::enables[{dut_path, gate}];
    end
    return passed[gate];
  endfunction

  // Compare every clock pin with the rule. The capture gate, the one gate on
  // the clock port, must pass exactly the launch and capture rises.
  function automatic int check_rule(string name);
    int                failures = 0;
    int                shown    = 0;
    int                checked  = 0;
    int                roots    = 0;
    int                behind   [string][3];
    logic [WINDOW-1:0] expected;
    logic [WINDOW-1:0] seen;
    logic [WINDOW-1:0] root_rises = '0;

    passed.delete();
    foreach (clock_parent[sink]) begin
      if (!scan_monitor_pkg::rises.exists({dut_path, sink})) begin
        $display("scan: capture %s, %s of the clock tree has no pulse counter", name, sink);
        failures++;
        continue;
      end
      if (clock_parent[sink] == "port") begin
        roots++;
        root_rises = passed_by(sink);
        if (!clock_gate[sink] || ones(passed_by(sink)) != 2) begin
          $display("scan: capture %s, %s on the clock port passed %0d rises (%b), expected 2",
                   name, sink, ones(root_rises), root_rises[CAPTURE_CYCLES-1:0]);
          failures++;
        end
      end
      expected = passed_by(clock_parent[sink]);
      seen     = scan_monitor_pkg::rises[{dut_path, sink}];
      checked++;
      if (seen !== expected || scan_monitor_pkg::counts[{dut_path, sink}] != ones(expected)) begin
        if (shown < 10) begin
          $display("scan: capture %s, %s behind %s saw %0d rises (%b), the rule gives %0d (%b)",
                   name, sink, clock_parent[sink], scan_monitor_pkg::counts[{dut_path, sink}],
                   seen[CAPTURE_CYCLES-1:0], ones(expected), expected[CAPTURE_CYCLES-1:0]);
          shown++;
        end
        failures++;
      end
      if (clock_gate[sink] && clock_parent[sink] != "port") begin
        if (!behind.exists(clock_parent[sink])) begin
          behind[clock_parent[sink]] = '{0, 0, 0};
        end
        behind[clock_parent[sink]][(scan_monitor_pkg::counts[{dut_path, sink}] > 2) ? 2 : scan_monitor_pkg::counts[{dut_path, sink}]]++;
      end
    end
    if (roots != 1) begin
      $display("scan: capture %s, %0d clock pins on the clock port, expected the capture gate alone", name, roots);
      failures++;
    end

    // Gates that clock other gates, with their enables at the launch and
    // capture rises
    foreach (behind[gate]) begin
      string latched = "";
      for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
        if (root_rises[cycle] === 1'b1) begin
          latched = {latched, $sformatf("%b", scan_monitor_pkg::enables[{dut_path, gate}][cycle])};
        end
      end
      $display("scan: capture %s, %s enable %s, gate inputs behind it with 0/1/2 pulses: %0d %0d %0d",
               name, gate, latched, behind[gate][0], behind[gate][1], behind[gate][2]);
    end
    $display("scan: capture %s, %0d clock pins checked against the rule, %0d differ", name, checked, failures);
    return failures;
  endfunction

  // Capture: load a pattern, stop the shift clock, lower scan_en and record
  // the rising edges at every scan flop and clock gate input
  task automatic capture(input string name, input int fill);
    int unsigned pulses [4][4];
    int          failures;
    int          shifts;
    string       classes [4] = '{"top flops", "partition flops", "top clock gates", "partition clock gates"};

    // Every stage inverts, so a bit sent at edge e of S lands in stage S - e
    // and is sent inverted when that stage is odd. Synthesis puts each
    // register's value on D, so QN holds its complement.
    shifts  = longest_chain();
    scan_en = 1'b1;
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = (fill == 2) ? 1'($urandom) : !fill[0] ^ 1'(shifts - edge_index);
      end
      shift_edge(bits);
    end

    // Enables are sampled a quarter period before each rise, when the gate
    // latches are transparent and settled
    #(20ns);
    scan_monitor_pkg::clear();
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_monitor_pkg::counting = 1'b1;
    for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
      scan_monitor_pkg::cycle = cycle;
      #(0.25ns);
      scan_monitor_pkg::sample = 1'b1;
      @(posedge clk_core);
      scan_monitor_pkg::sample = 1'b0;
      @(negedge clk_core);
    end
    scan_monitor_pkg::counting = 1'b0;
    scan_monitor_pkg::tally = 1'b1;
    #(0.25ns);
    scan_monitor_pkg::tally = 1'b0;
    pulses = scan_monitor_pkg::pulses;

    for (int pin_class = 0; pin_class < 4; pin_class++) begin
      $display("scan: capture %s, %s: pins with 0/1/2/more pulses: %0d %0d %0d %0d", name, classes[pin_class],
               pulses[pin_class][0], pulses[pin_class][1], pulses[pin_class][2], pulses[pin_class][3]);
    end
    failures = check_rule(name);

    if (failures != 0) begin
      $display("scan: capture %s FAILED", name);
      errors++;
    end
    #(20ns);
  endtask

  initial begin
    string chains;
    string partition_chains;
    string clock_tree;
    if (!$value$plusargs("chains=%s", chains) || !$value$plusargs("partition_chains=%s", partition_chains)
        || !$value$plusargs("clock_tree=%s", clock_tree)) begin
      $fatal(1, "scan: give +chains=FILE, +partition_chains=FILE and +clock_tree=FILE");
    end
    dut_path = {$sformatf("%m"), ".dut."};
    read_clock_tree(clock_tree);
    read_chain_file(chains, 0);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      read_chain_file(partition_chains, partition * PARTITION_CHAINS);
    end

    // Functional reset, then shift mode. The reset sweep must end first:
    // it clears the tables, and an SRAM word that no sweep has written reads
    // unknown into the clock gate enables at the capture.
    repeat (8) @(posedge clk_core);
    rst_n = 1'b1;
    for (int cycle = 0; in_ready !== 1'b1; cycle++) begin
      if (cycle == SWEEP_CYCLES) begin
        $fatal(1, "scan: in_ready still low %0d cycles after reset", SWEEP_CYCLES);
      end
      @(posedge clk_core);
    end
    repeat (8) @(posedge clk_core);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (4) @(posedge clk_core);

    flush();
    capture("zeros", 0);
    capture("ones", 1);
    capture("random", 2);

    if (errors != 0) begin
      $fatal(1, "scan: FAIL, %0d checks", errors);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
