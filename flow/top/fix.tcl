# ===========================================================================
# fix.tcl  Last repair of the routed top on sign-off's parasitics
# ===========================================================================

source flow/top/config.tcl
source flow/top/eco_route.tcl

# The repair ECO's layout, timed on OpenROAD's extraction of it (extract.tcl),
# which gives the nets the same resistors and capacitors as the sign-off
# command's. On the round 2 layout the router's own extraction read the worst
# request link 44 ps better than sign-off, and the flow's timer gave
# sign-off's figure once it read the sign-off parasitics: those give the long
# clock trunk and link wires more delay. The last misses are repaired here
# by sizing, with buffers only where slew asks for them, and hold cells.
# The hold margin stands just under zero: at zero or above, the hold repair
# also pads every end that meets hold narrowly, and on round 3 that put 1,157
# hold cells on ends that had no hold miss at FF (no violation before the
# repair, worst +5.0 ps), mostly on the ingress inputs, whose setup they cost.
set fix_setup_margin 15
set fix_hold_margin  -0.1
set fix_slew_margin  5
set fix_cap_margin   5

read_db $build_dir/7_1_repair.odb
source $::env(REPAIR_HOOKS)
read_timing_views {slow fast}

# The parasitics come before the constraints: the port budgets take as their
# reference the register nearest the mean clock arrival, and that register is
# chosen when the constraints are read. Read first, the constraints chose it
# from clock arrivals without wires, 19 ps earlier than sign-off's reference
# at SS, so the ingress inputs read 19 ps better in setup and worse in hold
# than sign-off reads them (round 3: +4.8 ps against -13.6 ps on
# u_ingress.main_beat[377]; -14.6 ps with this order).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FIX_SPEF)
}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]
report_corners 7_2_fix_before
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_2_fix_before_drv.rpt

# Slew and load misses are mended by sizing their drivers. The router's
# repair_design was used here first: on round 3 it met the three slew misses
# with 260 buffers, 259 of them against coupling on nets into or over the
# partitions, which no limit asks for; their wires fill the spine's M6, and
# in the next run with that repair the detailed route stopped at 20,359
# violations.
proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc dont_use_cell {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The next larger cell of the same function, or "" at the largest
proc next_size {lib_cell} {
  set area [get_property $lib_cell area]
  set best ""
  set best_area 0
  foreach cell [sta::find_equiv_cells $lib_cell] {
    set name [get_name $cell]
    if {[dont_use_cell $name]} continue
    if {![string match *_ASAP7_75t_L $name]} continue
    set cell_area [get_property $cell area]
    if {$cell_area <= $area} continue
    if {$best eq "" || $cell_area < $best_area} {
      set best $cell
      set best_area $cell_area
    }
  }
  return $best
}

proc size_for_limits {} {
  for {set round 1} {$round <= 6} {incr round} {
    set names [limit_violators]
    if {![llength $names]} break
    set drivers {}
    foreach name $names {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} continue
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    set sized 0
    foreach name [lsort -unique $drivers] {
      set inst [get_cells [string map {[ \\[ ] \\]} $name]]
      set lib_cell [get_lib_cells -of_objects $inst]
      if {[get_property $inst is_macro]} continue
      set larger [next_size $lib_cell]
      if {$larger eq ""} continue
      replace_cell $inst $larger
      utl::info FLW 66 "fix: $name [get_name $lib_cell] -> [get_name $larger] for its limits"
      incr sized
    }
    if {!$sized} break
  }
  utl::info FLW 67 "fix: [llength [limit_violators]] pins over their limits after sizing"
}

eco_begin

eco_repair_effort
repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap \
  -skip_buffering -skip_cell_moves -skip_gate_cloning
size_for_limits
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $fix_hold_margin
set_dont_use $hold_cells
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_2_fix_after_drv.rpt

eco_legalize
eco_end fix $build_dir/reports/7_2_fix_drc.rpt

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# write.tcl takes this database and writes the final files.
write_db $build_dir/7_2_fix.odb
