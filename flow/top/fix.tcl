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

# ---------------------------------------------------------------------------
# Early launch of the request links
# ---------------------------------------------------------------------------

# A request link's registers sit behind a clock gate of their own, which
# the column's tree clocks through two more buffers, and they launch across
# the die into a partition pin. Where a partition's inputs have less setup
# slack at SS than the link margin, each clock gate whose registers launch
# into them takes its clock from one buffer higher in the column's tree, or
# two, as far as the paths into its registers, its enable and the hold of
# what its registers launch allow. The margin covers the difference between
# the router's extraction and sign-off's on these links (up to 16 ps on the
# layout of the partition views with parasitics) and leaves the margin stage
# no partition to clock later for them.
set link_margin     30.0
set link_levels     2
set link_hold_floor 10.0
# The next register on a scan chain keeps its hold in shift by hold cells,
# about this much at FF each; this functional session does not time shift
set link_hold_step  9.0
set link_hold_cell  HB1xp67_ASAP7_75t_L

proc is_buffer {cell} {
  return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

proc is_register {cell} {
  return [regexp {^(SDF|DFF)} [get_property $cell ref_name]]
}

# The single driver of a pin's net, or ""
proc net_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [expr {[llength $driver] == 1 ? $driver : ""}]
}

# The nearest clock gate above a register, through buffers only
proc register_gate {cell} {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  for {set step 0} {$step < 8} {incr step} {
    set driver [net_driver $pin]
    if {$driver eq ""} { return "" }
    set source [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $source ref_name]]} { return $source }
    if {![is_buffer $source]} { return "" }
    set pin [get_pins -of_objects $source -filter "direction == input"]
  }
  return ""
}

# The registers that a clock gate clocks through buffers, or "" when it
# clocks anything else
proc gated_registers {gate} {
  set registers {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_buffer $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[is_register $cell] && [get_property $pin lib_pin_name] eq "CLK"} {
        lappend registers $cell
      } else {
        return ""
      }
    }
  }
  return $registers
}

proc worst_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# The scan inputs that a register's outputs reach through buffers
proc scan_successors {cell} {
  set found {}
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend found $pin
      } elseif {[is_buffer $load]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
      }
    }
  }
  return $found
}

# Hold at FF of the paths that registers launch to ends other than scan
# inputs, since scan successors take hold cells of their own below
proc launch_hold {registers} {
  set worst 1e9
  foreach path [find_timing_paths -from $registers -path_delay min -corner fast \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port] && [get_property $end lib_pin_name] eq "SI"} continue
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

eco_begin

# The late partition inputs, and the clock gate behind each register that
# launches into them
set link_gates [dict create]
foreach partition [get_cells -filter "ref_name == izoard_partition" *] {
  foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk_core" || [string match scan_* $name]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $link_margin} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell eq "" || ![is_register $cell]} continue
      set gate [register_gate $cell]
      if {$gate eq ""} {
        utl::warn FLW 120 [format "fix: %s launches into %s (%.1f ps) without a clock gate of its own" \
          [get_full_name $cell] [get_full_name $pin] $slack]
        continue
      }
      set gate_name [get_full_name $gate]
      set need [expr {$link_margin - $slack}]
      if {![dict exists $link_gates $gate_name] || [dict get $link_gates $gate_name] < $need} {
        dict set link_gates $gate_name $need
      }
    }
  }
}

set early [dict create]
dict for {gate_name need} $link_gates {
  set gate [get_cells [string map {[ \\[ ] \\]} $gate_name]]
  set registers [gated_registers $gate]
  if {![llength $registers]} {
    utl::warn FLW 121 "fix: $gate_name also clocks cells other than registers, left as it is"
    continue
  }
  # Setup that the paths into the registers and the gate's enable can give,
  # and the hold at FF of what the registers launch
  set inputs [get_pins -of_objects $registers -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(CLK|SI|SE)$}]
  set capture [expr {min([worst_slack [get_pins [lmap name $inputs { string map {[ \\[ ] \\]} $name }]] slack_max], \
    [worst_slack [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_max])}]
  set launch_hold [launch_hold $registers]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set base      [get_property $clock_pin arrival_max]
  set base_fast [get_property $clock_pin arrival_min]
  set chosen ""
  set pin $clock_pin
  for {set level 1} {$level <= $link_levels} {incr level} {
    set driver [net_driver $pin]
    if {$driver eq "" || ![is_buffer [get_cells -of_objects $driver]]} break
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set gain      [expr {$base - [get_property $pin arrival_max]}]
    set gain_fast [expr {$base_fast - [get_property $pin arrival_min]}]
    if {$capture - $gain < $link_margin || $launch_hold - $gain_fast < $link_hold_floor} break
    set chosen [list $pin $gain $gain_fast $level]
    if {$gain >= $need} break
  }
  if {$chosen eq ""} {
    utl::warn FLW 122 [format "fix: %s needs %.1f ps, its registers' inputs give %.1f ps, their launches %.1f ps of hold" \
      $gate_name $need $capture $launch_hold]
    continue
  }
  lassign $chosen pin gain gain_fast level
  if {$gain < $need} {
    utl::warn FLW 123 [format "fix: %s needs %.1f ps, %d levels up give %.1f ps" $gate_name $need $level $gain]
  }
  dict set early $gate_name [list $clock_pin $pin $gain $gain_fast $registers]
  utl::info FLW 124 [format "fix: %s, %d registers, %d levels up, %.1f ps earlier at SS, %.1f ps at FF (%.1f ps asked)" \
    $gate_name [llength $registers] $level $gain $gain_fast $need]
}

# Each register's earlier launch at FF, for the scan successors' hold
set moved [dict create]
dict for {gate_name item} $early {
  lassign $item clock_pin pin gain gain_fast registers
  foreach cell $registers {
    dict set moved [get_full_name $cell] $gain_fast
  }
}
set successors [dict create]
dict for {cell_name gain_fast} $moved {
  foreach pin [scan_successors [get_cells [string map {[ \\[ ] \\]} $cell_name]]] {
    set load [get_full_name [get_cells -of_objects $pin]]
    set lost [expr {$gain_fast - ([dict exists $moved $load] ? [dict get $moved $load] : 0.0)}]
    if {$lost <= 0.0} continue
    set pin_name [get_full_name $pin]
    if {![dict exists $successors $pin_name] || [dict get $successors $pin_name] < $lost} {
      dict set successors $pin_name $lost
    }
  }
}

# The gates move up, and each scan successor takes its hold cells
dict for {gate_name item} $early {
  lassign $item clock_pin pin
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net [[sta::sta_to_db_pin $pin] getNet]
  $iterm disconnect
  $iterm connect $net
}
unset_dont_use $link_hold_cell
set padded 0
dict for {pin_name lost} $successors {
  set count [expr {int(ceil($lost / $link_hold_step))}]
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell $link_hold_cell -load_pins [get_pins [string map {[ \\[ ] \\]} $pin_name]] \
      -buffer_name link_scan_hold -net_name link_scan_hold
    incr padded
  }
}
set_dont_use $hold_cells
utl::info FLW 125 "fix: [dict size $early] clock gates moved up, $padded hold cells on [dict size $successors] scan inputs"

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
