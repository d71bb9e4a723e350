// ===========================================================================
// scan_partition_tb.sv  Chain flush and macro hold of the partition
// ===========================================================================

`timescale 1ns / 1ps

module scan_partition_tb;

  localparam int CHAINS        = 10;
  localparam int SHIFT_HALF_NS = 5;

  logic              scan_clock = 1'b0;
  logic              rst_n      = 1'b0;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  izoard_partition dut (
    .clk_core   (scan_clock),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (1'b0),
    .req_credit (),
    .req_type   (2'd0),
    .req_hash   (61'd0),
    .req_row_id (32'd0),
    .res_valid  (),
    .res_credit (1'b0),
    .res_type   (),
    .res_hash   (),
    .res_row_id (),
    .stat_idle  ()
  );

  `include "scan_flush.svh"

  // =========================================================================
  // Macro hold through shift
  // =========================================================================

  localparam int MACROS      = 9;
  localparam int WORDS       = 256;
  localparam int RESET_EDGES = 16;
  localparam int EXTRA_EDGES = 300;

  // The sweep ends 258 edges after rst_n rises: two reset registers, then
  // one word per edge
  localparam int SWEEP_EDGES = 400;

  logic [127:0] snapshot [MACROS][WORDS];

  // Escaped names of the flattened netlist, so one line per macro
  function automatic logic [127:0] macro_word(int macro, int address);
    case (macro)
      0: return dut.\g_bank[0].u_sram.u_macro .mem[address];
      1: return dut.\g_bank[1].u_sram.u_macro .mem[address];
      2: return dut.\g_bank[2].u_sram.u_macro .mem[address];
      3: return dut.\g_bank[3].u_sram.u_macro .mem[address];
      4: return dut.\g_bank[4].u_sram.u_macro .mem[address];
      5: return dut.\g_bank[5].u_sram.u_macro .mem[address];
      6: return dut.\g_bank[6].u_sram.u_macro .mem[address];
      7: return dut.\g_bank[7].u_sram.u_macro .mem[address];
      default: return {64'd0, dut.\u_bloom_sram.u_macro .mem[address]};
    endcase
  endfunction

  function automatic string macro_name(int macro);
    return (macro < 8) ? $sformatf("g_bank[%0d].u_sram", macro) : "u_bloom_sram";
  endfunction

  // In this bench the shift clock drives clk_core, so reset and the sweep
  // run on the same pin at the functional period
  task automatic core_edges(int count);
    repeat (count) begin
      #0.5;
      scan_clock = 1'b1;
      #0.5;
      scan_clock = 1'b0;
    end
  endtask

  // Reset and sweep in functional mode, then a random load, after which
  // every macro must hold the swept words
  task automatic hold();
    int shifts;
    int swept;
    int changed [MACROS];

    scan_en = 1'b0;
    rst_n   = 1'b0;
    core_edges(RESET_EDGES);
    rst_n = 1'b1;
    core_edges(SWEEP_EDGES);

    swept = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int address = 0; address < WORDS; address++) begin
        snapshot[macro][address] = macro_word(macro, address);
        swept += int'(snapshot[macro][address] === '0);
      end
    end
    $display("scan: hold, %0d of %0d macro words zero after the sweep", swept, MACROS * WORDS);
    if (swept != MACROS * WORDS) begin
      errors++;
    end

    shifts  = longest_chain() + EXTRA_EDGES;
    scan_en = 1'b1;
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      shift_edge(CHAINS'($urandom));
    end
    scan_en = 1'b0;

    for (int macro = 0; macro < MACROS; macro++) begin
      changed[macro] = 0;
      for (int address = 0; address < WORDS; address++) begin
        changed[macro] += int'(macro_word(macro, address) !== snapshot[macro][address]);
      end
      $display("scan: hold, %s, %0d of %0d words changed in %0d shifts",
               macro_name(macro), changed[macro], WORDS, shifts);
      if (changed[macro] != 0) begin
        errors++;
      end
    end
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    string chains;
    string test_name;
    if (!$value$plusargs("chains=%s", chains)) begin
      $fatal(1, "scan: give +chains=FILE");
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "flush";
    end
    read_chain_file(chains, 0);
    case (test_name)
      "flush": flush();
      "hold":  hold();
      default: $fatal(1, "scan: unknown test %s", test_name);
    endcase
    if (errors != 0) begin
      $fatal(1, "scan: FAIL, %s, %0d errors", test_name, errors);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
