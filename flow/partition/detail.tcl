# ===========================================================================
# detail.tcl  Partition detailed route, antenna check and fill
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries $::env(CORNERS)
read_db $results_dir/route.odb
read_constraints 1

set_routing_layers -signal M2-M5 -clock M2-M5

# ===========================================================================
# Detailed route
# ===========================================================================

detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top \
  -droute_end_iter $route_iterations \
  -output_drc $reports_dir/detail_drc.rpt \
  -verbose 1

# ===========================================================================
# Antennas
# ===========================================================================

# ASAP7's technology LEF holds no antenna rules, so the check is expected
# to find nothing; it still runs so that a changed LEF shows
set antenna_count [check_antennas -report_file $reports_dir/detail_antenna.rpt]
utl::info FLW 501 "detail: $antenna_count antenna violations"

# ===========================================================================
# Fill
# ===========================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results_dir/detail.odb
write_def $results_dir/detail.def

# ===========================================================================
# Timing on extracted parasitics
# ===========================================================================

# Extraction drops the router's patches, so it comes after the database
# and DEF are written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/detail.spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports_dir/detail_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/detail_hold.rpt
report_clock_skew -digits 1 > $reports_dir/detail_skew.rpt
report_corners detail
