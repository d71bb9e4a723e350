# ===========================================================================
# eco.tcl  Timing ECO on the routed partition, final database
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries $::env(CORNERS)
read_db $results_dir/detail.odb
read_constraints 1

set_routing_layers -signal M2-M5 -clock M2-M5
set block [ord::get_db_block]

# The detailed route's own extraction, read back rather than made again,
# since extraction in this session would drop the router's patches
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results_dir/detail.spef
}
report_corners eco_before

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
utl::info FLW 601 [format "eco: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# ===========================================================================
# ECO round
# ===========================================================================

# Every signal net's pins with their places, to find the nets that the
# repair touched
proc pin_places {} {
  set places [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getMaster]@[$inst getLocation]@[$inst getOrient]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

if {$setup_slack < 0 || $hold_slack < 0} {
  remove_fillers
  set before [pin_places]
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend fixed_cells $inst
    }
  }

  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap
  }
  repair_timing -hold -hold_margin $hold_margin
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  # Cells that the repair left alone stay where they are routed
  foreach inst $fixed_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again
  set after [pin_places]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 602 "eco: $rerouted nets routed again"

  global_route -end_incremental -allow_congestion
  detailed_route \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top \
    -droute_end_iter $route_iterations \
    -output_drc $reports_dir/eco_drc.rpt \
    -verbose 1
  set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
  utl::info FLW 603 "eco: $antenna_count antenna violations"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  utl::info FLW 604 "eco: the routed design meets setup and hold, nothing to change"
}

# ===========================================================================
# Final database, DEF, netlist and constraints
# ===========================================================================

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_sdc $results_dir/final.sdc

# ===========================================================================
# Final timing on extracted parasitics
# ===========================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/final.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
report_clock_skew -digits 1 > $reports_dir/final_skew.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 1 > $reports_dir/final_latency_$corner.rpt
}
report_corners final
report_design_area
