# ===========================================================================
# eco.tcl  Repair ECO on the routed top
# ===========================================================================

source flow/top/config.tcl

# ---------------------------------------------------------------------------
# ECO settings
# ---------------------------------------------------------------------------

# Sign-off read the round F layout's worst request link 47 ps worse than
# this flow's own extraction, and the round 2 layout's 44 ps worse, with one
# slew pin of the repaired nets 11.5 ps over. On the same layout the flow's
# timer gives sign-off's figure when it reads sign-off's parasitics: those
# put 34 ps more on the west clock trunk's long wire and make the links'
# long nets slower. Both are repaired here on the routed wires with margins
# that cover that gap.
set eco_setup_margin 60
set eco_hold_margin  5
set eco_slew_margin  20
set eco_cap_margin   15

# The func constraints cut the scan inputs, so their hold is mended here by
# one more delay cell at each chain head that a scan input reaches through
# buffers and the delay cells of placement: one head missed shift hold by
# 9.6 ps at SS
set eco_scan_in_delays 1

# Sign-off holds the registers on port paths within 50 ps of the mean clock
# arrival of all registers at every corner. The output registers and the
# merge queues' ready inputs in the east column came 70 to 90 ps early on
# the round F layout, so their leaves get delay cells up to this far below
# the mean, and leaves more than the window below it are moved.
set eco_port_window 30
set eco_port_aim    10
set clock_edge_strong BUFx12_ASAP7_75t_L

read_db $build_dir/6_final.odb
source $::env(REPAIR_HOOKS)
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]

# The detailed route's own extraction, read back rather than made again,
# since extraction in this session would drop the router's patches
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_corners 7_eco_before
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_eco_before_drv.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every signal net's pins with their places, to find the nets that the
# repair touched
proc pin_places {} {
  set places [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getMaster]@[$inst getLocation]@[$inst getOrient]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

remove_fillers
set before [pin_places]
set routed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend routed_cells $inst
  }
}

# The route stage's capacities, the spine's M6 cut included: without them
# the rerouted links crowded the spine's M6 and the detailed route stopped
# at 68,841 violations
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dbu   [$block getDbUnitsPerMicron]
set boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set spine_low  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $middle ? [$box yMax] : [continue]}}]] / double($dbu)}]
set spine_high [expr {[tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $middle ? [$box yMin] : [continue]}}]] / double($dbu)}]
set row_west   [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}]
set row_east   [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}]
set_global_routing_region_adjustment [list $row_west $spine_low $row_east $spine_high] \
  -layer M6 -adjustment $spine_m6_adjustment

global_route -start_incremental

# Chain heads behind the scan inputs
set heads {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend heads "[$inst getName]/SI"
      }
    }
  }
}
foreach head $heads {
  set pin [get_pins [get_full_name [get_cells [lindex [split $head /] 0]]]/SI]
  for {set step 0} {$step < $eco_scan_in_delays} {incr step} {
    set_dont_touch [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name scan_in_delay -net_name scan_in_delay]
  }
}
utl::info FLW 63 "eco: [expr {[llength $heads] * $eco_scan_in_delays}] delay cells added ahead of [llength $heads] chain heads"

# ---------------------------------------------------------------------------
# Port registers' clock
# ---------------------------------------------------------------------------

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Registers that a functional data port reaches or that drive one; the scan
# ports and the reset, which have their own modes and synchronizer, aside
proc port_clock_pins {} {
  set pins [dict create]
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "clk_core" || $name eq "rst_n" || [string match scan_* $name]} continue
    lappend found {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    lappend found {*}[get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $found {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match {*DFF*} [[$inst getMaster] getName]] && \
        ![string match {SDF*} [[$inst getMaster] getName]]} continue
    dict set pins [$inst getName]/CLK 1
  }
  return [dict keys $pins]
}

set all_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival ne "" && $arrival > 0} {
    lappend all_clock_pins $arrival
  }
}
set clock_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$all_clock_pins]] / [llength $all_clock_pins]}]
set port_pins [port_clock_pins]

# Early port registers by the net that clocks them
set early [dict create]
foreach name $port_pins {
  set pin [get_pins $name]
  set arrival [clock_arrival $pin]
  if {$arrival >= $clock_mean - $eco_port_window} continue
  dict lappend early [get_full_name [get_nets -of_objects $pin]] [list $name $arrival]
}
set port_delay_cells 0
dict for {net members} $early {
  set loads [lmap member $members {get_pins [lindex $member 0]}]
  set first [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set need  [expr {$clock_mean - $eco_port_aim - $first}]
  # A buffer drives the moved registers, with delay cells ahead of it
  set edge_cell [expr {[llength $loads] > 12 ? $clock_edge_strong : $edge_buffer}]
  set driver [insert_buffer -buffer_cell $edge_cell -load_pins $loads \
                -buffer_name port_clock_edge -net_name port_clock_edge]
  set chain [list $driver]
  set need [expr {$need - $edge_delay}]
  set input [get_pins [$driver getName]/A]
  foreach {cell delay} $delay_cells {
    while {$need >= $delay - 5} {
      set cell_inst [insert_buffer -buffer_cell $cell -load_pins $input \
                       -buffer_name port_clock_delay -net_name port_clock_delay]
      lappend chain $cell_inst
      set input [get_pins [$cell_inst getName]/A]
      set need [expr {$need - $delay}]
      incr port_delay_cells
    }
  }
  incr port_delay_cells
  # Kept as built: the repairs below leave the moved leaves alone
  foreach inst $chain {
    set_dont_touch $inst
  }
}
set left 0
foreach name $port_pins {
  if {[clock_arrival [get_pins $name]] < $clock_mean - $eco_port_window - 10} {
    incr left
  }
}
utl::info FLW 64 [format "eco: %d port registers, mean clock arrival %.1f ps, %d leaves moved with %d cells, %d registers still over %.0f ps early" \
  [llength $port_pins] $clock_mean [dict size $early] $port_delay_cells $left [expr {$eco_port_window + 10}]]

# ---------------------------------------------------------------------------
# Slew, setup and hold
# ---------------------------------------------------------------------------

eco_repair_effort
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Setup by sizing alone: cells stay where they are routed, and no buffer
# adds wires to the spine, whose M6 the round 3 trials with buffering and
# moves overfilled (the detailed route stopped at 77,000 to 99,000
# violations)
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap \
  -skip_buffering -skip_cell_moves -skip_gate_cloning
# Nets that the setup repair loaded anew are held to the slew limit too: one
# such input was 11.5 ps over at SS in the round 2 layout
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Hold is mended with a small margin: at the flow's 10 ps on an earlier
# round the repair put 8,055 delay cells into the routed layout, and its
# detailed route did not close
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# Cells that the repair left alone stay where they are routed
foreach inst $routed_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set after [pin_places]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 61 "eco: $rerouted nets routed again"

global_route -end_incremental -allow_congestion
detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top \
  -output_drc $build_dir/reports/7_eco_drc.rpt \
  -droute_end_iter $route_iterations
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# The repaired layout, and a folder that holds it as the sign-off command
# reads a layout, for its parasitics that the last repair stage takes
write_db $build_dir/7_1_repair.odb
file mkdir $build_dir/repair
write_def     $build_dir/repair/final.def
write_verilog $build_dir/repair/final.v
