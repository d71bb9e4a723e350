# ===========================================================================
# cts.tcl  Partition clock tree, timing repair at both corners
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries $::env(CORNERS)
read_db $results_dir/place.odb
read_constraints

set_routing_layers -signal M2-M5 -clock M2-M5
set block [ord::get_db_block]

# ===========================================================================
# SRAM clock pins off the clock net
# ===========================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers that they talk to, and hold repair would pay
# for it. They leave the net here and join the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match $sram_pattern [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ===========================================================================
# Clock tree
# ===========================================================================

# Clock wires are priced on the layer they will take, not the platform's
# average
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -max_skew $clock_max_skew

# ===========================================================================
# SRAM clock pins on the register tree
# ===========================================================================

# Leaves are nets that a tree buffer drives and that reach register clock
# pins. Only leaves whose way up to the clock port passes buffers alone
# qualify, since a leaf behind a clock gate stops while the gate is shut.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::clock_buffers} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
  set registers 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} $master_name] + [string match {*DFF*} $master_name]} {
      incr registers
    }
  }
  if {$registers > 0 && [ungated $net]} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 301 "cts: no ungated register leaf found for the SRAM clock pins"
}

# Few ungated leaves reach the far band, where the SRAM clock pins stand,
# and a long stub from one would clock the SRAM late. Each SRAM therefore
# gets a leaf buffer of its own, placed at its clock pin and fed from the
# nearest net that feeds ungated leaves, so that it sits at leaf level.
set parents [dict create]
foreach net $leaves {
  set driver [[net_driver $net] getInst]
  dict set parents [[$driver findITerm A] getNet] [$driver getMaster]
}

set index 0
foreach entry $sram_clocks {
  lassign $entry iterm root_net
  set inst [$iterm getInst]
  lassign [pin_center $iterm] x y
  set nearest ""
  set nearest_distance ""
  dict for {net master} $parents {
    foreach pin [$net getITerms] {
      lassign [pin_center $pin] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
  }

  set buffer [odb::dbInst_create $block [dict get $parents $nearest] sram_clock_buffer_$index]
  set leaf [odb::dbNet_create $block sram_clock_leaf_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 302 [format "cts: %s clock from %s by its own leaf buffer, %.1f um from the net" \
    [$inst getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
  incr index
}
global_connect
detailed_placement

# ===========================================================================
# Timing repair behind the tree
# ===========================================================================

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again over the built tree
read_constraints 1
estimate_parasitics -placement

report_corners cts_before_repair
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports_dir/cts_skew.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 1 > $reports_dir/cts_latency_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/cts_hold.rpt
report_corners cts
report_design_area

write_db $results_dir/cts.odb
write_def $results_dir/cts.def
