# ===========================================================================
# enable.tcl  scan_en fan-out of the routed top as a buffer tree
# ===========================================================================

source flow/top/config.tcl
source flow/top/eco_route.tcl

# Placement builds scan_en's trunk up to a tap buffer at each column's end
# and at the spine's centre (place.tcl), and the load repair then fans each
# column's thousands of scan enables out below its tap: on the layout of the
# partition views with parasitics that gave trees up to 14 buffers deep,
# chains of buffers that each drive 65 scan enables and the next buffer.
# Here each repair buffer below a tap keeps the loads that it drives,
# and takes its input from a tree of branch buffers of its own: the buffers
# are sorted along the column and taken in groups, each group under a new
# branch buffer at its centre, level by level, until the tap drives no more
# than one group. A repair buffer that drove only buffers is removed.
set enable_branch_cell   BUFx16f_ASAP7_75t_L
# On the layout of commit 05ff530 a fanout of ten left the worst scan
# enable at -342 ps at SS on the router's extraction, and eight with the
# branch wires held to M4 and M5 at -442 ps
set enable_branch_fanout 10
set enable_taps          {^scan_enable_(west|east|centre)[0-9]*$}
# The trunk stays as placement built it, with the load repair's buffers
# between its cells: sized up, the trunk's buffers in the spine gave a route
# of 8,297 violations on the spine's M6, which the links fill. The buffers
# that drive the scan enables keep their size too: sized up in the packed
# columns, their route ended at 9,193 violations.
# Hold at FF kept at every scan enable, or what it had if less
set enable_hold_floor    20.0

read_db $build_dir/7_3_margin.odb
read_timing_views {slow fast}

# Shift constraints: the bound from scan_en to every scan enable is the
# figure that this stage changes; the functional modes hold scan_en still
set ::clock_tree_built 1
read_sdc constraints/izoard_shift.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
apply_routing_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc stop {message} {
  utl::warn FLW 110 "enable: $message"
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

# Worst setup slack at SS and hold slack at FF of the scan enables, the
# partitions' scan_en pins included, on the router's extraction
proc enable_slack {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  set worst 1e9
  set worst_hold 1e9
  set count 0
  foreach pin [get_pins -quiet {*/SE u_partition_*/scan_en}] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} continue
    incr count
    set worst [expr {min($worst, $slack)}]
    set hold [get_property $pin slack_min]
    if {$hold ne "INF"} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  if {$count == 0} {
    stop "no timed scan enable"
  }
  return [list $worst $worst_hold $count]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  stop "[$inst getName] has no input"
}

lassign [enable_slack] before before_hold ends
utl::info FLW 111 [format "enable: before, worst scan enable slack %.1f ps at SS, hold %.1f ps at FF, over %d pins" \
  $before $before_hold $ends]

eco_begin


# Each tap's repair buffers: those that drive loads (kept) and those that
# drive only repair buffers (removed). Only buffers are rewired, so every
# load keeps scan_en's sense; the tap's own loads stay on it, scan enables
# and the test logic at the spine's centre alike.
set taps {}
foreach inst [$block getInsts] {
  if {[regexp $enable_taps [$inst getName]]} {
    lappend taps $inst
  }
}
if {[llength $taps] == 0} {
  stop "no scan_en tap buffer"
}

set branches {}
set removed 0
foreach tap $taps {
  set tap_net [output_net $tap]
  set kept {}
  set inner {}
  set nets [list $tap_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        set out [output_net $inst]
        set loads 0
        foreach load [$out getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[is_buffer $load_inst] && ![$load_inst isDoNotTouch]} continue
          incr loads
        }
        if {$loads > 0} {
          lappend kept $inst
        } else {
          lappend inner $inst
        }
        lappend nets $out
      }
    }
  }
  if {[llength $kept] == 0} {
    utl::info FLW 112 "enable: [$tap getName] drives its scan enables directly"
    continue
  }

  # The kept buffers hang on the tap's net, and the inner ones go
  foreach inst $kept {
    set iterm [input_iterm $inst]
    $iterm disconnect
    $iterm connect $tap_net
  }
  foreach inst $inner {
    set out [output_net $inst]
    # The ECO's list of placed cells forgets it first
    set index [lsearch -exact $::eco_routed_cells $inst]
    if {$index >= 0} {
      set ::eco_routed_cells [lreplace $::eco_routed_cells $index [expr {$index + 1}]]
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
    incr removed
  }

  # Branch levels, sorted along the column
  set pins [lmap inst $kept { list $inst [input_iterm $inst] }]
  set level 0
  while {[llength $pins] > $enable_branch_fanout} {
    incr level
    set placed {}
    foreach item $pins {
      lassign $item inst iterm
      lassign [$inst getLocation] x y
      lappend placed [list $y $x $inst]
    }
    set placed [lsort -real -index 0 $placed]
    set next {}
    for {set first 0} {$first < [llength $placed]} {incr first $enable_branch_fanout} {
      set group [lrange $placed $first [expr {$first + $enable_branch_fanout - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set names {}
      foreach item $group {
        lassign $item y x inst
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set iterm [input_iterm $inst]
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      set x [expr {$sum_x / [llength $group] / $dbu}]
      set y [expr {$sum_y / [llength $group] / $dbu}]
      set branch [insert_buffer -buffer_cell $enable_branch_cell \
        -load_pins [get_pins [lmap name $names { string map {[ \\[ ] \\]} $name }]] \
        -location [list $x $y] -buffer_name scan_enable_branch -net_name scan_enable_branch]
      set branch [$block findInst [get_full_name $branch]]
      lappend branches $branch
      lappend next [list $branch [input_iterm $branch]]
    }
    set pins $next
  }
  utl::info FLW 113 [format "enable: %s, %d repair buffers kept under %d branch levels, %d removed" \
    [$tap getName] [llength $kept] $level [llength $inner]]
}
foreach branch $branches {
  $branch setDoNotTouch 1
}
utl::info FLW 114 "enable: [llength $branches] branch buffers, $removed repair buffers removed"

eco_legalize
eco_end enable $build_dir/reports/7_4_enable_drc.rpt
routed_clean $build_dir/reports/7_4_enable_drc.rpt

lassign [enable_slack] after after_hold ends
utl::info FLW 115 [format "enable: after, worst scan enable slack %.1f ps at SS, hold %.1f ps at FF, over %d pins" \
  $after $after_hold $ends]
if {$after < $before} {
  stop [format "the tree leaves the scan enables worse: %.1f ps against %.1f ps" $after $before]
}
if {$after_hold < min($before_hold, $enable_hold_floor)} {
  stop [format "the tree leaves the scan enables %.1f ps of hold at FF, against %.1f ps" $after_hold $before_hold]
}

# write.tcl takes this database and writes the final files.
write_db $build_dir/7_4_enable.odb
