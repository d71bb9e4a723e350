# ===========================================================================
# eco.tcl  Repair ECO on the routed top, final files
# ===========================================================================

source flow/top/config.tcl

# ---------------------------------------------------------------------------
# ECO settings
# ---------------------------------------------------------------------------

# Sign-off read the round F layout's worst request link 47 ps worse than
# this flow's own extraction, and two slew pins of the repaired nets 9 ps
# over, so both are repaired here on the routed wires with margins that
# cover that gap.
set eco_setup_margin 50
set eco_hold_margin  5
set eco_slew_margin  20
set eco_cap_margin   15

# The func constraints cut the scan inputs, so their hold is mended here by
# one more delay cell at each chain head that a scan input reaches through
# buffers and the delay cells of placement: one head missed shift hold by
# 9.6 ps at SS
set eco_scan_in_delays 1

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

# The route stage's capacities, the spine's M6 cut included: without them
# the rerouted links crowded the spine's M6 and the detailed route stopped
# at 68,841 violations
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dbu   [$block getDbUnitsPerMicron]
set boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set spine_low  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]] / double($dbu)}]
set spine_high [expr {[tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]] / double($dbu)}]
set row_west   [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}]
set row_east   [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}]
set_global_routing_region_adjustment [list $row_west $spine_low $row_east $spine_high] \
  -layer M6 -adjustment $spine_m6_adjustment

global_route -start_incremental

# Chain heads behind the scan inputs
set heads {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend heads "[$inst getName]/SI"
      }
    }
  }
}
foreach head $heads {
  set pin [get_pins [get_full_name [get_cells [lindex [split $head /] 0]]]/SI]
  for {set step 0} {$step < $eco_scan_in_delays} {incr step} {
    set_dont_touch [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name scan_in_delay -net_name scan_in_delay]
  }
}
utl::info FLW 63 "eco: [expr {[llength $heads] * $eco_scan_in_delays}] delay cells added ahead of [llength $heads] chain heads"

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
