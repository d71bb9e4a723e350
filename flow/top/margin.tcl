# ===========================================================================
# margin.tcl  Last setup and hold margins of the routed top, found by timing
# ===========================================================================

source flow/top/config.tcl
source flow/top/eco_route.tcl

# The last repair sizes cells; what it leaves is mended here, and every edit
# is chosen from the timing of this layout on OpenROAD's extraction of it
# (extract.tcl), which reads the links and the clock trunk as the sign-off
# command does, not from a list of cells:
#
# - A partition whose request inputs arrive late is clocked later by a
#   buffer chain in front of its pin driver, as far as the paths that it
#   launches allow.
# - A register whose data arrives late over a long link, from a partition
#   or within the top, is clocked later by a buffer chain in front of its
#   clock net (useful skew), when every register on that net has the setup
#   slack to spare in the paths that it launches. The whole clock net is
#   delayed, so registers that share it keep their timing among themselves.
#   Port registers keep the clock that the repair ECO set for the port
#   budgets: on a net that also clocks them, the chain goes in front of the
#   late registers' own clock pins.
# - The data and scan inputs of a delayed register keep their hold slack at
#   FF, or at least the floor below, by hold cells; so do the scan inputs of
#   a delayed partition, whose shift paths this functional session does not
#   time.
# - A path to an output port that misses setup through hold cells takes a
#   smaller hold cell where the port's hold at FF stays above the floor.
# - Inputs from the top's data ports keep a wider hold floor at FF: timing
#   across both levels takes its port reference from the registers of both
#   levels, whose mean clock arrival at FF differs from the top's own.

# Setup slack at SS that every end is brought to. On the layout of the
# repaired views this extraction read the worst request link within 0.3 ps
# of the sign-off command.
set margin_setup      5.0
# A chain gives about this share of its placement estimate once routed
set margin_route      0.8
# Hold slack at FF kept at every input of a delayed register or partition,
# and at every end of a top input port
set margin_hold_floor 10.0
# Timing across both levels takes the ports' reference from the registers
# of both levels, which stand about 15 ps earlier at FF than the top's own
# (spill_ready to spill_valid: +7.0 ps in the top on OpenROAD's extraction,
# -7.7 ps across both levels, on the layout of the early-launched links);
# the estimate here read such ends about 2 ps better than that extraction
set margin_port_floor 22.0
# About this much hold at FF for each HB1xp67 on a net of one load
set margin_hold_step  9.0
set margin_drive_cell BUFx6f_ASAP7_75t_L
set margin_chain_cell BUFx4f_ASAP7_75t_L
set margin_hold_cell  HB1xp67_ASAP7_75t_L
set margin_passes     12
# A partition's chain is asked for its delay on the placement estimate,
# which its cells pass in steps of about 19 ps; routed, it gave 44 to 75% of
# the estimate on the layout of the repaired views. A chain cell more goes
# in when the routed chain falls this much short of the delay, since one
# more cell can take a partition's outputs below the margin.
set margin_chain_slack 6.0
# More ends than this within reach stop the stage
set margin_max_ends   4000

read_db $build_dir/7_2_fix.odb
read_timing_views {slow fast}

# Both extractions are read, and each end takes the worse of the two: the
# router's own, which the final SPEF and timing across both levels take,
# and OpenROAD's. The first comes before the constraints, so that the port
# budgets' reference register is chosen with the wires.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]
unset_dont_use $hold_cells
unset_dont_use [list $margin_drive_cell $margin_chain_cell]
report_corners 7_3_margin_before

proc stop {message} {
  utl::warn FLW 80 "margin: $message"
  exit 1
}

# A route that leaves violations stops the stage: the router writes none
# to its report when it closes
proc routed_clean {report} {
  if {![file exists $report]} {
    stop "no route report $report"
  }
  if {[file size $report] > 0} {
    stop "the route left violations, see $report"
  }
}

proc mean_of {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc is_register {cell} {
  return [regexp {^(SDF|DFF)} [get_property $cell ref_name]]
}

proc is_partition {cell} {
  return [expr {[get_property $cell ref_name] eq "izoard_partition"}]
}

# A partition's functional pins, scan and clock aside
proc partition_pins {cell direction} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk_core" || [string match scan_* $name]} continue
    lappend pins $pin
  }
  return $pins
}

# Registers that a functional data port reaches or that drive one keep the
# clock that the repair ECO set at the mean arrival, for the port budgets and
# the port registers' skew
proc port_registers {} {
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
  set cells [dict create]
  foreach pin $found {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return $cells
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# Each partition's worst setup at its inputs and at the ends of the paths
# that it launches, and its worst hold at its inputs at FF
proc partition_numbers {} {
  set numbers [dict create]
  foreach cell [get_cells -filter "ref_name == izoard_partition" *] {
    dict set numbers [get_full_name $cell] [list \
      [worst_of [partition_pins $cell input] slack_max] \
      [worst_of [partition_pins $cell output] slack_max] \
      [worst_of [partition_pins $cell input] slack_min]]
  }
  return $numbers
}

# Worst setup path to each end within reach: its slack, the cell that
# launches it and, for an output port, the hold cells on it, read at once
# since a later search clears paths
proc setup_ends {reach} {
  set ends [dict create]
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $reach \
    -group_path_count $::margin_max_ends -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] >= $::margin_max_ends} {
    stop "more than $::margin_max_ends setup ends within reach"
  }
  foreach path $paths {
    set pin   [get_property $path endpoint]
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    set start [expr {$start eq "" ? "" : [get_full_name $start]}]
    set cells {}
    if {[get_property $pin is_port]} {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        if {[string match HB* [get_property $cell ref_name]] && [get_full_name $cell] ni $cells} {
          lappend cells [get_full_name $cell]
        }
      }
    }
    dict set ends [get_full_name $pin] [list [get_property $path slack] $start [get_property $pin is_port] $cells]
  }
  return $ends
}

# Hold slack at FF of each end of a data input port within reach, by name
proc port_hold_ends {reach} {
  set ends [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner fast \
      -slack_max $reach -group_path_count $::margin_max_ends -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    if {[is_partition [get_cells -of_objects $pin]]} continue
    dict set ends [get_full_name $pin] [get_property $path slack]
  }
  return $ends
}

# Every later edit is recorded against the layout as it is here
eco_begin

# Ends reach this far above the margin, for the partitions' chains
set margin_reach [expr {$margin_setup + 60.0}]
set numbers_router [partition_numbers]
set ends_router [setup_ends $margin_reach]
set port_reach [expr {$margin_port_floor + 20.0}]
set port_hold_router [port_hold_ends $port_reach]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MARGIN_SPEF)
}
set numbers_openroad [partition_numbers]
set ends_openroad [setup_ends $margin_reach]
set port_hold_openroad [port_hold_ends $port_reach]

set partition_delay [dict create]
dict for {name values} $numbers_openroad {
  lassign $values input output hold
  lassign [dict get $numbers_router $name] router_input router_output router_hold
  set input  [expr {min($input, $router_input)}]
  set output [expr {min($output, $router_output)}]
  set hold   [expr {min($hold, $router_hold)}]
  if {$input >= $margin_setup} continue
  set need  [expr {$margin_setup - $input}]
  # At FF a chain adds about half its delay at SS
  set delay [expr {min($need, $output - $margin_setup, 2.0 * ($hold - $margin_hold_floor))}]
  # A partition's links are not left short: the last repair launches the
  # request links early, and a partition that still needs more than its
  # outputs allow stops the stage
  if {$delay < $need} {
    stop [format "%s inputs need %.1f ps, its outputs and hold allow %.1f ps" $name $need $delay]
  }
  if {$delay <= 0} continue
  dict set partition_delay $name $delay
  utl::info FLW 92 [format "margin: %s inputs %.1f ps, outputs %.1f ps, hold %.1f ps at FF, %.1f ps asked" \
    $name $input $output $hold $delay]
}

# ---------------------------------------------------------------------------
# Setup ends
# ---------------------------------------------------------------------------

# The worse of the two extractions at each end, once each partition's
# outputs leave as much later as its chain will delay them
set ends $ends_openroad
dict for {name values} $ends_router {
  if {![dict exists $ends $name] || [lindex $values 0] < [lindex [dict get $ends $name] 0]} {
    dict set ends $name $values
  }
}
set nets [dict create]
set net_objects [dict create]
set late_cells [dict create]
set port_paths {}
set left {}
dict for {name values} $ends {
  lassign $values slack start is_port cells
  if {$start ne "" && [dict exists $partition_delay $start]} {
    set slack [expr {$slack - [dict get $partition_delay $start]}]
  }
  if {$slack >= $margin_setup} continue
  if {$is_port} {
    lappend port_paths [list $name $cells]
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set cell [get_cells -of_objects $pin]
  if {[is_partition $cell]} continue
  if {![is_register $cell] || [get_property $pin lib_pin_name] ni {D SI}} {
    lappend left [list $name $slack]
    continue
  }
  set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
  set net [get_full_name $clock_net]
  dict set net_objects $net $clock_net
  if {![dict exists $nets $net] || $slack < [dict get $nets $net]} {
    dict set nets $net $slack
  }
  set cell_name [get_full_name $cell]
  if {![dict exists $late_cells $net] || $cell_name ni [dict get $late_cells $net]} {
    dict lappend late_cells $net $cell_name
  }
}

# Each clock net behind a late end: how far its registers' own launches let
# it move
set port_cells [port_registers]
set units {}
set delayed {}
dict for {net worst} $nets {
  set pins [get_pins -of_objects [dict get $net_objects $net] -filter "direction == input"]
  set cells [get_cells -of_objects $pins]
  set plain 1
  foreach cell $cells {
    if {![is_register $cell] || [dict exists $port_cells [get_full_name $cell]]} {
      set plain 0
      break
    }
  }
  # A net that also clocks port registers or other cells keeps its clock;
  # its late registers alone take the chain, unless one of them is a port
  # register
  if {!$plain} {
    set cells [get_cells [lmap name [dict get $late_cells $net] { string map {[ \\[ ] \\]} $name }]]
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
    set port_late [lsearch -all -inline [lmap cell $cells { dict exists $port_cells [get_full_name $cell] }] 1]
    if {[llength $port_late]} {
      utl::warn FLW 81 [format "margin: %s has late port registers, left as it is (%.1f ps)" $net $worst]
      lappend left [list $net $worst]
      continue
    }
    utl::info FLW 126 [format "margin: %s also clocks port registers or other cells; its %d late registers alone move" \
      $net [llength $cells]]
  }
  set spare 1e9
  foreach cell $cells {
    set spare [expr {min($spare, [worst_of [get_pins -of_objects $cell -filter "direction == output"] slack_max])}]
  }
  set need [expr {$margin_setup - $worst}]
  if {$spare - $margin_setup < $need} {
    utl::warn FLW 82 [format "margin: %s needs %.1f ps, its registers launch with %.1f ps" $net $need $spare]
    lappend left [list $net $worst]
    continue
  }
  set target [expr {min($need / $margin_route, $spare - $margin_setup)}]
  lappend delayed {*}$cells
  lappend units [dict create net $net pins $pins target $target]
  utl::info FLW 83 [format "margin: %s, %d registers, worst %.1f ps, launch %.1f ps, %.1f ps asked" \
    $net [llength $cells] $worst $spare $target]
}

# Data and scan inputs of the delayed registers, and their hold floor
set data_pins {}
foreach pin [get_pins -of_objects $delayed -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {D SI}} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack > 1e6} continue
  lappend data_pins [list $pin [expr {min($slack, $margin_hold_floor)}]]
}

# The delayed partitions' clock pins and their drivers' inputs
set partition_units {}
dict for {name delay} $partition_delay {
  set clock_pin [get_pins $name/clk_core]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set driver_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $driver_input] != 1} {
    stop "$name: the clock pin's driver has [llength $driver_input] inputs"
  }
  set scan_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set scan_pins [lsearch -all -inline -glob [lmap pin $scan_pins { get_full_name $pin }] */scan_in*]
  lappend partition_units [dict create name $name pin $clock_pin root $driver_input \
    target $delay routed_target $delay scan [get_pins $scan_pins]]
}

# Each partition's clock arrival on the router's extraction before the
# edits, against which the routed chain is measured
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set index 0
foreach unit $partition_units {
  dict set unit routed_base [get_property [dict get $unit pin] arrival_max]
  lset partition_units $index $unit
  incr index
}

# ---------------------------------------------------------------------------
# Output ports: smaller hold cells on their late paths
# ---------------------------------------------------------------------------

set hold_smaller [dict create HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
  HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L]

foreach item $port_paths {
  lassign $item name cells
  set port [get_ports [string map {[ \\[ ] \\]} $name]]
  foreach cell_name $cells {
    if {[get_property $port slack_max] >= $margin_setup} break
    set cell [get_cells $cell_name]
    set size [get_property $cell ref_name]
    while {[dict exists $hold_smaller $size]} {
      set smaller [dict get $hold_smaller $size]
      replace_cell $cell [get_lib_cells $smaller]
      if {[get_property $port slack_min] < $margin_hold_floor} {
        replace_cell $cell [get_lib_cells $size]
        break
      }
      utl::info FLW 84 [format "margin: %s %s -> %s, %s setup %.1f ps, hold %.1f ps" $cell_name $size $smaller \
        $name [get_property $port slack_max] [get_property $port slack_min]]
      set size $smaller
      if {[get_property $port slack_max] >= $margin_setup} break
    }
  }
  if {[get_property $port slack_max] < $margin_setup} {
    lappend left [list $name [get_property $port slack_max]]
  }
}

# ---------------------------------------------------------------------------
# Clock chains
# ---------------------------------------------------------------------------

# Placement estimate from here on: each chain's delay is measured as a
# difference on the same estimate
estimate_parasitics -placement
set index 0
foreach unit $units {
  dict set unit base [mean_of [dict get $unit pins] arrival_max]
  dict set unit base_fast [mean_of [dict get $unit pins] arrival_min]
  dict set unit head [insert_buffer -buffer_cell $margin_drive_cell -load_pins [dict get $unit pins] \
    -buffer_name margin_drive -net_name margin_clock]
  dict set unit cells 1
  lset units $index $unit
  incr index
}
set index 0
foreach unit $partition_units {
  dict set unit base [get_property [dict get $unit pin] arrival_max]
  dict set unit base_fast [get_property [dict get $unit pin] arrival_min]
  dict set unit pins [list [dict get $unit pin]]
  dict set unit head ""
  dict set unit cells 0
  lset partition_units $index $unit
  incr index
}
set all_units [concat $units $partition_units]
for {set pass 1} {$pass <= $margin_passes} {incr pass} {
  estimate_parasitics -placement
  set short 0
  set index 0
  foreach unit $all_units {
    set added [expr {[mean_of [dict get $unit pins] arrival_max] - [dict get $unit base]}]
    if {$added < [dict get $unit target]} {
      if {[dict get $unit head] eq ""} {
        # The branch cells are held against repair; the chain joins them
        set load [dict get $unit root]
        set driver [get_cells -of_objects $load]
        unset_dont_touch $driver
        unset_dont_touch [get_nets -of_objects $load]
        dict set unit driver $driver
      } else {
        set load [get_pins -of_objects [dict get $unit head] -filter "direction == input"]
      }
      dict set unit head [insert_buffer -buffer_cell $margin_chain_cell -load_pins $load \
        -buffer_name margin_chain -net_name margin_clock]
      dict lappend unit chain [dict get $unit head]
      dict incr unit cells
      incr short
    }
    lset all_units $index $unit
    incr index
  }
  if {!$short} break
}
# The partitions' branches are held against repair again, with their chains
foreach unit $all_units {
  if {[dict exists $unit driver]} {
    set_dont_touch [dict get $unit driver]
    foreach cell [dict get $unit chain] {
      set_dont_touch $cell
    }
  }
}
estimate_parasitics -placement
foreach unit $all_units {
  set added [expr {[mean_of [dict get $unit pins] arrival_max] - [dict get $unit base]}]
  set added_fast [expr {[mean_of [dict get $unit pins] arrival_min] - [dict get $unit base_fast]}]
  if {$added < [dict get $unit target]} {
    stop "[dict get $unit pins]: [format %.1f $added] ps added, [format %.1f [dict get $unit target]] ps asked"
  }
  if {[dict exists $unit scan]} {
    set name [dict get $unit name]
    # Each scan input of the partition keeps the hold it had in shift
    set count [expr {int(ceil($added_fast / $margin_hold_step))}]
    foreach pin [dict get $unit scan] {
      for {set cell 0} {$cell < $count} {incr cell} {
        insert_buffer -buffer_cell $margin_hold_cell -load_pins $pin -buffer_name margin_scan -net_name margin_scan
      }
    }
    utl::info FLW 93 [format "margin: %s, %d cells, +%.1f ps at SS, +%.1f ps at FF, %d hold cells on each of %d scan inputs" \
      $name [dict get $unit cells] $added $added_fast $count [llength [dict get $unit scan]]]
  } else {
    utl::info FLW 85 [format "margin: %s, %d pins, %d cells, +%.1f ps at SS, +%.1f ps at FF" \
      [dict get $unit net] [llength [dict get $unit pins]] [dict get $unit cells] $added $added_fast]
  }
}

# ---------------------------------------------------------------------------
# Hold cells
# ---------------------------------------------------------------------------

# Hold cells in front of a pin until its hold slack at FF reaches the floor
proc pad_pins {items} {
  set padded 0
  for {set pass 1} {$pass <= $::margin_passes} {incr pass} {
    set short 0
    foreach item $items {
      lassign $item pin floor
      if {[get_property $pin slack_min] < $floor} {
        insert_buffer -buffer_cell $::margin_hold_cell -load_pins $pin \
          -buffer_name margin_hold -net_name margin_hold
        incr short
        incr padded
      }
    }
    if {!$short} break
    estimate_parasitics -placement
  }
  return $padded
}

# Ends of the top's data input ports under the port floor at FF on the
# worse of the two extractions, where the end's setup allows a cell or
# more. The placement estimate that the padding reads, and the router's
# extraction that the routed round reads, may each read an end better than
# that: its floor in their terms is raised by the difference.
set port_estimate [port_hold_ends $port_reach]
set port_pins {}
foreach name [lsort -unique [concat [dict keys $port_hold_router] [dict keys $port_hold_openroad] \
    [dict keys $port_estimate]]] {
  set router   [expr {[dict exists $port_hold_router $name] ? [dict get $port_hold_router $name] : $port_reach}]
  set openroad [expr {[dict exists $port_hold_openroad $name] ? [dict get $port_hold_openroad $name] : $port_reach}]
  set estimate [expr {[dict exists $port_estimate $name] ? [dict get $port_estimate $name] : $port_reach}]
  set worse [expr {min($router, $openroad)}]
  if {min($worse, $estimate) >= $margin_port_floor} continue
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set cells [expr {int(ceil(($margin_port_floor - min($worse, $estimate)) / $margin_hold_step))}]
  if {[get_property $pin slack_max] < $margin_setup + 30.0 * $cells} {
    lappend left [list $name [get_property $pin slack_min]]
    continue
  }
  lappend port_pins [list $pin [expr {$margin_port_floor + max(0.0, $estimate - $worse)}] \
    [expr {$margin_port_floor + max(0.0, $router - $worse)}]]
}
utl::info FLW 86 "margin: [llength $port_pins] ends of input ports under $margin_port_floor ps of hold at FF"

# The delayed partitions' functional inputs keep the floor too
foreach unit $partition_units {
  foreach pin [partition_pins [get_cells [dict get $unit name]] input] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack > 1e6} continue
    lappend data_pins [list $pin [expr {min($slack, $margin_hold_floor)}]]
  }
}

set padded [pad_pins [concat $data_pins $port_pins]]
utl::info FLW 87 "margin: $padded hold cells"
foreach item [concat $data_pins $port_pins] {
  lassign $item pin floor
  if {[get_property $pin slack_min] < $floor} {
    stop "[get_full_name $pin]: hold slack [get_property $pin slack_min] ps below $floor ps"
  }
}

# What is left may stand under the margin, not under zero
foreach item $left {
  utl::warn FLW 88 [format "margin: left as it is: %s %.1f ps" {*}$item]
  if {[lindex $item 1] < 0.0} {
    stop [format "%s is left at %.1f ps" {*}$item]
  }
}

eco_legalize
eco_end margin $build_dir/reports/7_3_margin_drc.rpt
routed_clean $build_dir/reports/7_3_margin_drc.rpt

# ---------------------------------------------------------------------------
# Routed round
# ---------------------------------------------------------------------------

# The estimate misjudges routed chains and hold cells: the routed layout is
# timed on the router's extraction, and every padded or delayed input under
# its floor gets more hold cells and is routed again
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set short_pins {}
foreach item [concat $data_pins $port_pins] {
  # A port end's floor in the router's terms, where it has one
  lassign $item pin floor routed_floor
  if {$routed_floor ne ""} {
    set floor $routed_floor
  }
  set slack [get_property $pin slack_min]
  if {$slack < $floor} {
    lappend short_pins [list $pin $floor $slack]
  }
}
utl::info FLW 89 "margin: [llength $short_pins] inputs under their hold floor once routed"
if {[llength $short_pins]} {
  eco_begin
  foreach item $short_pins {
    lassign $item pin floor slack
    set count [expr {int(ceil(($floor - $slack) / $margin_hold_step))}]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $margin_hold_cell -load_pins $pin -buffer_name margin_hold -net_name margin_hold
    }
    utl::info FLW 90 [format "margin: %s %.1f ps, %d hold cells" [get_full_name $pin] $slack $count]
  }
  eco_legalize
  eco_end margin_hold $build_dir/reports/7_3_margin_hold_drc.rpt
  routed_clean $build_dir/reports/7_3_margin_hold_drc.rpt
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Each partition's chain is measured on the routed layout against its
# target, and one chain cell at a time goes in front of a short one, with a
# hold cell more on each of its scan inputs
for {set round 1} {$round <= 3} {incr round} {
  set short_units {}
  foreach unit $all_units {
    if {![dict exists $unit scan]} continue
    set added [expr {[get_property [dict get $unit pin] arrival_max] - [dict get $unit routed_base]}]
    utl::info FLW 94 [format "margin: %s routed +%.1f ps at SS, %.1f ps asked" [dict get $unit name] $added \
      [dict get $unit routed_target]]
    if {$added < [dict get $unit routed_target] - $margin_chain_slack} {
      lappend short_units $unit
    }
  }
  if {![llength $short_units]} break
  eco_begin
  foreach unit $short_units {
    set head [lindex [dict get $unit chain] end]
    set load [get_pins -of_objects $head -filter "direction == input"]
    unset_dont_touch $head
    set cell [insert_buffer -buffer_cell $margin_chain_cell -load_pins $load \
      -buffer_name margin_chain -net_name margin_clock]
    set_dont_touch $head
    set_dont_touch $cell
    set index [lsearch -exact $all_units $unit]
    dict lappend unit chain $cell
    lset all_units $index $unit
    foreach pin [dict get $unit scan] {
      insert_buffer -buffer_cell $margin_hold_cell -load_pins $pin -buffer_name margin_scan -net_name margin_scan
    }
    utl::info FLW 95 "margin: [dict get $unit name], a chain cell more"
  }
  eco_legalize
  eco_end margin_chain $build_dir/reports/7_3_margin_chain_drc.rpt
  routed_clean $build_dir/reports/7_3_margin_chain_drc.rpt
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

set_dont_use $hold_cells
report_corners 7_3_margin

# write.tcl takes this database and writes the final files.
write_db $build_dir/7_3_margin.odb
