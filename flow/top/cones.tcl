# ===========================================================================
# cones.tcl  Column of each top-level cell by its logic cone
# ===========================================================================

# Synthesis flattens the top, so only registers keep their module's name.
# Each gate is given the fence of the registers that it loads through other
# gates. Every crossing leaves a register, so the logic behind it belongs to
# the side that takes it. Each column is cut into its front end at the
# spine's level and one fence for each partition's queue and link. A gate
# that loads several fences of one column goes to that column's front end.
# Gates that load both columns, such as the reset's, or neither, go to the
# centre with the reset and gate control registers.

# Fences by name, and the register patterns that fill them
set fence_patterns [dict create]
for {set index 0} {$index < 8} {incr index} {
  dict set fence_patterns west_$index [list "u_crossbar.g_queue\\\[$index\\\].*" "g_link\\\[$index\\\].*"]
  dict set fence_patterns east_$index [list "g_merge\\\[$index\\\].*"]
}
dict set fence_patterns west_front $west_modules
dict set fence_patterns east_front $east_modules
dict set fence_patterns centre     {}
set fence_names [dict keys $fence_patterns]
set fence_bits  [dict create]
set column_bits [dict create west 0 east 0]
set bit 1
foreach name $fence_names {
  dict set fence_bits $name $bit
  foreach side {west east} {
    if {[string match ${side}_* $name]} {
      dict set column_bits $side [expr {[dict get $column_bits $side] | $bit}]
    }
  }
  set bit [expr {$bit << 1}]
}

proc fence_of_register {name} {
  dict for {fence patterns} $::fence_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [dict get $::fence_bits $fence]
      }
    }
  }
  return 0
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]
}

# An inferred clock gate has no module name and goes with the registers it
# clocks
proc register_mask {inst} {
  set mask [fence_of_register [string map {\\ {}} [$inst getName]]]
  if {$mask != 0 || ![string match ICG* [[$inst getMaster] getName]]} {
    return $mask
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set mask [expr {$mask | [fence_of_register [string map {\\ {}} [[$load getInst] getName]]]}]
    }
  }
  return $mask
}

# Fences that each gate's output reaches through gates, stopping at
# registers
proc cone_mask {inst} {
  set id [$inst getId]
  if {[info exists ::cone_mask($id)]} {
    return $::cone_mask($id)
  }
  set ::cone_mask($id) 0
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set target [$load getInst]
      if {[[$target getMaster] isBlock]} continue
      if {[is_register $target]} {
        set mask [expr {$mask | [register_mask $target]}]
      } else {
        set mask [expr {$mask | [cone_mask $target]}]
      }
    }
  }
  set ::cone_mask($id) $mask
  return $mask
}

# Fences of the registers that feed each gate through other gates
proc fanin_mask {inst} {
  set id [$inst getId]
  if {[info exists ::fanin_mask($id)]} {
    return $::fanin_mask($id)
  }
  set ::fanin_mask($id) 0
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[[$driver getMaster] isBlock]} continue
      if {[is_register $driver]} {
        set mask [expr {$mask | [register_mask $driver]}]
      } else {
        set mask [expr {$mask | [fanin_mask $driver]}]
      }
    }
  }
  set ::fanin_mask($id) $mask
  return $mask
}

# A gate that loads a column's front end but is fed from one queue only,
# such as a queue's read multiplexer, stays with its queue, so that only the
# selected entry crosses into the front end
proc gate_fence {inst} {
  set fence [fence_of_mask [cone_mask $inst]]
  if {[string match *_front $fence]} {
    set source [fence_of_mask [fanin_mask $inst]]
    if {[regexp {^(west|east)_\d$} $source -> side] && "${side}_front" eq $fence} {
      set fence $source
    }
  }
  return $fence
}

# A mask names one fence; several fences of one column make its front end,
# and the rest goes to the centre
proc fence_of_mask {mask} {
  dict for {name bit} $::fence_bits {
    if {$mask == $bit} {
      return $name
    }
  }
  foreach side {west east} {
    if {$mask != 0 && ($mask & ~[dict get $::column_bits $side]) == 0} {
      return ${side}_front
    }
  }
  return centre
}


# Fence of any top-level cell
proc cell_fence {inst} {
  if {[is_register $inst]} {
    return [fence_of_mask [register_mask $inst]]
  }
  return [gate_fence $inst]
}

array unset ::cone_mask
array unset ::fanin_mask
