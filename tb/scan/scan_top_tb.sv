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

  logic              clk_core   = 1'b0;
  logic              scan_clock = 1'b0;
  logic              rst_n      = 1'b0;
  logic              scan_mode  = 1'b0;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  izoard dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clock),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (),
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

  // Capture: load a pattern, stop the shift clock, lower scan_en and count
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

    #(20ns);
    scan_monitor_pkg::clear();
    scan_monitor_pkg::counting = 1'b1;
    @(negedge clk_core);
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) @(posedge clk_core);
    #(0.25ns);
    scan_monitor_pkg::counting = 1'b0;
    scan_monitor_pkg::tally = 1'b1;
    #(0.25ns);
    scan_monitor_pkg::tally = 1'b0;
    pulses = scan_monitor_pkg::pulses;

    failures = 0;
    for (int pin_class = 0; pin_class < 4; pin_class++) begin
      $display("scan: capture %s, %s: pins with 0/1/2/more pulses: %0d %0d %0d %0d", name, classes[pin_class],
               pulses[pin_class][0], pulses[pin_class][1], pulses[pin_class][2], pulses[pin_class][3]);
      if (pulses[pin_class][3] != 0) begin
        failures++;
      end
    end

    // The root clock reaches every top gate input and the ungated top flops,
    // also with zeros in the scanned reset synchronizer
    if (pulses[scan_monitor_pkg::TOP_FLOPS][2] == 0) begin
      failures++;
    end
    if (pulses[scan_monitor_pkg::TOP_GATES][0] + pulses[scan_monitor_pkg::TOP_GATES][1] != 0) begin
      failures++;
    end

    // With ones loaded the root gate enables stay high (an idle count of all
    // ones is not idle), so both pulses reach every partition
    if (fill == 1) begin
      if (pulses[scan_monitor_pkg::PARTITION_FLOPS][2] == 0) begin
        failures++;
      end
      if (pulses[scan_monitor_pkg::PARTITION_GATES][0] + pulses[scan_monitor_pkg::PARTITION_GATES][1] != 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $display("scan: capture %s FAILED", name);
      errors++;
    end
    #(20ns);
  endtask

  initial begin
    string chains;
    string partition_chains;
    if (!$value$plusargs("chains=%s", chains) || !$value$plusargs("partition_chains=%s", partition_chains)) begin
      $fatal(1, "scan: give +chains=FILE and +partition_chains=FILE");
    end
    read_chain_file(chains, 0);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      read_chain_file(partition_chains, partition * PARTITION_CHAINS);
    end

    // Functional reset, then shift mode
    repeat (8) @(posedge clk_core);
    rst_n = 1'b1;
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
