// ===========================================================================
// izoard.sv  Izoard-AJF top level
// ===========================================================================

module izoard
  import izoard_pkg::*;
(
  // Clock, reset and test
  input  logic                   clk_core,
  input  logic                   scan_clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Ingress
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [1:0]             in_type,
  input  logic [3:0]             in_lane_valid,
  input  logic [255:0]           in_key,
  input  logic [127:0]           in_row_id,

  // Row-ID egress
  output logic [3:0]             out_valid,
  input  logic                   out_ready,
  output logic [127:0]           out_row_id,

  // Spill and response
  output logic                   spill_valid,
  input  logic                   spill_ready,
  output logic [1:0]             spill_type,
  output logic [63:0]            spill_key,
  output logic [31:0]            spill_row_id
);

  localparam int PARTITIONS = 8;
  localparam int TOP_CHAIN_FIRST = PARTITIONS * PARTITION_SCAN_CHAINS;

  // ---------------------------------------------------------------------------
  // Clock root and resets
  // ---------------------------------------------------------------------------

  logic                  clk_root;
  logic                  top_rst_n;
  logic                  port_rst_n;
  logic [PARTITIONS-1:0] partition_rst_n;
  logic                  credit_enable;

  izoard_clock_root u_clock_root (
    .clk_core  (clk_core),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_root  (clk_root)
  );

  izoard_reset #(
    .PARTITIONS (PARTITIONS)
  ) u_reset (
    .clk             (clk_root),
    .rst_n           (rst_n),
    .top_rst_n       (top_rst_n),
    .port_rst_n      (port_rst_n),
    .partition_rst_n (partition_rst_n),
    .credit_enable   (credit_enable)
  );

  // ---------------------------------------------------------------------------
  // Clocks of the west side, the east side and the counters
  // ---------------------------------------------------------------------------

  // Each side, and the counters, run on a gate of the root clock that closes
  // when nothing is offered, held or owed there. The west gate opens in the
  // cycle in which a beat is offered, because the ingress register must take
  // it at once. The east gate stays open for the cycle after every partition
  // clock edge, since a partition can only send a result on its own edge.
  // Each enable is made from signals of its own column only.
  logic clk_west;
  logic clk_east;
  logic clk_counters;
  logic west_enable;
  logic east_enable;
  logic counters_enable;
  logic ingress_busy;
  logic egress_busy;

  izoard_clock_gate u_west_gate (
    .clk         (clk_root),
    .enable      (west_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_west)
  );

  izoard_clock_gate u_east_gate (
    .clk         (clk_root),
    .enable      (east_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_east)
  );

  izoard_clock_gate u_counters_gate (
    .clk         (clk_root),
    .enable      (counters_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_counters)
  );

  // ---------------------------------------------------------------------------
  // Ingress and hash
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_ready;
  logic [1:0]   beat_type;
  logic [3:0]   beat_lane_valid;
  logic [255:0] beat_key;
  logic [127:0] beat_row_id;
  logic         leave;
  logic         hash_valid;
  logic [1:0]   hash_type;
  logic         hash_command;
  logic         hash_clear;
  logic         hash_read_counters;
  logic         hash_unknown;
  logic         hash_reserved;
  logic [3:0]   hash_rows;
  logic [3:0]   hash_destination [PARTITIONS];
  logic [4:1]   hash_need [PARTITIONS];
  logic [60:0]  hash_value [4];
  logic [31:0]  hash_row_id [4];
  logic         hash_config;
  logic         clear_leave;
  logic         drained;

  izoard_ingress u_ingress (
    .clk             (clk_west),
    .rst_n           (top_rst_n),
    .port_rst_n      (port_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_type         (in_type),
    .in_lane_valid   (in_lane_valid),
    .in_key          (in_key),
    .in_row_id       (in_row_id),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_type       (beat_type),
    .beat_lane_valid (beat_lane_valid),
    .beat_key        (beat_key),
    .beat_row_id     (beat_row_id),
    .hash_config     (hash_config),
    .clear_leave     (clear_leave),
    .drained         (drained),
    .busy            (ingress_busy)
  );

  izoard_hash #(
    .PARTITIONS (PARTITIONS)
  ) u_hash (
    .clk                (clk_west),
    .rst_n              (top_rst_n),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_type          (beat_type),
    .beat_lane_valid    (beat_lane_valid),
    .beat_key           (beat_key),
    .beat_row_id        (beat_row_id),
    .leave              (leave),
    .hash_valid         (hash_valid),
    .hash_type          (hash_type),
    .hash_command       (hash_command),
    .hash_clear         (hash_clear),
    .hash_read_counters (hash_read_counters),
    .hash_unknown       (hash_unknown),
    .hash_reserved      (hash_reserved),
    .hash_rows          (hash_rows),
    .hash_destination   (hash_destination),
    .hash_need          (hash_need),
    .hash_value         (hash_value),
    .hash_row_id        (hash_row_id)
  );

  assign hash_config = hash_valid && (hash_command || hash_unknown);
  assign clear_leave = leave && hash_clear;

  // ---------------------------------------------------------------------------
  // Crossbar and request links
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0] queue_pop;
  logic [PARTITIONS-1:0] queue_nonempty;
  logic [1:0]            queue_type [PARTITIONS];
  logic [92:0]           queue_data [PARTITIONS];
  logic [PARTITIONS-1:0] credits_home;
  logic [PARTITIONS-1:0] clock_request;
  logic                  event_beat;
  logic [2:0]            event_right_rows;
  logic [2:0]            event_left_rows;
  logic                  event_command;
  logic                  event_reserved;
  logic                  event_unknown;
  logic                  event_read_counters;
  logic                  event_clear;
  logic                  events_pending;
  logic                  response_done;
  logic                  response_busy;

  izoard_crossbar #(
    .PARTITIONS (PARTITIONS),
    .DEPTH      (8)
  ) u_crossbar (
    .clk                 (clk_west),
    .rst_n               (top_rst_n),
    .hash_valid          (hash_valid),
    .hash_type           (hash_type),
    .hash_command        (hash_command),
    .hash_clear          (hash_clear),
    .hash_read_counters  (hash_read_counters),
    .hash_unknown        (hash_unknown),
    .hash_reserved       (hash_reserved),
    .hash_rows           (hash_rows),
    .hash_destination    (hash_destination),
    .hash_need           (hash_need),
    .hash_value          (hash_value),
    .hash_row_id         (hash_row_id),
    .leave               (leave),
    .pop                 (queue_pop),
    .nonempty            (queue_nonempty),
    .head_type           (queue_type),
    .head_data           (queue_data),
    .event_beat          (event_beat),
    .event_right_rows    (event_right_rows),
    .event_left_rows     (event_left_rows),
    .event_command       (event_command),
    .event_reserved      (event_reserved),
    .event_unknown       (event_unknown),
    .event_read_counters (event_read_counters),
    .event_clear         (event_clear),
    .events_pending      (events_pending),
    .response_done       (response_done),
    .response_busy       (response_busy)
  );

  logic [PARTITIONS-1:0] req_valid;
  logic [PARTITIONS-1:0] req_credit;
  logic [1:0]            req_type [PARTITIONS];
  logic [60:0]           req_hash [PARTITIONS];
  logic [31:0]           req_row_id [PARTITIONS];

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_link
    izoard_request_link u_request_link (
      .clk           (clk_west),
      .rst_n         (top_rst_n),
      .incoming      (hash_valid && hash_need[k][1]),
      .nonempty      (queue_nonempty[k]),
      .head_type     (queue_type[k]),
      .head_data     (queue_data[k]),
      .pop           (queue_pop[k]),
      .req_valid     (req_valid[k]),
      .req_credit    (req_credit[k]),
      .req_type      (req_type[k]),
      .req_hash      (req_hash[k]),
      .req_row_id    (req_row_id[k]),
      .credits_home  (credits_home[k]),
      .clock_request (clock_request[k])
    );
  end

  assign drained = (&credits_home) && !(|queue_nonempty);

  assign west_enable = !port_rst_n || in_valid || ingress_busy || hash_valid || (|clock_request) || events_pending
                    || response_busy;

  // ---------------------------------------------------------------------------
  // Result links and merge queues
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0] res_valid;
  logic [PARTITIONS-1:0] res_credit;
  logic [1:0]            res_type [PARTITIONS];
  logic [60:0]           res_hash [PARTITIONS];
  logic [31:0]           res_row_id [PARTITIONS];
  logic [PARTITIONS-1:0] head_valid;
  logic [1:0]            head_type [PARTITIONS];
  logic [60:0]           head_hash [PARTITIONS];
  logic [31:0]           head_row_id [PARTITIONS];
  logic [PARTITIONS-1:0] lane_pop;
  logic [PARTITIONS-1:0] spill_pop;
  logic [PARTITIONS-1:0] credits_pending;
  logic [PARTITIONS-1:0] merge_busy;

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_merge
    izoard_merge_queue u_merge_queue (
      .clk             (clk_east),
      .rst_n           (top_rst_n),
      .credit_enable   (credit_enable),
      .res_valid       (res_valid[k]),
      .res_credit      (res_credit[k]),
      .res_type        (res_type[k]),
      .res_hash        (res_hash[k]),
      .res_row_id      (res_row_id[k]),
      .head_valid      (head_valid[k]),
      .head_type       (head_type[k]),
      .head_hash       (head_hash[k]),
      .head_row_id     (head_row_id[k]),
      .pop             (lane_pop[k] || spill_pop[k]),
      .credits_pending (credits_pending[k]),
      .busy            (merge_busy[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic [2:0]  emitted;
  logic        spilled;
  logic        response_valid;
  logic [31:0] response_value;
  logic [31:0] response_row_id;
  logic        response_pop;
  logic        packer_busy;
  logic        spill_busy;
  logic        counters_active;
  logic        clocks_running;

  izoard_lane_packer #(
    .PARTITIONS (PARTITIONS)
  ) u_lane_packer (
    .clk         (clk_east),
    .rst_n       (top_rst_n),
    .port_rst_n  (port_rst_n),
    .head_valid  (head_valid),
    .head_type   (head_type),
    .head_row_id (head_row_id),
    .pop         (lane_pop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_row_id  (out_row_id),
    .transferred (emitted),
    .busy        (packer_busy)
  );

  izoard_spill_lane #(
    .PARTITIONS (PARTITIONS)
  ) u_spill_lane (
    .clk             (clk_east),
    .rst_n           (top_rst_n),
    .port_rst_n      (port_rst_n),
    .head_valid      (head_valid),
    .head_type       (head_type),
    .head_hash       (head_hash),
    .head_row_id     (head_row_id),
    .pop             (spill_pop),
    .response_valid  (response_valid),
    .response_value  (response_value),
    .response_row_id (response_row_id),
    .response_pop    (response_pop),
    .spill_valid     (spill_valid),
    .spill_ready     (spill_ready),
    .spill_type      (spill_type),
    .spill_key       (spill_key),
    .spill_row_id    (spill_row_id),
    .spilled         (spilled),
    .busy            (spill_busy)
  );

  izoard_counters u_counters (
    .clk                 (clk_counters),
    .event_clk           (clk_root),
    .rst_n               (top_rst_n),
    .event_beat          (event_beat),
    .event_right_rows    (event_right_rows),
    .event_left_rows     (event_left_rows),
    .event_command       (event_command),
    .event_reserved      (event_reserved),
    .event_unknown       (event_unknown),
    .event_read_counters (event_read_counters),
    .event_clear         (event_clear),
    .egress_valid        ((|out_valid) || spill_valid),
    .emitted             (emitted),
    .spilled             (spilled),
    .active              (counters_active),
    .response_valid      (response_valid),
    .response_value      (response_value),
    .response_row_id     (response_row_id),
    .response_pop        (response_pop),
    .response_done       (response_done)
  );

  // ---------------------------------------------------------------------------
  // Partition clock gates
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0] partition_busy;
  logic [PARTITIONS-1:0] stat_idle;
  logic [PARTITIONS-1:0] gate_enable;
  logic [PARTITIONS-1:0] partition_clk;

  assign partition_busy = clock_request | credits_pending;

  izoard_gate_control #(
    .PARTITIONS (PARTITIONS)
  ) u_gate_control (
    .clk             (clk_root),
    .rst_n           (top_rst_n),
    .partition_rst_n (partition_rst_n),
    .busy            (partition_busy),
    .stat_idle       (stat_idle),
    .gate_enable     (gate_enable),
    .clocks_running  (clocks_running)
  );

  // East side and counter enables. The counters take each event from their
  // input registers and each egress transfer, and the spill lane takes their
  // response beats.
  assign egress_busy     = (|merge_busy) || packer_busy || spill_busy;
  assign east_enable     = !port_rst_n || clocks_running || egress_busy || response_valid;
  assign counters_enable = !port_rst_n || (|out_valid) || spill_valid || counters_active;

  izoard_clock_gate u_partition_gate_0 (
    .clk         (clk_root),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[0])
  );

  izoard_clock_gate u_partition_gate_1 (
    .clk         (clk_root),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[1])
  );

  izoard_clock_gate u_partition_gate_2 (
    .clk         (clk_root),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[2])
  );

  izoard_clock_gate u_partition_gate_3 (
    .clk         (clk_root),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[3])
  );

  izoard_clock_gate u_partition_gate_4 (
    .clk         (clk_root),
    .enable      (gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[4])
  );

  izoard_clock_gate u_partition_gate_5 (
    .clk         (clk_root),
    .enable      (gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[5])
  );

  izoard_clock_gate u_partition_gate_6 (
    .clk         (clk_root),
    .enable      (gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[6])
  );

  izoard_clock_gate u_partition_gate_7 (
    .clk         (clk_root),
    .enable      (gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (partition_clk[7])
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  izoard_partition u_partition_0 (
    .clk_core   (partition_clk[0]),
    .rst_n      (partition_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:0]),
    .scan_out   (scan_out[9:0]),
    .req_valid  (req_valid[0]),
    .req_credit (req_credit[0]),
    .req_type   (req_type[0]),
    .req_hash   (req_hash[0]),
    .req_row_id (req_row_id[0]),
    .res_valid  (res_valid[0]),
    .res_credit (res_credit[0]),
    .res_type   (res_type[0]),
    .res_hash   (res_hash[0]),
    .res_row_id (res_row_id[0]),
    .stat_idle  (stat_idle[0])
  );

  izoard_partition u_partition_1 (
    .clk_core   (partition_clk[1]),
    .rst_n      (partition_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:10]),
    .scan_out   (scan_out[19:10]),
    .req_valid  (req_valid[1]),
    .req_credit (req_credit[1]),
    .req_type   (req_type[1]),
    .req_hash   (req_hash[1]),
    .req_row_id (req_row_id[1]),
    .res_valid  (res_valid[1]),
    .res_credit (res_credit[1]),
    .res_type   (res_type[1]),
    .res_hash   (res_hash[1]),
    .res_row_id (res_row_id[1]),
    .stat_idle  (stat_idle[1])
  );

  izoard_partition u_partition_2 (
    .clk_core   (partition_clk[2]),
    .rst_n      (partition_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:20]),
    .scan_out   (scan_out[29:20]),
    .req_valid  (req_valid[2]),
    .req_credit (req_credit[2]),
    .req_type   (req_type[2]),
    .req_hash   (req_hash[2]),
    .req_row_id (req_row_id[2]),
    .res_valid  (res_valid[2]),
    .res_credit (res_credit[2]),
    .res_type   (res_type[2]),
    .res_hash   (res_hash[2]),
    .res_row_id (res_row_id[2]),
    .stat_idle  (stat_idle[2])
  );

  izoard_partition u_partition_3 (
    .clk_core   (partition_clk[3]),
    .rst_n      (partition_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:30]),
    .scan_out   (scan_out[39:30]),
    .req_valid  (req_valid[3]),
    .req_credit (req_credit[3]),
    .req_type   (req_type[3]),
    .req_hash   (req_hash[3]),
    .req_row_id (req_row_id[3]),
    .res_valid  (res_valid[3]),
    .res_credit (res_credit[3]),
    .res_type   (res_type[3]),
    .res_hash   (res_hash[3]),
    .res_row_id (res_row_id[3]),
    .stat_idle  (stat_idle[3])
  );

  izoard_partition u_partition_4 (
    .clk_core   (partition_clk[4]),
    .rst_n      (partition_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[49:40]),
    .scan_out   (scan_out[49:40]),
    .req_valid  (req_valid[4]),
    .req_credit (req_credit[4]),
    .req_type   (req_type[4]),
    .req_hash   (req_hash[4]),
    .req_row_id (req_row_id[4]),
    .res_valid  (res_valid[4]),
    .res_credit (res_credit[4]),
    .res_type   (res_type[4]),
    .res_hash   (res_hash[4]),
    .res_row_id (res_row_id[4]),
    .stat_idle  (stat_idle[4])
  );

  izoard_partition u_partition_5 (
    .clk_core   (partition_clk[5]),
    .rst_n      (partition_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[59:50]),
    .scan_out   (scan_out[59:50]),
    .req_valid  (req_valid[5]),
    .req_credit (req_credit[5]),
    .req_type   (req_type[5]),
    .req_hash   (req_hash[5]),
    .req_row_id (req_row_id[5]),
    .res_valid  (res_valid[5]),
    .res_credit (res_credit[5]),
    .res_type   (res_type[5]),
    .res_hash   (res_hash[5]),
    .res_row_id (res_row_id[5]),
    .stat_idle  (stat_idle[5])
  );

  izoard_partition u_partition_6 (
    .clk_core   (partition_clk[6]),
    .rst_n      (partition_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[69:60]),
    .scan_out   (scan_out[69:60]),
    .req_valid  (req_valid[6]),
    .req_credit (req_credit[6]),
    .req_type   (req_type[6]),
    .req_hash   (req_hash[6]),
    .req_row_id (req_row_id[6]),
    .res_valid  (res_valid[6]),
    .res_credit (res_credit[6]),
    .res_type   (res_type[6]),
    .res_hash   (res_hash[6]),
    .res_row_id (res_row_id[6]),
    .stat_idle  (stat_idle[6])
  );

  izoard_partition u_partition_7 (
    .clk_core   (partition_clk[7]),
    .rst_n      (partition_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[79:70]),
    .scan_out   (scan_out[79:70]),
    .req_valid  (req_valid[7]),
    .req_credit (req_credit[7]),
    .req_type   (req_type[7]),
    .req_hash   (req_hash[7]),
    .req_row_id (req_row_id[7]),
    .res_valid  (res_valid[7]),
    .res_credit (res_credit[7]),
    .res_type   (res_type[7]),
    .res_hash   (res_hash[7]),
    .res_row_id (res_row_id[7]),
    .stat_idle  (stat_idle[7])
  );

  // The top's own chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_FIRST] = '0;

endmodule
