# ===========================================================================
# final.tcl  Top-level detailed route, fill and final views
# ===========================================================================

source flow/top/config.tcl

read_db $build_dir/5_route.odb
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

read_guides $build_dir/5_route.guide
detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top \
  -output_drc $build_dir/reports/6_final_drc.rpt \
  -droute_end_iter 64

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
report_corners 6_final
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > $build_dir/reports/6_final_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 -include_internal_latency \
    > $build_dir/reports/6_final_latency_$corner.rpt
}
report_wire_length -detailed_route -summary > $build_dir/reports/6_final_wires.rpt
