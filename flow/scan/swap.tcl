# ===========================================================================
# swap.tcl  Scan flop replacement after the floorplan
# ===========================================================================

# Patterns of flops kept off the chains (instance or module name)
if {![info exists ::scan_exclude]} {
  set ::scan_exclude {*capture_control* *capture_gate*}
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_is_null {object} {
  return [expr {$object eq "NULL" || $object eq ""}]
}

proc scan_excluded {inst} {
  set names [list [$inst getName]]
  set module [$inst getModule]
  if {![scan_is_null $module]} {
    lappend names [$module getHierarchicalName] [$module getName]
  }
  foreach pattern $::scan_exclude {
    foreach name $names {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_tied {net} {
  if {[scan_is_null $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set type [[[$iterm getInst] getMaster] getType]
      return [expr {$type eq "CORE_TIELOW" || $type eq "CORE_TIEHIGH"}]
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {[scan_is_null $net]} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {[scan_is_null $scan_en_port]} {
  utl::error FLW 1 "scan: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {[scan_is_null $scan_en]} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# ---------------------------------------------------------------------------
# Sort the registers
# ---------------------------------------------------------------------------

# DFFHQN and SDFH both give QN = !D, so the twin takes the same pins. DFFHQx4
# has Q = D and gets an inverter ahead of D, which keeps the stored value.
set swap_list     {}
set kept_off      0
set refused       {}
set gates_retied  0
set tie_cells     {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx} $master]} {
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {![scan_excluded $inst] && [scan_tied $net]} {
      if {![scan_is_null $net]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend tie_cells [$iterm getInst]
          }
        }
        $enable disconnect
      }
      $enable connect $scan_en
      incr gates_retied
    }
    continue
  }
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {[scan_excluded $inst]} {
    incr kept_off
    continue
  }
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> size library]} {
    lappend swap_list [list $inst SDFHx${size}_$library ""]
  } elseif {[regexp {^DFFHQx4_(ASAP7_75t_[A-Z]+)$} $master -> library]} {
    lappend swap_list [list $inst SDFHx4_$library INVx1_$library]
  } elseif {![regexp {^SDFH} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}

if {[llength $refused] > 0} {
  utl::error FLW 2 "scan: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
}

# ---------------------------------------------------------------------------
# Replace by the scan twin
# ---------------------------------------------------------------------------

# SI joins the flop's own QN net until the chains are stitched, so the global
# placement sees no pull from a tie net shared by every flop.
set count 0
foreach entry $swap_list {
  lassign $entry old master_name inverter_name
  set master [$db findMaster $master_name]
  if {[scan_is_null $master]} {
    utl::error FLW 3 "scan: library cell $master_name is not loaded"
  }
  set name   [$old getName]
  set module [$old getModule]
  if {[scan_is_null $module]} {
    set module [$block getTopModule]
  }
  set clock  [[$old findITerm CLK] getNet]
  set data   [[$old findITerm D] getNet]
  set output [expr {$inverter_name eq "" ? "QN" : "Q"}]
  set result [scan_net [$old findITerm $output] "${name}_scan_q"]

  set new [odb::dbInst_create $block $master "${name}_scan_new" 0 $module]
  lassign [$old getLocation] x y
  $new setOrient   [$old getOrient]
  $new setLocation $x $y
  if {[$old getPlacementStatus] ne "NONE"} {
    $new setPlacementStatus [$old getPlacementStatus]
  }
  set group [$old getGroup]
  if {![scan_is_null $group]} {
    $group addInst $new
  }
  set region [$old getRegion]
  if {![scan_is_null $region]} {
    $region addInst $new
  }

  if {$inverter_name ne ""} {
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_name] "${name}_scan_inverter" 0 $module]
    $inverter setLocation $x $y
    set inverted [odb::dbNet_create $block "${name}_scan_d"]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted
    set data $inverted
  }

  odb::dbInst_destroy $old
  [$new findITerm CLK] connect $clock
  [$new findITerm D]   connect $data
  [$new findITerm QN]  connect $result
  [$new findITerm SE]  connect $scan_en
  [$new findITerm SI]  connect $result
  $new rename $name
  incr count
}

# Ties left without loads
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie getFirstOutput] getNet]
  if {[scan_is_null $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    if {![scan_is_null $net]} {
      odb::dbNet_destroy $net
    }
  }
}

utl::info FLW 4 "scan: $count flops replaced by scan flops, $kept_off kept off the chains, $gates_retied clock gates given scan_en"
