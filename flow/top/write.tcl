# ===========================================================================
# write.tcl  Final files of the routed top
# ===========================================================================

source flow/top/config.tcl

read_db $build_dir/7_6_ports.odb
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db      $build_dir/7_eco.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_corners 7_eco
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_eco_drv.rpt
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > $build_dir/reports/7_eco_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 -include_internal_latency \
    > $build_dir/reports/7_eco_latency_$corner.rpt
}
report_wire_length -detailed_route -summary > $build_dir/reports/7_eco_wires.rpt
