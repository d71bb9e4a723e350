# ===========================================================================
# eco.tcl  Repair ECO on the routed top, final files
# ===========================================================================

source flow/top/config.tcl

# ---------------------------------------------------------------------------
# ECO settings
# ---------------------------------------------------------------------------

# Sign-off read the round E layout's setup 26 ps worse than this flow's own
# extraction, and its slew 0.1 ns over on 23 long wires that the margins of
# placement had passed, so both are repaired here on the routed wires with
# margins that cover that gap.
set eco_setup_margin 30
set eco_hold_margin  5
set eco_slew_margin  15
set eco_cap_margin   15

read_db $build_dir/6_final.odb
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]

# The detailed route's own extraction, read back rather than made again,
# since extraction in this session would drop the router's patches
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_corners 7_eco_before
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_eco_before_drv.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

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

remove_fillers
set before [pin_places]
set routed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend routed_cells $inst
  }
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

# Hold is mended with a small margin: at the flow's 10 ps on an earlier
# round the repair put 8,055 delay cells into the routed layout, and its
# detailed route did not close
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# Cells that the repair left alone stay where they are routed
foreach inst $routed_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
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
utl::info FLW 61 "eco: $rerouted nets routed again"

global_route -end_incremental -allow_congestion
detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top \
  -output_drc $build_dir/reports/7_eco_drc.rpt \
  -droute_end_iter $route_iterations
filler_placement $fill_cells
global_connect
check_placement -verbose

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
