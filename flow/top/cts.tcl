# ===========================================================================
# cts.tcl  Top-level clock tree and timing repair at both corners
# ===========================================================================

source flow/top/config.tcl

read_db $build_dir/3_place.odb
read_timing_views {slow fast}
read_constraints
apply_routing_layers
set block [ord::get_db_block]
set_net_routing -layers $link_layers [get_nets [link_nets]]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The root cells stand fixed at the spine centre. The tree reaches every
# partition clock pin early by the partition's own insertion delay, which
# its timing view states.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# ---------------------------------------------------------------------------
# Port budgets behind the tree
# ---------------------------------------------------------------------------

read_constraints 1
estimate_parasitics -placement
report_corners 4_cts_before_repair

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_corners 4_cts
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1                     > $build_dir/reports/4_cts_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 -include_internal_latency \
                                                                 > $build_dir/reports/4_cts_latency_$corner.rpt
}
write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
