# ===========================================================================
# cts.tcl  Partition clock tree
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries
read_db $results_dir/place.odb
read_constraints

set_routing_layers -signal M2-M5 -clock M2-M5

# ===========================================================================
# Clock tree
# ===========================================================================

# Clock wires are priced on the layer they will take, not the platform's
# average
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again over the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

detailed_placement
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports_dir/cts_skew.rpt
report_clock_latency -digits 1 > $reports_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $results_dir/cts.odb
write_def $results_dir/cts.def
