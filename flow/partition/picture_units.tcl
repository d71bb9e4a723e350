# ===========================================================================
# picture_units.tcl  Placement picture with cells coloured by RTL unit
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
# Units
# ---------------------------------------------------------------------------

# Legend order, highlight group and text of each unit. Even and odd banks
# take two shades, so that each bank's queues can be told from its
# neighbour's across the pin gap.
set units {
  bank_even  0  "Banks 0, 2, 4, 6: queues and arbiter"
  bank_odd   5  "Banks 1, 3, 5, 7: queues and arbiter"
  control    1  "Request control"
  bloom      8  "Bloom stage"
  right      4  "Right-set compare"
  distinct   3  "Distinct-set compare"
  result     2  "Result queue and link"
  counters   12 "Counters"
  partition  10 "Input registers, reset, schedulers, ports"
  shared     14 "Gates shared by several units"
  clock      7  "Clock tree buffers"
}
set unit_bits   [dict create]
set unit_groups [dict create]
set bit 1
foreach {unit group text} $units {
  dict set unit_bits $unit $bit
  dict set unit_groups $unit $group
  set bit [expr {$bit << 1}]
}

# Synthesis flattens the partition, so only registers and macros keep their
# hierarchy in the name
proc unit_of_name {name} {
  if {[regexp {^g_bank\[(\d+)\]\.} $name -> bank]} {
    return [expr {$bank % 2 ? "bank_odd" : "bank_even"}]
  }
  foreach {prefix unit} {
    u_control.          control
    u_bloom             bloom
    u_right_compare.    right
    u_distinct_compare. distinct
    u_result_link.      result
    u_counters.         counters
  } {
    if {[string match $prefix* $name]} {
      return $unit
    }
  }
  return partition
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]}]
}

# An inferred clock gate has no module name and goes with the registers it
# clocks
proc register_mask {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [dict get $::unit_bits [unit_of_name $name]]
  }
  set mask 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [is_register [$load getInst]]} {
      set mask [expr {$mask | [register_mask [$load getInst]]}]
    }
  }
  return $mask
}

# Units that a gate reaches through other gates, toward its loads or toward
# its drivers, stopping at registers and macros. Ports count to the
# partition's own unit.
proc cone_mask {inst direction} {
  set key [$inst getId],$direction
  if {[info exists ::cone($key)]} {
    return $::cone($key)
  }
  set ::cone($key) 0
  set mask 0
  foreach iterm [$inst getITerms] {
    if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getBTermCount] > 0} {
      set mask [expr {$mask | [dict get $::unit_bits partition]}]
    }
    foreach other [$net getITerms] {
      if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      set target [$other getInst]
      if {[is_register $target]} {
        set mask [expr {$mask | [register_mask $target]}]
      } else {
        set mask [expr {$mask | [cone_mask $target $direction]}]
      }
    }
  }
  set ::cone($key) $mask
  return $mask
}

proc unit_of_mask {mask} {
  dict for {unit bit} $::unit_bits {
    if {$mask == $bit} {
      return $unit
    }
  }
  return ""
}

# A gate belongs to the one unit that it loads, or else to the one unit
# that feeds it
proc unit_of_cell {inst} {
  if {[is_register $inst]} {
    set unit [unit_of_mask [register_mask $inst]]
    return [expr {$unit eq "" ? "shared" : $unit}]
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    return clock
  }
  foreach direction {out in} {
    set unit [unit_of_mask [cone_mask $inst $direction]]
    if {$unit ne ""} {
      return $unit
    }
  }
  return shared
}

set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  dict lappend cells [unit_of_cell $inst] $inst
}
foreach {unit group text} $units {
  set count [expr {[dict exists $cells $unit] ? [llength [dict get $cells $unit]] : 0}]
  utl::info FLW 70 [format "picture: %-10s %6d cells" $unit $count]
}

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# The display controls are only at hand inside the viewer
proc draw_picture {} {
  dict for {unit insts} $::cells {
    set group [dict get $::unit_groups $unit]
    foreach inst $insts {
      gui::highlight_inst [$inst getName] $group
    }
  }
  label_blocks
  set legend {}
  foreach {unit group text} $::units {
    lappend legend $group $text
  }
  draw_legend $legend "Cells by RTL unit"

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  save_legend_image
}

gui::show draw_picture false
