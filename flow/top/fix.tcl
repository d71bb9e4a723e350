# ===========================================================================
# fix.tcl  Last repair of the routed top on sign-off's parasitics
# ===========================================================================

source flow/top/config.tcl

# The repair ECO's layout, timed on OpenROAD's extraction of it (extract.tcl),
# which gives the nets the same resistors and capacitors as the sign-off
# command's. On the round 2 layout the router's own extraction read the worst
# request link 44 ps better than sign-off, and the flow's timer gave
# sign-off's figure once it read the sign-off parasitics: those give the long
# clock trunk and link wires more delay. The last misses are repaired here
# by sizing, with buffers only where slew asks for them, and hold cells.
set fix_setup_margin 15
set fix_hold_margin  3
set fix_slew_margin  5
set fix_cap_margin   5

read_db $build_dir/7_1_repair.odb
source $::env(REPAIR_HOOKS)
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FIX_SPEF)
}
report_corners 7_2_fix_before
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_2_fix_before_drv.rpt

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

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

eco_repair_effort
repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap \
  -skip_buffering -skip_cell_moves -skip_gate_cloning
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $fix_hold_margin
set_dont_use $hold_cells

foreach inst $routed_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $routed_cells {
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
utl::info FLW 65 "fix: $rerouted nets routed again"

global_route -end_incremental -allow_congestion
detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top \
  -output_drc $build_dir/reports/7_2_fix_drc.rpt \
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
