{
  "top": "izoard",
  "files": [
    "rtl/common/izoard_pkg.sv",
    "rtl/common/izoard_clock_gate.sv",
    "rtl/common/izoard_clock_mux.sv",
    "rtl/common/izoard_fifo.sv",
    "rtl/common/izoard_sram_256x128.sv",
    "rtl/common/izoard_sram_256x64.sv",
    "rtl/common/izoard_sync.sv",
    "rtl/partition/izoard_partition_pkg.sv",
    "rtl/partition/izoard_bank.sv",
    "rtl/partition/izoard_bank_arbiter.sv",
    "rtl/partition/izoard_bloom_stage.sv",
    "rtl/partition/izoard_distinct_compare.sv",
    "rtl/partition/izoard_insert_queue.sv",
    "rtl/partition/izoard_partition.sv",
    "rtl/partition/izoard_partition_counters.sv",
    "rtl/partition/izoard_partition_reset.sv",
    "rtl/partition/izoard_request_control.sv",
    "rtl/partition/izoard_result_link.sv",
    "rtl/partition/izoard_result_queue.sv",
    "rtl/partition/izoard_right_compare.sv",
    "rtl/partition/izoard_round_robin.sv",
    "rtl/partition/izoard_slot_match.sv",
    "rtl/top/izoard.sv",
    "rtl/top/izoard_capture_control.sv",
    "rtl/top/izoard_clock_root.sv",
    "rtl/top/izoard_config_decoder.sv",
    "rtl/top/izoard_counters.sv",
    "rtl/top/izoard_crossbar.sv",
    "rtl/top/izoard_crossbar_queue.sv",
    "rtl/top/izoard_gate_control.sv",
    "rtl/top/izoard_hash.sv",
    "rtl/top/izoard_ingress.sv",
    "rtl/top/izoard_lane_packer.sv",
    "rtl/top/izoard_merge_queue.sv",
    "rtl/top/izoard_request_link.sv",
    "rtl/top/izoard_reset.sv",
    "rtl/top/izoard_spill_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "izoard_tb",
    "files": [
      "tb/izoard_tb_pkg.sv",
      "tb/izoard_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +seed=1",
      "+test=spills +seed=2",
      "+test=backpressure +seed=3",
      "+test=commands +seed=4",
      "+test=clear_reprobe +seed=5",
      "+test=reset +seed=6",
      "+test=latency +seed=7",
      "+test=workload +seed=8",
      "+test=all_emitted +seed=9",
      "+test=overload +seed=10",
      "+test=random +seed=11",
      "+test=scan +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/izoard_model.py",
  "macros": [
    "izoard_partition",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/izoard_func.sdc",
      "constraints/izoard_shift.sdc",
      "constraints/izoard_capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
