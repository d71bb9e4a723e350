# ===========================================================================
# stitch.tcl  Scan chain stitching by placement
# ===========================================================================

# Every scan flop is clocked from the one clk_core tree (scan_clk enters at its
# root mux), so a chain may run across clock gate leaves without lock-up
# latches. A second scanned clock would need them.

if {![info exists ::scan_chain_file]} {
  utl::error FLW 10 "scan: set scan_chain_file before stitching"
}
if {![info exists ::scan_exclude]} {
  set ::scan_exclude {*capture_control* *capture_gate*}
}
if {![info exists ::scan_sync_patterns]} {
  set ::scan_sync_patterns {*sync*}
}
set scan_chain_limit 990

set block [ord::get_db_block]

proc scan_is_null {object} {
  return [expr {$object eq "NULL" || $object eq ""}]
}

proc scan_matches {inst patterns} {
  set names [list [$inst getName]]
  set module [$inst getModule]
  if {![scan_is_null $module]} {
    lappend names [$module getHierarchicalName] [$module getName]
  }
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_driver {net} {
  if {[scan_is_null $net]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A port net is free when a constant drives it, directly or through buffers
proc scan_constant {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      return 1
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$master isBlock] || [llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc scan_pin_point {bterm} {
  if {[scan_is_null $bterm] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ---------------------------------------------------------------------------
# Chains from the scan ports
# ---------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]

# An index is the level's own when its scan_in reaches no pin and its
# scan_out is tied. The others pass through to a partition.
set own_chains {}
set passing    0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$bterm getName] -> index]} {
    continue
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {[scan_is_null $out_port]} {
    utl::error FLW 11 "scan: scan_in\[$index\] has no scan_out\[$index\]"
  }
  set in_net   [$bterm getNet]
  set in_free  [expr {[scan_is_null $in_net] || [llength [$in_net getITerms]] == 0}]
  set out_free [scan_constant [$out_port getNet]]
  if {$in_free && $out_free} {
    lappend own_chains $index
  } elseif {!$in_free && !$out_free} {
    incr passing
  } else {
    utl::error FLW 12 "scan: chain $index is half connected"
  }
}
set own_chains [lsort -integer $own_chains]
set chain_count [llength $own_chains]
if {$chain_count == 0} {
  utl::error FLW 13 "scan: no free scan_in and scan_out port pairs"
}

# ---------------------------------------------------------------------------
# Scan flops and synchronizer groups
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  if {[scan_matches $inst $::scan_exclude]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_en} {
    continue
  }
  lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $scan_chain_limit} {
  utl::error FLW 14 "scan: $flop_count flops exceed $chain_count chains of $scan_chain_limit"
}

# A synchronizer stage is followed in its chain by the next stage, which it
# feeds through reset gating at most. No chain then ends on a first stage, and
# every stage but the last drives one flop only.
set sync_flops [dict create]
foreach inst $flops {
  if {[scan_matches $inst $::scan_sync_patterns]} {
    dict set sync_flops [$inst getName] $inst
  }
}
set next_stage [dict create]
set has_source [dict create]
dict for {name inst} $sync_flops {
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && ![dict exists $next_stage $name]} {incr depth} {
    set reached {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
          continue
        }
        set load_name [$load getName]
        if {[dict exists $sync_flops $load_name] && [[$iterm getMTerm] getName] eq "D"} {
          if {![dict exists $has_source $load_name]} {
            dict set next_stage $name $load
            dict set has_source $load_name 1
          }
          continue
        }
        set master [$load getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && ![scan_is_null [$output getNet]]} {
            lappend reached [$output getNet]
          }
        }
      }
    }
    set frontier $reached
  }
}

# Units placed as one: a single flop, or a synchronizer from its first stage
set units {}
set grouped 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $has_source $name]} {
    continue
  }
  set members [list $inst]
  while {[dict exists $next_stage $name] && [llength $members] < 8} {
    set inst [dict get $next_stage $name]
    set name [$inst getName]
    lappend members $inst
  }
  if {[llength $members] > 1} {
    incr grouped
  }
  lappend units $members
}

# ---------------------------------------------------------------------------
# Regions by recursive bisection
# ---------------------------------------------------------------------------

proc scan_split {items count} {
  if {$count == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis $items]

  set low_count [expr {$count / 2}]
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  set target [expr {double($total) * $low_count / $count}]
  set sum 0
  set cut 0
  foreach item $items {
    set weight [lindex $item 2]
    if {$sum + $weight / 2.0 > $target} {
      break
    }
    incr sum $weight
    incr cut
  }
  return [concat [scan_split [lrange $items 0 [expr {$cut - 1}]] $low_count] \
                 [scan_split [lrange $items $cut end] [expr {$count - $low_count}]]]
}

set items {}
set index 0
foreach members $units {
  lassign [[lindex $members 0] getLocation] x y
  lappend items [list $x $y [llength $members] $index]
  incr index
}
set regions [scan_split $items $chain_count]

# Regions in order of x meet the chains in order of their port
set region_order {}
set index 0
foreach region $regions {
  set x 0
  set y 0
  foreach item $region {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set size [expr {max(1, [llength $region])}]
  lappend region_order [list $index [expr {$x / $size}] [expr {$y / $size}]]
  incr index
}
set region_order [lsort -integer -index 1 $region_order]

set chain_order {}
foreach chain $own_chains {
  set point [scan_pin_point [$block findBTerm "scan_in\[$chain\]"]]
  set key [expr {[llength $point] ? [lindex $point 0] : $chain}]
  lappend chain_order [list $chain $key]
}
set chain_order [lsort -integer -index 1 $chain_order]

# ---------------------------------------------------------------------------
# Nearest-neighbour order and connection
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set chain_file [open $::scan_chain_file w]
puts $chain_file "# chain index, length, inverting; then its flops from scan_in to scan_out"
set lengths {}

foreach region_entry $region_order chain_entry $chain_order {
  set region [lindex $regions [lindex $region_entry 0]]
  set chain  [lindex $chain_entry 0]
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set start [scan_pin_point $in_port]
  if {![llength $start]} {
    set start [list [lindex $region_entry 1] [$die yMin]]
  }
  set finish [scan_pin_point $out_port]
  if {![llength $finish]} {
    set finish $start
  }

  # Greedy walk from the scan_in end
  set left {}
  foreach item $region {
    set members [lindex $units [lindex $item 3]]
    set last [lindex $members end]
    lassign [$last getLocation] exit_x exit_y
    lappend left [list [lindex $item 0] [lindex $item 1] $exit_x $exit_y $members]
  }
  set order {}
  lassign $start px py
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $px) + abs([lindex $entry 1] - $py)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set entry [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $entry 4]
    set px [lindex $entry 2]
    set py [lindex $entry 3]
  }

  # Reverse when the ends lie better the other way round
  lassign [[lindex $order 0 0] getLocation] first_x first_y
  lassign [[lindex $order end end] getLocation] last_x last_y
  set forward  [expr {[scan_distance $start [list $first_x $first_y]] + [scan_distance [list $last_x $last_y] $finish]}]
  set backward [expr {[scan_distance $start [list $last_x $last_y]] + [scan_distance [list $first_x $first_y] $finish]}]
  if {$backward < $forward} {
    set order [lreverse $order]
  }

  # Scan data path
  set previous [$in_port getNet]
  if {[scan_is_null $previous]} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $previous
  }
  set names {}
  foreach members $order {
    foreach inst $members {
      set scan_data [$inst findITerm SI]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend names [string map {\\ ""} [$inst getName]]
    }
  }
  set length [llength $names]
  if {$length > $scan_chain_limit} {
    utl::error FLW 15 "scan: chain $chain holds $length flops"
  }

  # Port moves to the last flop; the constant that drove it goes
  set old_net [$out_port getNet]
  $out_port disconnect
  if {[llength [$previous getBTerms]] == 0} {
    $out_port connect $previous
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
  }
  while {![scan_is_null $old_net] && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [scan_driver $old_net]
    odb::dbNet_destroy $old_net
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set old_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set old_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }

  puts $chain_file "chain $chain $length [expr {$length % 2}]"
  foreach name $names {
    puts $chain_file $name
  }
  lappend lengths $length
}
close $chain_file

utl::info FLW 16 "scan: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $grouped synchronizers kept in stage order, $passing chains passed to partitions"
