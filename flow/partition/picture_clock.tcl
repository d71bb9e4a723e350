# ===========================================================================
# picture_clock.tcl  Clock tree routes coloured by level
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file normalize $::env(PICTURE_DEF)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/partition/picture_legend.tcl

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# A net's level counts the cells between it and a clock port: buffers,
# inverters, delay cells, clock gates and the root mux. Registers, macros
# and partitions end the walk.
proc is_sink {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]}]
}

set clock_ports {clk_core scan_clk}
set level_of [dict create]
set leaf_nets [dict create]
set sinks 0
set sink_kinds [dict create]
set front {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend front [$bterm getNet]
  }
}
set level 0
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $level_of [$net getName]]} continue
    dict set level_of [$net getName] $level
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        incr sinks
        set master [$inst getMaster]
        dict set sink_kinds [expr {![$master isBlock] ? "registers" : [$master getName] eq "izoard_partition" ? "partitions" : "macros"}] 1
        continue
      }
      set leaf 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {$leaf} {
      dict set leaf_nets [$net getName] 1
    }
  }
  set front $next
  incr level
}
utl::info FLW 71 "picture: [dict size $level_of] clock nets on $level levels, [dict size $leaf_nets] of them leaf nets, $sinks sink pins"

# Level colours from the ports outward. Where the tree has more levels than
# colours, each colour takes an equal run of levels. Leaf nets, which drive
# only registers, macros or partitions, are drawn dark so that the upper
# tree shows through them.
set level_groups {4 8 1 0 2 7 3 12}
set leaf_group   13
set upper_levels 0
dict for {name level} $level_of {
  if {![dict exists $leaf_nets $name]} {
    set upper_levels [expr {max($upper_levels, $level + 1)}]
  }
}
set run [expr {max(1, int(ceil(double($upper_levels) / [llength $level_groups])))}]

set nets_by_group [dict create]
set group_count   [dict create]
dict for {name level} $level_of {
  if {[dict exists $leaf_nets $name]} {
    set group $leaf_group
  } else {
    set group [lindex $level_groups [expr {$level / $run}]]
  }
  dict lappend nets_by_group $group $name
  dict incr group_count $group
}

proc nets_text {count} {
  return [expr {$count == 1 ? "1 net" : "$count nets"}]
}

set legend {}
for {set first 0} {$first < $upper_levels} {incr first $run} {
  set group [lindex $level_groups [expr {$first / $run}]]
  set last  [expr {min($first + $run, $upper_levels) - 1}]
  set text  [expr {$last == $first ? "Level $first" : "Levels $first to $last"}]
  lappend legend $group "$text: [nets_text [dict get $group_count $group]]"
}
if {[dict exists $group_count $leaf_group]} {
  set kinds [join [lmap kind {registers macros partitions} {expr {[dict exists $sink_kinds $kind] ? $kind : [continue]}}] " and "]
  lappend legend $leaf_group "Leaf nets to $kinds: [nets_text [dict get $group_count $leaf_group]]"
}

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# Only the macros, the partitions and the clock nets are drawn, each net in
# its colour
proc draw_picture {} {
  dict for {group names} $::nets_by_group {
    foreach name $names {
      gui::highlight_net $name $group
    }
  }
  label_blocks
  draw_legend $::legend "Clock nets by level from the clock ports"

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Labels" visible true
  save_legend_image
}

gui::show draw_picture false
