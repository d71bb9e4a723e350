# ===========================================================================
# limits.tcl  Slew and load limits of the routed top, last
# ===========================================================================

source flow/top/config.tcl
source flow/top/eco_route.tcl

# The stages after the last repair route nets again beside the links, which
# moves their coupling: on the layout of commit d32eb6f one partition output
# wire ended 1.8 ps over the kit's 320 ps slew limit at SS in sign-off (the
# router's extraction read 319.0 ps, OpenROAD's 321.9 ps). Every pin within
# a margin of the limit on the router's extraction has the driver of its net
# sized up, one size at a time, and the stage stops if a pin is still over
# the margin once routed.
set limits_slew   304.0
set limits_rounds 4

read_db $build_dir/7_4_enable.odb
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]
set_max_transition $limits_slew [current_design]

proc stop {message} {
  utl::warn FLW 140 "limits: $message"
  exit 1
}

proc routed_clean {report} {
  if {![file exists $report]} {
    stop "no route report $report"
  }
  if {[file size $report] > 0} {
    stop "the route left violations, see $report"
  }
}

proc router_extraction {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

# The cells that drive a net with a pin over its slew or load limit
proc over_limit {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set cells {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      stop "unparsed pin $name in the limit report"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {![get_property $cell is_macro]} {
        lappend cells [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $cells]
}

# The smallest larger cell of the same function that the flow may use
proc larger_cell {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  set area [get_property $lib_cell area]
  set chosen ""
  foreach candidate [sta::find_equiv_cells $lib_cell] {
    set name [get_name $candidate]
    if {![string match *_ASAP7_75t_L $name]} continue
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred || [get_property $candidate area] <= $area} continue
    if {$chosen eq "" || [get_property $candidate area] < [get_property $chosen area]} {
      set chosen $candidate
    }
  }
  return $chosen
}

router_extraction
set drivers [over_limit]
utl::info FLW 141 "limits: [llength $drivers] drivers of pins within the margin of their limits"
if {[llength $drivers]} {
  eco_begin
  for {set round 1} {$round <= $limits_rounds} {incr round} {
    set sized 0
    foreach name $drivers {
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set larger [larger_cell $cell]
      if {$larger eq ""} continue
      utl::info FLW 142 "limits: $name [get_property $cell ref_name] -> [get_name $larger]"
      # Pin drivers and trunk cells are held against repair; they stay held
      set held [[$::block findInst $name] isDoNotTouch]
      if {$held} {
        unset_dont_touch $cell
      }
      replace_cell $cell $larger
      if {$held} {
        set_dont_touch $cell
      }
      incr sized
    }
    set drivers [over_limit]
    if {!$sized || ![llength $drivers]} break
  }
  eco_legalize
  eco_end limits $build_dir/reports/7_5_limits_drc.rpt
  routed_clean $build_dir/reports/7_5_limits_drc.rpt
  router_extraction
  set drivers [over_limit]
  if {[llength $drivers]} {
    stop "[llength $drivers] drivers still within the margin once routed: $drivers"
  }
}
report_check_types -max_slew -max_capacitance > $build_dir/reports/7_5_limits.rpt

# ports.tcl takes this database.
write_db $build_dir/7_5_limits.odb
