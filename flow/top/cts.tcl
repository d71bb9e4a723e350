# ===========================================================================
# cts.tcl  Top-level clock tree and timing repair at both corners
# ===========================================================================

source flow/top/config.tcl

read_db $build_dir/3_place.odb
read_timing_views {slow fast}
read_constraints
apply_routing_layers
set block [ord::get_db_block]
hold_link_layers

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------

# The root mux stands at the spine centre. A trunk of fixed buffers runs from
# it along the spine to both columns, with a tap at each pair of partition
# root gates and one at each column's region gates. The tree builder then
# works only below the trunk, so the die-long wires are not buffered twice.
set dbu      [$block getDbUnitsPerMicron]
set mux      [$block findInst u_clock_root.u_root_mux.u_mux]
lassign [$mux getLocation] root_x root_y
set root_x   [expr {$root_x / double($dbu)}]
set trunk_y  [expr {$root_y / double($dbu) + $trunk_row * 0.27}]

# The clock port's wire comes up the middle gap, where no row stands, to a
# trunk buffer in the spine that drives the capture gate and the capture
# controller
set port_net [get_nets -of_objects [get_ports clk_core]]
set capture_loads [get_pins -of_objects $port_net -filter "direction == input"]
set spine_buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $capture_loads \
  -location [list $root_x [expr {$trunk_y + 0.54}]] -buffer_name clk_capture -net_name clk_capture]

# The port's own driver is weak, so a trunk buffer at the port drives the
# wire up the middle gap
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_buffer [insert_buffer -buffer_cell $trunk_buffer -net $port_net \
  -location [list $port_x 1.08] -buffer_name clk_port -net_name clk_port]
set port_nets [list [get_full_name $port_net] \
  [get_full_name [get_nets -of_objects [get_pins [get_full_name $port_buffer]/Y]]] \
  [get_full_name [get_nets -of_objects [get_pins [get_full_name $spine_buffer]/Y]]]]

# The mux is a small AND-OR gate, so a trunk buffer beside it drives the
# root net
set root_buffer [insert_buffer -buffer_cell $trunk_buffer -net [get_nets -of_objects [get_pins u_clock_root.u_root_mux.u_mux/Y]] \
  -location [list $root_x [expr {$trunk_y + 0.27}]] -buffer_name clk_root -net_name clk_root]
set root_net [[[$block findInst [get_full_name $root_buffer]] findITerm Y] getNet]
set trunk_nets [list [$root_net getName]]

set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
set west_edge [tcl::mathfunc::min {*}$edges]
set east_edge [tcl::mathfunc::max {*}$edges]

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Root loads by tap: region gates at their own place, registers by column.
# The partition gates stand beside the root buffer and stay on its net.
set taps [dict create west {} east {}]
set centre_pins {}
set column_flops [dict create west {} east {}]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set x    [centre_x $inst]
  set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
  set side [expr {$x < $root_x ? "west" : "east"}]
  if {[string match u_partition_gate_* [$inst getName]]} {
    continue
  } elseif {[string match *ICG* [[$inst getMaster] getName]]} {
    dict lappend taps $side [list [expr {$x < $west_edge ? $west_edge : ($x > $east_edge ? $east_edge : $x)}] $pin]
  } elseif {$x < $west_edge || $x > $east_edge} {
    dict lappend column_flops $side $pin
  } else {
    lappend centre_pins $pin
  }
}

# Registers in a column hang on a buffer of their own beside the region
# gates, and those near the centre on one beside the mux. Both nets get a
# tree below.
set leaf_nets {}
set flop_buffers [dict create]
foreach side {west east} {
  set pins [dict get $column_flops $side]
  if {[llength $pins] > 0} {
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $pins] \
      -location [list [expr {$side eq "west" ? $west_edge : $east_edge}] $trunk_y] \
      -buffer_name clk_${side}_flops -net_name clk_${side}_flops]
    dict set flop_buffers $side [get_full_name $buffer]
    dict lappend taps $side [list [expr {$side eq "west" ? $west_edge : $east_edge}] "[get_full_name $buffer]/A"]
    lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  }
}
if {[llength $centre_pins] > 0} {
  set centre_buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $centre_pins] \
    -location [list $root_x [expr {$trunk_y + 0.54}]] -buffer_name clk_centre -net_name clk_centre]
  lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $centre_buffer]/Y]]]
}

# Each side's trunk, from the mux outward: a buffer at every tap, and
# between taps at most trunk_step apart
set trunk_cells [spine_trunk $taps $root_x $trunk_y $trunk_buffer $trunk_step clk_trunk]
foreach cell $trunk_cells {
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
}
hold_net_layers $trunk_layers [get_nets [lsort -unique [concat $trunk_nets $port_nets]]]

utl::info FLW 50 "clock: trunk of [llength $trunk_cells] buffers on $trunk_layers, [llength $leaf_nets] register nets off it"

# ---------------------------------------------------------------------------
# Partition branches
# ---------------------------------------------------------------------------

# Each partition gate drives a branch of its own along the spine: a strong
# driver at the partition's clock pin, which also drives the partition's
# own wire to its first tree cell, and repeaters at most branch_step apart
# back to the gate. The near partitions' branches are delayed to the far
# ones' below.
set branch_cells {}
for {set index 0} {$index < 8} {incr index} {
  set pin_box [[[$block findInst u_partition_$index] findITerm clk_core] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set y       [expr {$index < 4 ? $pin_y - $branch_inset : $pin_y + $branch_inset}]
  set gate_x  [centre_x [$block findInst [format $partition_gate $index]]]
  set count   [expr {int(ceil(abs($pin_x - $gate_x) / $branch_step)) - 1}]

  set driver [insert_buffer -buffer_cell $pin_driver -load_pins [get_pins u_partition_$index/clk_core] \
    -location [list $pin_x $y] -buffer_name clk_pin_$index -net_name clk_pin_$index]
  lappend branch_cells $driver
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$pin_x + ($gate_x - $pin_x) * $step / ($count + 1.0)}]
    set head [get_pins [get_full_name [lindex $branch_cells end]]/A]
    lappend branch_cells [insert_buffer -buffer_cell $trunk_buffer -load_pins $head \
      -location [list $x $y] -buffer_name clk_branch_$index -net_name clk_branch_$index]
  }
}
set branch_nets [lsort -unique [concat \
  [lmap cell $branch_cells {get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]}] \
  [lmap cell $branch_cells {get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/A]]}]]]
hold_net_layers $trunk_layers [get_nets $branch_nets]
utl::info FLW 54 "clock: [llength $branch_cells] buffers on the eight partition branches"


# Every gated clock below the trunk gets a tree, the partition gates'
# single pins aside
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_partition_gate_* [$inst getName]] \
      && ![string match *capture_gate* [$inst getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree reaches every partition clock pin early by the partition's own
# insertion delay, which its timing view states.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -clk_nets [get_nets $leaf_nets] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -apply_ndr none \
  -max_skew $clock_max_skew

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------

# Latest rising clock arrival at a pin, at the slow corner
proc rise_arrival {pin} {
  set file $::build_dir/reports/arrival.tmp
  report_arrival -scene slow -digits 1 $pin > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival
  return $arrival
}

# Register clock pins behind a pin of the tree, through buffers and gates
proc clock_sinks {pin_name} {
  set iterm [$::block findITerm $pin_name]
  set inst  [$iterm getInst]
  set nets  {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  set sinks {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell   [$load getInst]
      set master [[$cell getMaster] getName]
      if {[$cell isBlock]} continue
      if {[regexp {^(BUF|HB|ICG)} $master]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend sinks "[$cell getName]/CLK"
      }
    }
  }
  return $sinks
}

# The register of median arrival among a sample of a branch's registers
proc median_sink {root_pin} {
  set sinks [clock_sinks $root_pin]
  set step  [expr {max(1, [llength $sinks] / 25)}]
  set timed {}
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set pin [lindex $sinks $index]
    lappend timed [list [rise_arrival [get_pins $pin]] $pin]
  }
  set timed [lsort -real -index 0 $timed]
  return [lindex $timed [expr {[llength $timed] / 2}] 1]
}

# The partition's registers lie between the view's shortest and longest
# clock tree paths behind the pin, at the edge the pin gets; the middle of
# the two at the slow corner stands for them
proc view_insertion {slew} {
  set channel [open $::env(PARTITION_LIB)]
  set text [read $channel]
  close $channel
  set middle 0.0
  foreach kind {min max} {
    regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\[^v\]*values\\(\"(\[^\"\]+)\"" $text -> template values
    regexp "lu_table_template\\($template\\)\[^(\]*index_1\\(\"(\[^\"\]+)\"" $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    set value  [lindex $values end]
    for {set point 1} {$point < [llength $index]} {incr point} {
      if {$slew <= [lindex $index $point]} {
        set low   [lindex $index [expr {$point - 1}]]
        set high  [lindex $index $point]
        set below [lindex $values [expr {$point - 1}]]
        set value [expr {$below + double($slew - $low) / ($high - $low) * ([lindex $values $point] - $below)}]
        break
      }
    }
    set middle [expr {$middle + $value / 2.0}]
  }
  return $middle
}

proc rise_slew {pin} {
  return [expr {[get_property $pin slew_max_rise] * 1.0}]
}

# Branches and the register each is measured at, with the time that the
# view adds behind a partition pin
estimate_parasitics -placement
set branches {}
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_partition_$index/clk_core]
  set offset [view_insertion [rise_slew $pin]]
  lappend branches [list partition_$index [format $partition_gate $index]/CLK $pin $offset]
}
foreach {column gates} $region_gates {
  foreach gate $gates {
    lappend branches [list [lindex [split $gate .] 0] $gate/CLK [get_pins [median_sink $gate/CLK]] 0.0]
  }
}
dict for {side buffer} $flop_buffers {
  lappend branches [list ${side}_flops $buffer/A [get_pins [median_sink $buffer/A]] 0.0]
}
lappend branches [list centre [get_full_name $centre_buffer]/A [get_pins [median_sink [get_full_name $centre_buffer]/A]] 0.0]

# The aim is the latest branch, so that every other one is delayed to it
set aim 0.0
foreach branch $branches {
  lassign $branch name root_pin measure_pin offset
  set arrival [expr {[rise_arrival $measure_pin] + $offset}]
  utl::info FLW 51 [format "clock: %s at %.0f ps (%s)" $name $arrival [get_full_name $measure_pin]]
  set aim [expr {max($aim, $arrival)}]
}
utl::info FLW 55 [format "clock: aim %.0f ps" $aim]

# Each branch is delayed one cell at a time at its root pin, by the
# largest delay cell that still fits the gap to the aim
proc balance_branch {name root_pin measure_pin offset} {
  set added 0
  for {set step 0} {$step < 24} {incr step} {
    set gap [expr {$::aim - [rise_arrival $measure_pin] - $offset - ($added == 0 ? $::edge_delay : 0)}]
    set cell ""
    foreach {candidate delay} $::delay_cells {
      if {$delay <= $gap + $::delay_tolerance} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} break
    set inst [[$::block findITerm $root_pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $root_pin] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clk_delay_$name -net_name clk_delay_$name
    estimate_parasitics -placement
    incr added
  }

  # The delay cells are weak, so a buffer at the root pin keeps the edge
  # sharp on the wire that follows them
  if {$added > 0} {
    set inst [[$::block findITerm $root_pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::edge_buffer -load_pins [get_pins $root_pin] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clk_delay_$name -net_name clk_delay_$name
    estimate_parasitics -placement
  }
  utl::info FLW 52 [format "clock: %s %d delay cells, %.0f ps" $name $added [expr {[rise_arrival $measure_pin] + $offset}]]
}

foreach branch $branches {
  balance_branch {*}$branch
}

# Repair leaves the trunk and the delay cells as built
set trunk_insts [get_cells [concat [get_full_name $port_buffer] [get_full_name $spine_buffer] [get_full_name $root_buffer] \
  [lmap cell [concat $trunk_cells $branch_cells] {get_full_name $cell}] clk_delay_*]]
set_dont_touch $trunk_insts
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk_insts]]

read_constraints 1
estimate_parasitics -placement
report_corners 4_cts_before_repair

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_corners 4_cts
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1                     > $build_dir/reports/4_cts_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 -include_internal_latency \
                                                                 > $build_dir/reports/4_cts_latency_$corner.rpt
}
write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
