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

# Root loads by tap: gates at their own place, registers by column
set taps [dict create west {} east {}]
set centre_pins {}
set column_flops [dict create west {} east {}]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set x    [centre_x $inst]
  set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
  set side [expr {$x < $root_x ? "west" : "east"}]
  if {[string match *ICG* [[$inst getMaster] getName]]} {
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
# between taps at most trunk_step apart. Each buffer drives its tap and the
# rest of the trunk.
set trunk_cells {}
foreach side {west east} {
  set direction [expr {$side eq "west" ? -1 : 1}]
  set stops [dict create]
  foreach tap [dict get $taps $side] {
    lassign $tap x pin
    dict lappend stops [format %.3f $x] $pin
  }
  set order [lsort -real -[expr {$side eq "west" ? "decreasing" : "increasing"}] [dict keys $stops]]
  set remaining {}
  foreach x $order {
    lappend remaining {*}[dict get $stops $x]
  }
  set position $root_x
  set count 0
  foreach x $order {
    while {abs($x - $position) > $trunk_step} {
      set position [expr {$position + $direction * $trunk_step}]
      lappend trunk_cells [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $remaining] \
        -location [list $position $trunk_y] -buffer_name clk_trunk_${side}_[incr count] -net_name clk_trunk_${side}_$count]
    }
    set position $x
    lappend trunk_cells [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $remaining] \
      -location [list $position $trunk_y] -buffer_name clk_trunk_${side}_[incr count] -net_name clk_trunk_${side}_$count]
    set remaining [lmap pin $remaining {expr {$pin in [dict get $stops $x] ? [continue] : $pin}}]
  }
}
foreach cell $trunk_cells {
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
}
hold_net_layers $trunk_layers [get_nets [lsort -unique [concat $trunk_nets $port_nets]]]

utl::info FLW 50 "clock: trunk of [llength $trunk_cells] buffers on $trunk_layers, [llength $leaf_nets] register nets off it"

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

# The aim is the median arrival over a sample of the column registers
estimate_parasitics -placement
set arrivals {}
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true" {u_crossbar.* g_link* g_merge* u_hash.* u_ingress.*}] -filter "direction == input && is_clock == true"] {
  if {[incr index] % 40 == 0} {
    lappend arrivals [rise_arrival $pin]
  }
}
set arrivals [lsort -real $arrivals]
set aim [lindex $arrivals [expr {[llength $arrivals] / 2}]]
utl::info FLW 51 [format "clock: column registers %.0f to %.0f ps, aim %.0f ps" [lindex $arrivals 0] [lindex $arrivals end] $aim]

# Each branch is delayed one cell at a time at its root pin
proc balance_branch {name root_pin measure_pin offset} {
  set added 0
  for {set step 0} {$step < 24} {incr step} {
    set arrival [expr {[rise_arrival $measure_pin] + $offset}]
    if {$arrival > $::aim - $::delay_tolerance} break
    set inst [[$::block findITerm $root_pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $root_pin] \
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

for {set index 0} {$index < 8} {incr index} {
  balance_branch partition_$index [format $partition_gate $index]/CLK [get_pins u_partition_$index/clk_core] $partition_insertion
}
# The ungated column registers, counters among them, came 200 ps ahead of
# the gated ones behind the region and register gates, which broke the port
# registers' skew
dict for {side buffer} $flop_buffers {
  set sample [lsort [dict get $column_flops $side]]
  balance_branch ${side}_flops $buffer/A [get_pins [lindex $sample [expr {[llength $sample] / 2}]]] 0.0
}
set centre_register [lindex [get_pins -of_objects [get_cells u_gate_control.*] -filter "is_clock == true"] 0]
balance_branch centre [get_full_name $centre_buffer]/A $centre_register 0.0

# ---------------------------------------------------------------------------
# Useful skew on the long partition outputs
# ---------------------------------------------------------------------------

# A partition's results and request credits cross up to 600 um of the die
# after the partition's own clock-to-output of 440 ps, and missed setup by
# up to 205 ps on the routed layouts. The registers that take them in the
# columns get the clock one delay cell later: the east result input
# registers of every partition, the west credit registers of the eastern
# ones. What follows these registers stays beside them, and the wire covers
# the added hold.
set skew_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {u_partition_([0-9]+)} [$inst getName] -> index
  set patterns [list "g_merge\\\[$index\\\].u_merge_queue.input_data*"]
  if {[centre_x $inst] > $root_x} {
    lappend patterns "g_link\\\[$index\\\].u_request_link.credit_in*"
  }
  set leaves [dict create]
  foreach pin [get_pins -of_objects [get_cells $patterns] -filter "is_clock == true"] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name clk_skew_$index -net_name clk_skew_$index
    incr skew_cells
  }
}
utl::info FLW 53 "clock: $skew_cells delay cells ahead of the far registers of partition outputs"

# Repair leaves the trunk and the delay cells as built
set trunk_insts [get_cells [concat [get_full_name $port_buffer] [get_full_name $spine_buffer] [get_full_name $root_buffer] \
  [lmap cell $trunk_cells {get_full_name $cell}] clk_delay_* clk_skew_*]]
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
