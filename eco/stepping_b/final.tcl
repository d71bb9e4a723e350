# ===========================================================================
# final.tcl  Timing repair of the stepping B patch, final database
# ===========================================================================

source [file join [file dirname [info script]] .. .. flow partition config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries $::env(CORNERS)
read_db $results_dir/detail.odb
read_constraints 1

set_routing_layers -signal M2-M5 -clock M2-M5
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# The patched route's own extraction, read back as the base ECO stage does
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results_dir/detail.spef
}
report_corners eco_b_before

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
utl::info FLW 801 [format "eco: patched setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# ===========================================================================
# Repair within the patch
# ===========================================================================

# Unlike the base ECO stage, hold is repaired to a small margin only: the
# base meets hold with less than the base margin at many ends, and padding
# them all would add far more cells than the patch. Setup repair first sizes
# and rebuilds cells without buffers. Only the ends that still miss then get
# buffers, since each buffer counts against the specification's limit on
# the ECO. The cells that the repair leaves alone are held in place while
# the changed ones are legalized.
set eco_hold_margin 5

# The repair times the changed nets on estimates, which came out some 5 ps
# kinder than the extraction of their routes
set eco_setup_margin 10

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

if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
  remove_fillers
  set before [pin_places]
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }

  global_route -start_incremental
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
  }
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning
  }
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  report_corners eco_b_repaired

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [pin_places]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 802 "eco: $rerouted nets routed again"

  global_route -end_incremental -allow_congestion
  detailed_route \
    -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top \
    -droute_end_iter $route_iterations \
    -output_drc $reports_dir/eco_drc.rpt \
    -verbose 1
  set antenna_count [check_antennas -report_file $reports_dir/eco_antenna.rpt]
  utl::info FLW 803 "eco: $antenna_count antenna violations"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  utl::info FLW 804 "eco: the patched design meets setup and hold, nothing to change"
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
