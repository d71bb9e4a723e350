# ===========================================================================
# ports.tcl  Port registers' clock arrivals against the mean, last
# ===========================================================================

source flow/top/config.tcl
source flow/top/eco_route.tcl

# Integration notes, section 2: every register on a port path of the top is
# clocked within 50 ps of the mean clock arrival of the top's registers, at
# every corner, since the port budgets count from that mean. The stages
# before this one move clock pins and size cells beside the clock nets, and
# with them the mean and the port registers' arrivals, so this stage runs
# after the last of them and measures every port register as the clocks
# check of the sign-off measures it: the mean of the registers' clock
# latencies, each midway between the early and the late arrival, at each
# corner on the router's extraction of the routed layout.
#
# A port register later than the aim has the clock gate above it sized to
# the smallest equivalent cell that brings its registers within the aim, or
# where none does, to the one that clocks them earliest. One earlier than
# the aim below the mean takes delay cells ahead of a new buffer that drives
# its leaf's early registers, as in the repair ECO. The stage stops if a
# port register is still further than the limit from the mean once routed.
set ports_aim    35.0
set ports_limit  45.0
set ports_clock  clk_core

# A sized gate's registers launch earlier, which takes hold from the paths
# they launch: unpadded, u_hash.hash_row_id[39]/SI falls from +12.0 to +5.9
# ps at FF on the router's extraction. Each end of those paths keeps at least the
# smaller of this floor and its hold before the stage, by hold cells of
# about this much each at FF ahead of the end, where its setup allows.
set ports_hold_floor  10.0
set ports_hold_step   9.0
set ports_hold_cell   HB1xp67_ASAP7_75t_L
set ports_setup_floor 30.0

read_db $build_dir/7_5_limits.odb
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]

proc stop {message} {
  utl::warn FLW 150 "ports: $message"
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

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Registers that a functional data port reaches or that drive one: the
# clock, the reset and the scan ports aside, as the sign-off counts them in
# the func and capture modes
proc port_registers {} {
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq $::ports_clock || $name eq "rst_n" || [string match scan_* $name]} continue
    lappend found {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    lappend found {*}[get_fanin -to $port -startpoints_only -flat]
  }
  set registers [dict create]
  foreach pin $found {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    dict set registers [get_full_name $cell]/CLK 1
  }
  return [dict keys $registers]
}

# {corner {pin offset}}: each port register's latency less the mean of the
# top's registers, in ps, at each corner, from the sign-off helper that the
# constraints source (its latencies are midway between early and late)
proc port_offsets {names} {
  set found [::clock_arrival::sinks $::ports_clock]
  if {![dict size $found]} {
    stop "no clock latencies measured for $::ports_clock"
  }
  set offsets [dict create]
  set means [dict create]
  dict for {corner pins} $found {
    set mean [::clock_arrival::mean $pins]
    dict set means $corner $mean
    set by_name [dict create]
    dict for {pin latency} $pins {
      dict set by_name [get_full_name $pin] $latency
    }
    foreach name $names {
      if {![dict exists $by_name $name]} {
        stop "port register clock pin $name has no measured latency at $corner"
      }
      dict set offsets $corner $name [expr {[dict get $by_name $name] - $mean}]
    }
  }
  set ::ports_means $means
  return [list $offsets $means]
}

# One pin's latency at a corner, midway between early and late, as above
proc pin_latency {name corner} {
  set head "($::ports_clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins [escaped $name]]]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    stop "no rising clock arrival at $name at $corner"
  }
  return [expr {($early + $late) / 2 - $::ports_rise}]
}

# The worst offset of each sign, and the pin, over all corners
proc report_offsets {label offsets means} {
  set worst 0.0
  dict for {corner pins} $offsets {
    set sorted [lsort -real -stride 2 -index 1 $pins]
    set early_pin [lindex $sorted 0]
    set early     [lindex $sorted 1]
    set late_pin  [lindex $sorted end-1]
    set late      [lindex $sorted end]
    utl::info FLW 151 [format "ports: %s, %s: %d port registers, mean %.1f ps, latest %+.1f ps (%s), earliest %+.1f ps (%s)" \
      $label $corner [dict size $pins] [dict get $means $corner] $late $late_pin $early $early_pin]
    set worst [expr {max($worst, abs($late), abs($early))}]
  }
  return $worst
}

# Port registers further than the aim from the mean at some corner, by side
proc outside {offsets side} {
  set found [dict create]
  dict for {corner pins} $offsets {
    dict for {name offset} $pins {
      if {($side eq "late" && $offset > $::ports_aim) || ($side eq "early" && $offset < -$::ports_aim)} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

proc is_buffer {cell} {
  return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

# The nearest clock gate above a register's clock pin, through buffers
proc clock_gate {name} {
  set pin [get_pins [escaped $name]]
  for {set step 0} {$step < 8} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set source [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $source ref_name]]} { return $source }
    if {![is_buffer $source]} { return "" }
    set pin [get_pins -of_objects $source -filter "direction == input"]
  }
  return ""
}

# The latest offset of the named pins over all corners, against the means of
# the last full measure: a gate's few registers hardly move the mean
proc latest {names} {
  set worst -1e9
  dict for {corner mean} $::ports_means {
    foreach name $names {
      set worst [expr {max($worst, [pin_latency $name $corner] - $mean)}]
    }
  }
  return $worst
}

# The registers that a clock gate clocks through buffers
proc gated_registers {gate} {
  set registers {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_buffer $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        lappend registers $cell
      }
    }
  }
  return $registers
}

# {end slack}: hold at FF of the worst path into each end that the
# registers launch to
proc launch_hold {registers} {
  set ends [dict create]
  foreach path [find_timing_paths -from $registers -path_delay min -corner fast \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || [dict get $ends $end] > $slack} {
      dict set ends $end $slack
    }
  }
  return $ends
}

# The equivalent clock gates of the same threshold voltage that the kit has;
# the DC variants aside
proc gate_sizes {cell} {
  set sizes {}
  foreach candidate [sta::find_equiv_cells [get_lib_cells -of_objects $cell]] {
    set name [get_name $candidate]
    if {[string match *_ASAP7_75t_L $name] && ![string match *DC_* $name]} {
      lappend sizes $candidate
    }
  }
  return $sizes
}

router_extraction
set ports_rise [sta::time_sta_ui [lindex [[lindex [get_clocks $ports_clock] 0] waveform] 0]]
set names [port_registers]
lassign [port_offsets $names] offsets means
set before [report_offsets "before" $offsets $means]

set late  [outside $offsets late]
set early [outside $offsets early]
utl::info FLW 152 "ports: [llength $late] port registers later than $ports_aim ps, [llength $early] earlier"

if {[llength $late] || [llength $early]} {
  eco_begin

  # Late registers: the clock gate above them, sized to the equivalent cell
  # that clocks its late registers earliest, the smallest of those within
  # 1 ps of that
  set gates [dict create]
  foreach name $late {
    set gate [clock_gate $name]
    if {$gate eq ""} {
      stop "$name is late and has no clock gate above it through buffers"
    }
    dict lappend gates [get_full_name $gate] $name
  }
  set launched {}
  dict for {gate_name members} $gates {
    lappend launched {*}[gated_registers [get_cells [escaped $gate_name]]]
  }
  set hold_before [launch_hold $launched]
  dict for {gate_name members} $gates {
    set gate [get_cells [escaped $gate_name]]
    set original [get_lib_cells -of_objects $gate]
    # A cell held against repair stays held
    set held [[$::block findInst $gate_name] isDoNotTouch]
    if {$held} {
      unset_dont_touch $gate
    }
    set trials {}
    foreach size [gate_sizes $gate] {
      replace_cell $gate $size
      lappend trials [list $size [latest $members] [get_property $size area]]
    }
    # The smallest size that brings them within the aim; where none does,
    # the smallest within 1 ps of the earliest
    set best [tcl::mathfunc::min {*}[lmap trial $trials {lindex $trial 1}]]
    set bar [expr {$best > $::ports_aim ? $best + 1.0 : $::ports_aim}]
    set chosen ""
    foreach trial [lsort -real -index 2 $trials] {
      if {[lindex $trial 1] <= $bar} {
        set chosen $trial
        break
      }
    }
    lassign $chosen size offset
    replace_cell $gate $size
    if {$held} {
      set_dont_touch $gate
    }
    utl::info FLW 153 [format "ports: %s %s -> %s for %d late port registers, latest %+.1f ps" \
      $gate_name [get_name $original] [get_name $size] [llength $members] $offset]
  }

  # Hold of what the sized gates' registers launch, kept at the smaller of
  # the floor and its value before
  set padded 0
  set short {}
  if {[llength $launched]} {
    unset_dont_use $ports_hold_cell
    dict for {end slack} [launch_hold $launched] {
      set keep [expr {[dict exists $hold_before $end] ? min($ports_hold_floor, [dict get $hold_before $end]) : $ports_hold_floor}]
      if {$slack >= $keep} continue
      set pin [get_pins -quiet [escaped $end]]
      if {$pin eq ""} {
        lappend short $end
        continue
      }
      set count [expr {int(ceil(($keep - $slack) / $ports_hold_step))}]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup - $count * 2.0 * $ports_hold_step < $ports_setup_floor} {
        lappend short $end
        continue
      }
      for {set cell 0} {$cell < $count} {incr cell} {
        insert_buffer -buffer_cell $ports_hold_cell -load_pins $pin \
          -buffer_name port_hold -net_name port_hold
        incr padded
      }
      set before_text [expr {[dict exists $hold_before $end] ? [format "%.1f ps" [dict get $hold_before $end]] : "none"}]
      utl::info FLW 155 [format "ports: %s hold %.1f ps at FF (before the stage %s), %d hold cells" \
        $end $slack $before_text $count]
    }
    set_dont_use $hold_cells
  }
  if {[llength $short]} {
    stop "hold below the floor and no room to pad at [llength $short] ends: $short"
  }
  utl::info FLW 156 "ports: $padded hold cells ahead of the sized gates' launches"

  # Early registers: delay cells ahead of a new buffer on their leaf
  set leaves [dict create]
  lassign [port_offsets $names] offsets
  foreach name $early {
    set first 1e9
    dict for {corner pins} $offsets {
      set first [expr {min($first, [dict get $pins $name])}]
    }
    if {$first >= -$ports_aim} continue
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins [escaped $name]]]] [list $name $first]
  }
  set added 0
  dict for {net members} $leaves {
    set loads [lmap member $members {get_pins [escaped [lindex $member 0]]}]
    set first [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set need  [expr {-$first - $ports_aim + 10.0 - $edge_delay}]
    set driver [insert_buffer -buffer_cell $edge_buffer -load_pins $loads \
                  -buffer_name port_clock_edge -net_name port_clock_edge]
    set_dont_touch $driver
    set input [get_pins [$driver getName]/A]
    incr added
    foreach {cell delay} $delay_cells {
      while {$need >= $delay - 5} {
        set inst [insert_buffer -buffer_cell $cell -load_pins $input \
                    -buffer_name port_clock_delay -net_name port_clock_delay]
        set_dont_touch $inst
        set input [get_pins [$inst getName]/A]
        set need [expr {$need - $delay}]
        incr added
      }
    }
  }
  utl::info FLW 154 "ports: [dict size $gates] clock gates sized, $added cells on [dict size $leaves] early leaves"

  eco_legalize
  eco_end ports $build_dir/reports/7_6_ports_drc.rpt
  routed_clean $build_dir/reports/7_6_ports_drc.rpt
  router_extraction
}

lassign [port_offsets $names] offsets means
set after [report_offsets "after" $offsets $means]
if {$after > $ports_limit} {
  stop [format "a port register is %.1f ps from the mean once routed, over %.1f ps" $after $ports_limit]
}
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_6_ports_drv.rpt
report_corners 7_6_ports

# write.tcl takes this database and writes the final files.
write_db $build_dir/7_6_ports.odb
