# ===========================================================================
# place.tcl  Top-level placement around the fixed partitions
# ===========================================================================

source flow/top/config.tcl

read_db $build_dir/2_power.odb
read_timing_views
read_constraints
apply_routing_layers
set block [ord::get_db_block]

# The long links are priced and later routed on M6 and M7
hold_net_layers $link_layers [get_nets [link_nets]]

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------

# The first pass is by wire length alone, so scan_en has no buffers yet when
# the chains are stitched by location. The timed pass then places afresh
# with the scan wires; from the first pass's places it came out 250 ps worse.
source flow/top/columns.tcl
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding

set ::scan_exclude    {*capture_control* *capture_gate*}
set ::scan_chain_file $build_dir/scan_chains.txt
source flow/scan/stitch.tcl

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------

# The synchronizer's branch and the scan_en trunk are built ahead of the
# timed placement, whose repairs would otherwise buffer scan_en first, and
# stay where they are built.

# The capture controller's scan_en synchronizer gets a branch of its own from
# the port. On the shared tree it sat behind 40 repeaters and missed its
# 4 ns shift bound by 5.6 ns. A single buffer at the port was taken out
# again by repair, so the branch is a fixed chain, built from the
# synchronizer back to the port.
set dbu         [$block getDbUnitsPerMicron]
set enable_box  [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set enable_x    [expr {([$enable_box xMin] + [$enable_box xMax]) / 2.0 / $dbu}]
set enable_y    [expr {([$enable_box yMin] + [$enable_box yMax]) / 2.0 / $dbu}]
set sync_pin    [get_pins {*u_scan_enable_sync.stage_first*/D}]
lassign [[$block findInst [get_full_name [get_cells -of_objects $sync_pin]]] getLocation] sync_x sync_y
set sync_x      [expr {$sync_x / double($dbu)}]
set sync_y      [expr {$sync_y / double($dbu)}]
set length      [expr {abs($sync_x - $enable_x) + abs($sync_y - $enable_y)}]
set stages      [expr {int(ceil($length / $scan_enable_step))}]
set load        $sync_pin
set chain       {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set share [expr {double($stage) / $stages}]
  set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins $load \
    -location [list [expr {$sync_x + ($enable_x - $sync_x) * $share}] [expr {$sync_y + ($enable_y - $sync_y) * $share}]] \
    -buffer_name scan_enable_sync -net_name scan_enable_sync]
  lappend chain $buffer
  set load [get_pins [get_full_name $buffer]/A]
}
foreach buffer $chain {
  set_dont_touch $buffer
}
utl::info FLW 43 [format "scan: %d buffers on the synchronizer's scan_en branch of %.0f um" $stages $length]

# Every other scan_en load hangs on a trunk: a buffer at the port, one at
# the spine centre, and the spine trunk from there with a tap at each
# partition pin and a buffer at each column's end and at the centre, below
# which repair fans out. The synchronizer's chain stays on the port's net.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
set west_edge   [tcl::mathfunc::min {*}$edges]
set east_edge   [tcl::mathfunc::max {*}$edges]
set middle_x    [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set trunk_y     [expr {[[$block getDieArea] yMax] / 2.0 / $dbu + $enable_trunk_row * $row_height}]
set chain_head  "[get_full_name [lindex $chain end]]/A"

set enable_taps [dict create west {} east {}]
set groups      [dict create west {} east {} centre {}]
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {$name eq $chain_head} continue
  set box  [$iterm getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    dict lappend enable_taps [expr {$x < $middle_x ? "west" : "east"}] [list $x $name]
  } elseif {$x < $west_edge} {
    dict lappend groups west $name
  } elseif {$x > $east_edge} {
    dict lappend groups east $name
  } else {
    dict lappend groups centre $name
  }
}

set enable_cells {}
set trunk_loads  {}
foreach {group x} [list west $west_edge east $east_edge centre $middle_x] {
  if {[llength [dict get $groups $group]] == 0} continue
  set buffer [insert_buffer -buffer_cell $enable_trunk_buffer -load_pins [get_pins [dict get $groups $group]] \
    -location [list $x $trunk_y] -buffer_name scan_enable_$group -net_name scan_enable_$group]
  lappend enable_cells $buffer
  if {$group eq "centre"} {
    set trunk_loads [list "[get_full_name $buffer]/A"]
  } else {
    dict lappend enable_taps $group [list $x "[get_full_name $buffer]/A"]
  }
}
foreach taps [dict values $enable_taps] {
  foreach tap $taps {
    lappend trunk_loads [lindex $tap 1]
  }
}
set port_buffer [insert_buffer -buffer_cell $enable_trunk_buffer -load_pins [get_pins $trunk_loads] \
  -location [list $enable_x [expr {$enable_y + 1.08}]] -buffer_name scan_enable_port -net_name scan_enable_port]
set spine_buffer [insert_buffer -buffer_cell $enable_trunk_buffer -load_pins [get_pins $trunk_loads] \
  -location [list $middle_x $trunk_y] -buffer_name scan_enable_spine -net_name scan_enable_spine]
lappend enable_cells $port_buffer $spine_buffer {*}[spine_trunk $enable_taps $middle_x $trunk_y \
  $enable_trunk_buffer $enable_trunk_step scan_enable_trunk]
set enable_nets {}
foreach cell $enable_cells {
  set_dont_touch $cell
  if {[string match *scan_enable_trunk* [get_full_name $cell]] || $cell in [list $port_buffer $spine_buffer]} {
    lappend enable_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
  }
}
hold_net_layers $trunk_layers [get_nets $enable_nets]
utl::info FLW 44 "scan: scan_en trunk of [llength $enable_cells] buffers"

# Both are legalized once and then held for the timed placement
detailed_placement
foreach cell [concat $chain $enable_cells] {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# The placer keeps the netlist as it is. Its own buffering at 0.3 overflow
# made the timed pass diverge (wire length from 2.1 to 12 million um within
# 40 iterations), and the repair below buffers the placed cells instead.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
remove_column_fences

# ---------------------------------------------------------------------------
# Scan inputs
# ---------------------------------------------------------------------------

# A chain that starts at a top register takes scan_in with no logic ahead
# of it, while its clock comes late through the column tree, so every such
# input gets delay cells at the register. The func constraints cut these
# paths, so hold repair never sees them.
set scan_delays 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set pin [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/SI"]
    for {set step 0} {$step < $scan_in_delays} {incr step} {
      set_dont_touch [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name scan_in_delay -net_name scan_in_delay]
      incr scan_delays
    }
  }
}
utl::info FLW 41 "scan: $scan_delays delay cells ahead of the top's first chain registers"

# ---------------------------------------------------------------------------
# Partition outputs
# ---------------------------------------------------------------------------

# The driver stands at the pin, on the spine side of the partition edge
set spine_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set matched 0
    foreach pattern $output_pin_pattern {
      if {[string match $pattern [[$iterm getMTerm] getName]]} { set matched 1 }
    }
    if {!$matched} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set y [expr {$y < $spine_y ? $y + 1.0 : $y - 1.0}]
    set_dont_touch [insert_buffer -buffer_cell $output_buffer -net [get_nets [string map {[ \\[ ] \\]} [[$iterm getNet] getName]]] \
      -location [list $x $y] -buffer_name partition_output -net_name partition_output]
    incr output_buffers
  }
}
utl::info FLW 42 "partition outputs: $output_buffers drivers at the pins"

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# Long wires get repeaters every max_wire_length. The links run along the
# spine, where their repeaters stand.
# Every data port gets a buffer of its own ahead of its logic
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
hold_link_layers

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
