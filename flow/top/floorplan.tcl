# ===========================================================================
# floorplan.tcl  Top-level outline, partition placement and ports
# ===========================================================================

source flow/top/config.tcl

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_timing_views

read_verilog $::env(TOP_NETLIST)
link_design izoard
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline follows from the partition abstract and the top's own cells.
#   height = 2 partition heights + spine + 2 edge margins
#   width  = 4 partition widths + 3 gaps + west column + east column
#   width  = 2 x height
# Each column must hold its side's cells after scan, repair and the clock
# tree at the column density. A side's share of the centre's gates follows
# its share of the rest. Width that the 2:1 outline adds beyond
# what the columns need is split between them; where the columns need more,
# the die grows and the added height goes to the edge margins.
set partition_master [[ord::get_db] findMaster izoard_partition]
set partition_width  [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# Each cell counts to the column of its logic cone
source flow/top/cones.tcl
set side_area [dict create west 0.0 east 0.0 free 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set side [lindex [split [cell_fence $inst] _] 0]
    if {$side ni {west east}} {
      set side free
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set side_area $side [expr {[dict get $side_area $side] + $area}]
  }
}
set named_area [expr {[dict get $side_area west] + [dict get $side_area east]}]
set cell_area  [tcl::mathop::+ {*}[dict values $side_area]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

set row_span      [expr {4 * $partition_width + 3 * $gap_width}]
set least_height  [expr {2 * $partition_height + $spine_width + 2 * $edge_margin}]
set column_height [expr {$least_height - 2 * $core_margin}]
foreach side {west east} {
  set share [expr {[dict get $side_area $side] / $named_area}]
  set needed($side) [expr {$cell_area * $share * $logic_growth / $column_fill / $column_height}]
}
set least_width [expr {max(2 * $least_height, $row_span + $needed(west) + $needed(east))}]

set die_height  [snap_up [expr {$least_width / 2}] [expr {8 * $row_height}]]
set die_width   [expr {2 * $die_height}]
set spare       [expr {($die_width - $row_span - $needed(west) - $needed(east)) / 2}]
set west_width  [snap_near [expr {$needed(west) + $spare}] $partition_step]
set east_width  [expr {$die_width - $row_span - $west_width}]
set edge_margin [expr {($die_height - 2 * $partition_height - $spine_width) / 2}]

utl::info FLW 20 [format "outline: partition %.3f x %.3f um, top cells %.0f um2 (west %.0f, east %.0f, centre %.0f)" \
  $partition_width $partition_height $cell_area [dict get $side_area west] [dict get $side_area east] [dict get $side_area free]]
utl::info FLW 21 [format "outline: die %.2f x %.2f um, west column %.2f um (%.2f needed), east column %.2f um (%.2f needed), edge margin %.2f um" \
  $die_width $die_height $west_width $needed(west) $east_width $needed(east) $edge_margin]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# Upper row R0 with its pins on the south edge, lower row MX with its pins on
# the north edge, so every partition faces the spine. Partitions 0 to 3 run
# west to east in the upper row and 4 to 7 in the lower row.
set lower_y [snap_near $edge_margin $row_height]
set upper_y [snap_near [expr {$edge_margin + $partition_height + $spine_width}] $row_height]
for {set column 0} {$column < 4} {incr column} {
  set x [snap_near [expr {$west_width + $column * ($partition_width + $gap_width)}] $partition_step]
  foreach {index y orientation} [list $column $upper_y R0 [expr {$column + 4}] $lower_y MX] {
    place_macro -macro_name u_partition_$index -location [list $x $y] -orientation $orientation -exact
    [$block findInst u_partition_$index] setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------------------
# Rows and soft blockages
# ---------------------------------------------------------------------------

# The gaps between partitions in a row keep no rows at all, since pieces that
# narrow get no tap.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# Global placement keeps the logic in the two columns. The spine and the edge
# strips take only the repeaters and clock buffers of repair and the tree.
set row_west [expr {$west_width - $partition_halo}]
set row_east [expr {$die_width - $east_width + $partition_halo}]
set spine_low  [expr {$lower_y + $partition_height}]
set spine_high $upper_y
create_blockage -soft -region [list $row_west $core_margin $row_east $lower_y]
create_blockage -soft -region [list $row_west [expr {$upper_y + $partition_height}] $row_east [expr {$die_height - $core_margin}]]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Clocks and reset enter the south edge below the middle gap of the lower
# row, which leads straight up to the centre of the spine, the root clock
# gates and the reset synchronizers.
set middle_x [expr {[[[$block findInst u_partition_6] getBBox] xMin] / double($dbu) - $gap_width / 2}]

# The spine's centre stays open for the gates that load both columns or
# neither, next to the reset and gate control registers
create_blockage -soft -region [list $row_west $spine_low [expr {$middle_x - $spine_window / 2}] $spine_high]
create_blockage -soft -region [list [expr {$middle_x + $spine_window / 2}] $spine_low $row_east $spine_high]
place_pin -pin_name clk_core -layer $clock_pin_layer -location [list [expr {$middle_x - 1.2}] 0] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $clock_pin_layer -location [list [expr {$middle_x + 1.2}] 0] -force_to_die_boundary
place_pin -pin_name rst_n    -layer $clock_pin_layer -location [list [expr {$middle_x + 0.0}] 0] -force_to_die_boundary

set ingress_ports {}
set egress_ports  {}
set south_ports   {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk_core scan_clk rst_n}} {
    continue
  }
  switch -glob $name {
    in_*    { lappend ingress_ports $name }
    out_*   -
    spill_* { lappend egress_ports $name }
    default { lappend south_ports $name }
  }
}
# A partition's scan ports stand on the south edge right below its own scan
# pins, so that their wires drop straight over the lower row, where no
# repeater can stand. The upper row's ports are set off to the east of the
# lower row's.
set partition_scan_ports {}
for {set index 0} {$index < 8} {incr index} {
  set origin [expr {[[[$block findInst u_partition_$index] getBBox] xMin] / double($dbu)}]
  set offset [expr {$index < 4 ? $scan_port_offset : 0.0}]
  for {set chain 0} {$chain < 10} {incr chain} {
    set port  [expr {10 * $index + $chain}]
    set local [expr {[dict get $scan_pin_x scan_in] + $offset + 2 * $chain * $scan_port_pitch}]
    foreach {name step} {scan_in 0 scan_out 1} {
      set x [expr {$origin + $local + $step * $scan_port_pitch}]
      place_pin -pin_name "${name}\[$port\]" -layer $clock_pin_layer -location [list $x 0] -force_to_die_boundary
      lappend partition_scan_ports "${name}\[$port\]"
    }
  }
}
set south_ports [lmap name $south_ports {expr {$name in $partition_scan_ports ? [continue] : $name}}]

# Data ports stand at the spine's level, where each column's front end is
set port_low  [expr {$die_height / 2 - $port_window / 2}]
set port_high [expr {$die_height / 2 + $port_window / 2}]
set_io_pin_constraint -pin_names $ingress_ports -region left:$port_low-$port_high
set_io_pin_constraint -pin_names $egress_ports  -region right:$port_low-$port_high
set_io_pin_constraint -pin_names $south_ports   -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Taps and scan flops
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# The capture controller and its gate stay off the chains, so the scanned
# reset synchronizer can never suppress the capture pulses.
set ::scan_exclude {*capture_control* *capture_gate*}
source flow/scan/swap.tcl

# ---------------------------------------------------------------------------
# Link registers
# ---------------------------------------------------------------------------

# The registers at the top's end of each long link are placed by name. Left
# free, a request link register is drawn toward its partition's pins, which
# for the eastern partitions lie nearer the east column, and its queue's read
# side follows it there. Fixed beside the spine's end of its own column, it
# holds the queues and the credit logic in that column, and the long wire to
# the partition has its cycle to itself.
proc link_registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [regexp {^SDFH|^DFF} [[$inst getMaster] getName]]} {
      lappend found [list $name $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Taps by row, since fixed cells must step over them
set row_taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

proc clear_of_taps {x y width} {
  set key [expr {round($y * $::dbu)}]
  if {[dict exists $::row_taps $key]} {
    foreach tap [lsort -real -index 0 [dict get $::row_taps $key]] {
      lassign $tap tap_low tap_high
      if {$x < $tap_high && $x + $width > $tap_low} {
        set x [snap_up $tap_high $::site_width]
      }
    }
  }
  return $x
}

set site_width  0.054
set spine_y     [snap_near [expr {($spine_low + $spine_high) / 2}] $row_height]
set west_low    [snap_up [expr {$core_margin + 0.5}] $site_width]
set west_high   [expr {$row_west - 0.5}]
set east_low    [snap_up [expr {$row_east + 0.5}] $site_width]
set east_high   [expr {$die_width - $core_margin - 0.5}]

# Spreads registers evenly over the rows of a band, the same number in each
# used row and evenly across the column's width
proc spread_bank {insts x_low x_high y_low y_high} {
  set count    [llength $insts]
  set rows     [expr {int(round(($y_high - $y_low) / $::row_height))}]
  set per_row  [expr {int(ceil(double($count) / $rows))}]
  set used     [expr {int(ceil(double($count) / $per_row))}]
  set slot     [expr {($x_high - $x_low) / $per_row}]
  set index 0
  foreach inst $insts {
    set row   [expr {$index / $per_row}]
    set y     [expr {$y_low + int($row * double($rows) / $used) * $::row_height}]
    set width [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
    set x     [snap_near [expr {$x_low + ($index % $per_row + 0.5) * $slot - $width / 2}] $::site_width]
    set x     [clear_of_taps $x $y $width]
    set orientation [expr {round(($y - $::core_margin) / $::row_height) % 2 ? "MX" : "R0"}]
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
    incr index
  }
}

# Upper-row partitions' bands stand above the spine's level, lower-row ones
# below, which leaves the row at the spine's level to the region gates. A
# band's rank counts from the spine outward.
set band [snap_near $link_band $row_height]
for {set index 0} {$index < 8} {incr index} {
  set requests [link_registers "g_link\\\[$index\\\].u_request_link.*"]
  set results  [link_registers "g_merge\\\[$index\\\].u_merge_queue.input_*"]
  lappend results {*}[link_registers "g_merge\\\[$index\\\].u_merge_queue.res_credit*"]
  foreach {column insts x_low x_high rank} [list \
      west $requests $west_low $west_high [expr {3 - $index % 4}] \
      east $results  $east_low $east_high [expr {$index % 4}]] {
    if {$index < 4} {
      set y_low [expr {$spine_y + $row_height + $rank * $band}]
    } else {
      set y_low [expr {$spine_y - ($rank + 1) * $band}]
    }
    spread_bank $insts $x_low $x_high $y_low [expr {$y_low + $band}]
  }
}
set bank_up   [expr {$spine_y + $row_height + 4 * $band}]
set bank_down [expr {$spine_y - 4 * $band}]
utl::info FLW 22 [format "links: registers from y %.2f to %.2f um in both columns" $bank_down $bank_up]

# ---------------------------------------------------------------------------
# Root clock cells
# ---------------------------------------------------------------------------

# The capture gate and the root mux go in a row at the spine centre, and the
# reset block, the gate control and the capture controller's registers in
# the rows around them. All are fixed, so each steps over the taps of its row.
proc place_row {insts x y} {
  foreach inst $insts {
    set width [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
    set x [clear_of_taps $x $y $width]
    set orientation [expr {round(($y - $::core_margin) / $::row_height) % 2 ? "MX" : "R0"}]
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
    set x [snap_up [expr {$x + $width + 0.2}] $::site_width]
  }
}

proc named_insts {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [list $name $inst]
        break
      }
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

place_row [named_insts $root_clock_cells] [snap_near [expr {$middle_x - 6.0}] $site_width] $spine_y
set centre [lmap inst [named_insts $centre_registers] {
  expr {[regexp {^SDFH|^DFF} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set centre_x [snap_near [expr {$middle_x - 10.0}] $site_width]
for {set start 0; set row 1} {$start < [llength $centre]} {incr start 12; incr row} {
  set y [expr {$spine_y + ($row % 2 ? 1 : -1) * (($row + 1) / 2) * $row_height}]
  place_row [lrange $centre $start [expr {$start + 11}]] $centre_x $y
}
utl::info FLW 24 "centre: [llength $centre] registers fixed around the root mux"

# The partition root gates stand beside the root mux, the upper row's in
# the row above the mux and the lower row's in the row below, in the order
# of their partitions. Each drives a branch of its own along the spine.
set gate_x [snap_near [expr {$middle_x + $gate_offset}] $site_width]
foreach {y first} [list [expr {$spine_y + $row_height}] 0 [expr {$spine_y - $row_height}] 4] {
  set gates {}
  for {set index $first} {$index < $first + 4} {incr index} {
    lappend gates [$block findInst [format $partition_gate $index]]
  }
  place_row $gates $gate_x $y
}

# Region gates at the spine's end of their columns, on its inner edge
foreach {column patterns} $region_gates {
  set x [expr {$column eq "west" ? [snap_near [expr {$west_high - 6.0}] $site_width] : $east_low}]
  place_row [named_insts $patterns] $x $spine_y
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_design_area
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
