# ===========================================================================
# route.tcl  Partition global route, its checks and timing repair
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries $::env(CORNERS)
read_db $results_dir/cts.odb
read_constraints 1

set_routing_layers -signal M2-M5 -clock M2-M5

# ===========================================================================
# Global route
# ===========================================================================

foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# The channels beside the banks are kept for the banks' own pin wires, so
# buses between the bands are pushed onto M5 over the banks
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getBBox
}]
set band_y0 [expr {[tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]] / double($units)}]
set band_y1 [expr {[tcl::mathfunc::max {*}[lmap box $banks { $box yMax }]] / double($units)}]
set core [$block getCoreArea]
set edges [lsort -real -unique [concat [expr {[$core xMin] / double($units)}] [expr {[$core xMax] / double($units)}] \
  [lmap box $banks { expr {[$box xMin] / double($units)} }] [lmap box $banks { expr {[$box xMax] / double($units)} }]]]
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  set covered 0
  foreach box $banks {
    if {[$box xMin] <= round($x0 * $units) && [$box xMax] >= round($x1 * $units)} {
      set covered 1
    }
  }
  if {$covered} continue
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment [list $x0 $band_y0 $x1 $band_y1] -layer $layer -adjustment $gap_adjustment
  }
}

global_route \
  -congestion_report_file $reports_dir/congestion.rpt \
  -allow_congestion \
  -verbose

# ===========================================================================
# Timing repair on global routes
# ===========================================================================

estimate_parasitics -global_routing
report_corners route_before_repair

# Each repair is followed by legalization, and the nets that either changed
# are routed again before the next one is timed
proc route_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports_dir/congestion.rpt -allow_congestion
  estimate_parasitics -global_routing
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
route_changes

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
route_changes

# A second round takes what the new routes of the first one broke. Its hold
# cells had been left driving long SRAM write data wires, with 0.45 ns edges
# at SS, so design rules are repaired once more behind them.
report_corners route_first_repair
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
route_changes
check_placement -verbose

# ===========================================================================
# Checks and reports
# ===========================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/route_electrical.rpt
report_clock_skew -digits 1 > $reports_dir/route_skew.rpt
report_corners route
report_design_area

write_db $results_dir/route.odb
write_def $results_dir/route.def

# ===========================================================================
# Track use in the bank gaps
# ===========================================================================

source [file join [file dirname [info script]] gap_tracks.tcl]
