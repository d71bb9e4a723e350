# ===========================================================================
# skew.tcl  Flat-timing ECO on the routed top: capture skew, hold pads
# ===========================================================================

source flow/top/config.tcl
source flow/top/eco_route.tcl

# The top's own timing reads each partition through its timing view, whose
# clock-to-output arcs come from the partition's tree at the pin slew the
# top delivers. Across both levels at once (the own flat timing script,
# both netlists with their parasitics) the registers of the far partitions
# are clocked 35 to 70 ps later than their views give, so the result and
# credit links into the top miss setup there although the top's timing
# meets. On the round 4 layout (commit 015575d) flat timing in func and
# capture at SS read:
#
#   g_merge[0] input registers   -48.1 ps worst (partition 0's result link)
#   g_merge[4] input registers   -41.9 ps worst (partition 4's result link)
#   g_link[3] credit_in          -103.6 ps (partition 3's request credit)
#
# and in shift at FF -3.8 ps from scan_in[40] into partition 4's first chain
# register. This stage clocks those top registers later by a buffer chain
# in front of their clock pins (useful skew), at least by the miss and a
# margin; the paths that they launch had +109.6, +105.2 and +351.3 ps of
# setup at SS in the same run, within the top. The groups are whole register
# banks, so each bank's own chain paths keep their timing. Every data and
# scan input of a delayed register keeps its hold slack at FF, or at least
# the floor below, by hold cells; and the scan input of partition 4 is
# delayed by the flat miss and a margin.

# Register group, delay at SS in ps on the placement estimate. A first
# trial asked for 60, 55 and 116 ps: once routed, the chains gave about 80%
# of their estimate (flat setup +4.3 ps on g_merge[0], -9.2 ps on
# credit_in), so the targets now stand 12 ps over the miss divided by 0.8.
set skew_groups {
  {g_merge\[0\].u_merge_queue.input_*}   75
  {g_merge\[4\].u_merge_queue.input_*}   68
  {g_link\[3\].u_request_link.credit_in*} 145
}
# Top input port and the hold cells in front of its partition pin. In func
# the scan inputs are false paths, so this session cannot time them: in a
# trial session on the shift constraints each HB1xp67 there added 9.2 and
# 9.3 ps of hold slack at FF, and two cover the 3.8 ps miss with a margin.
set pad_ports {
  {scan_in[40]} 2
}
# Two port paths stay: flat timing reads the port budgets from the register
# nearest the mean clock arrival of both levels (766.9 ps at SS), later than
# the top's own reference, and there in_type[0] to u_ingress.in_ready missed
# by 17.2 ps and spill_ready to g_merge[0]'s pending[3] by 14.1 ps. Each path
# passes a four-stage hold cell on a net of two loads (86.4 and 93.0 ps at
# SS), whose ends had 55.0 and 35.8 ps of hold at FF in the top's timing:
# each takes the one-stage hold cell instead. Cell, its size now, new size
set swap_cells {
  hold62955     HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  rebuffer28916 HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
}
set skew_drive_cell BUFx6f_ASAP7_75t_L
set skew_chain_cell BUFx4f_ASAP7_75t_L
set skew_hold_floor 10.0
set skew_passes     12

read_db $build_dir/7_2_fix.odb
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]
unset_dont_use $hold_cells
unset_dont_use [list $skew_drive_cell $skew_chain_cell]

# Placement-based parasitics throughout: the stage measures the delay that
# each chain adds, as a difference on the same estimate
estimate_parasitics -placement

proc mean_of {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc stop {message} {
  utl::warn FLW 70 "skew: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Units: the clock pins of a group on one clock net
# ---------------------------------------------------------------------------

set units {}
set delayed {}
foreach {pattern target} $skew_groups {
  set regs [get_cells -quiet $pattern]
  if {![llength $regs]} {
    stop "no register matches $pattern"
  }
  lappend delayed {*}$regs
  set by_net [dict create]
  foreach pin [get_pins -of_objects $regs -filter "lib_pin_name == CLK"] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $by_net {
    lappend units [dict create net $net pins $pins target $target \
      base [mean_of $pins arrival_max] base_fast [mean_of $pins arrival_min] head "" cells 0]
  }
  utl::info FLW 71 "skew: $pattern, [llength $regs] registers on [dict size $by_net] clock nets, $target ps"
}

# Data and scan inputs of the delayed registers and their hold slack
set data_pins {}
foreach pin [get_pins -of_objects $delayed -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  set name [get_property [get_property $pin liberty_port] name]
  if {$name ni {D SI}} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack > 1e6} continue
  lappend data_pins [list $pin [expr {min($slack, $skew_hold_floor)}]]
}

# and the ends behind the resized hold cells
foreach {name size new_size} $swap_cells {
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack > 1e6} continue
    lappend data_pins [list $pin [expr {min($slack, $skew_hold_floor)}]]
  }
}

# Partition pins behind the padded ports
set pad_units {}
foreach {port count} $pad_ports {
  set ends [get_pins -quiet [get_fanout -from [get_ports $port] -endpoints_only -flat] \
    -filter "direction == input"]
  set ends [lsearch -all -inline -glob [lmap pin $ends { get_full_name $pin }] u_partition_*]
  if {[llength $ends] != 1} {
    stop "$port reaches [llength $ends] partition pins, not one"
  }
  set pin [get_pins [lindex $ends 0]]
  lappend pad_units [dict create port $port pin $pin cells $count]
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

eco_begin

foreach {name size new_size} $swap_cells {
  set inst [get_cells -quiet $name]
  if {$inst eq "" || [get_name [get_lib_cells -of_objects $inst]] ne $size} {
    stop "$name is not a $size"
  }
  replace_cell $inst [get_lib_cells $new_size]
  utl::info FLW 76 "skew: $name $size -> $new_size"
}

# A driver for each unit's clock pins, then chain cells in front of it until
# the unit's clock arrives its target later
set index 0
foreach unit $units {
  set head [insert_buffer -buffer_cell $skew_drive_cell -load_pins [dict get $unit pins] \
    -buffer_name skew_drive -net_name skew_clock]
  dict set unit head $head
  dict set unit cells 1
  lset units $index $unit
  incr index
}
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  estimate_parasitics -placement
  set short 0
  set index 0
  foreach unit $units {
    set added [expr {[mean_of [dict get $unit pins] arrival_max] - [dict get $unit base]}]
    dict set unit added $added
    if {$added < [dict get $unit target]} {
      set head_input [get_pins -of_objects [dict get $unit head] -filter "direction == input"]
      dict set unit head [insert_buffer -buffer_cell $::skew_chain_cell -load_pins $head_input \
        -buffer_name skew_chain -net_name skew_clock]
      dict incr unit cells
      incr short
    }
    lset units $index $unit
    incr index
  }
  if {!$short} break
}
estimate_parasitics -placement
foreach unit $units {
  set added [expr {[mean_of [dict get $unit pins] arrival_max] - [dict get $unit base]}]
  set added_fast [expr {[mean_of [dict get $unit pins] arrival_min] - [dict get $unit base_fast]}]
  if {$added < [dict get $unit target]} {
    stop "[dict get $unit net]: [format %.1f $added] ps added, [dict get $unit target] ps asked"
  }
  utl::info FLW 72 [format "skew: %s, %d pins, %d cells, +%.1f ps at SS, +%.1f ps at FF" \
    [dict get $unit net] [llength [dict get $unit pins]] [dict get $unit cells] $added $added_fast]
}

# Hold cells on the padded ports, then on the delayed registers' inputs
set hold_cell HB1xp67_ASAP7_75t_L
foreach unit $pad_units {
  for {set cell 0} {$cell < [dict get $unit cells]} {incr cell} {
    insert_buffer -buffer_cell $hold_cell -load_pins [dict get $unit pin] -buffer_name skew_pad -net_name skew_pad
  }
  utl::info FLW 73 "skew: [dict get $unit port] to [get_full_name [dict get $unit pin]], [dict get $unit cells] hold cells"
}
estimate_parasitics -placement
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  set short 0
  foreach item $data_pins {
    lassign $item pin floor
    if {[get_property $pin slack_min] < $floor} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name skew_hold -net_name skew_hold
      incr short
    }
  }
  if {!$short} break
  estimate_parasitics -placement
}
foreach item $data_pins {
  lassign $item pin floor
  if {[get_property $pin slack_min] < $floor} {
    stop "[get_full_name $pin]: hold slack [get_property $pin slack_min] ps below $floor ps"
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

eco_legalize
eco_end skew $build_dir/reports/7_3_skew_drc.rpt

# The estimate misjudged the routed chains' delays: in the first trial four
# scan inputs of the g_merge[4] bank, fed from the counters outside it,
# missed hold by up to 4.7 ps at FF once routed. A second round times the
# routed layout on its extraction and pads every data or scan input of a
# delayed register that is under its floor, then routes those nets.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set short_pins {}
foreach item $data_pins {
  lassign $item pin floor
  set slack [get_property $pin slack_min]
  if {$slack < $floor} {
    lappend short_pins [list $pin $floor $slack]
  }
}
utl::info FLW 74 "skew: [llength $short_pins] inputs of delayed registers under their hold floor once routed"
if {[llength $short_pins]} {
  eco_begin
  foreach item $short_pins {
    lassign $item pin floor slack
    # About 9 ps of hold at FF for each cell (trial on the shift constraints)
    set count [expr {int(ceil(($floor - $slack) / 9.0))}]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name skew_hold -net_name skew_hold
    }
    utl::info FLW 75 [format "skew: %s %.1f ps, %d hold cells" [get_full_name $pin] $slack $count]
  }
  eco_legalize
  eco_end skew_hold $build_dir/reports/7_3_skew_hold_drc.rpt
}
set_dont_use $hold_cells

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db      $build_dir/7_eco.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_corners 7_eco
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_eco_drv.rpt
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > $build_dir/reports/7_eco_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 -include_internal_latency \
    > $build_dir/reports/7_eco_latency_$corner.rpt
}
report_wire_length -detailed_route -summary > $build_dir/reports/7_eco_wires.rpt
