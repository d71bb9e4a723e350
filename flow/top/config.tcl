# ===========================================================================
# config.tcl  Top-level layout settings by stage
# ===========================================================================

set build_dir    $::env(TOP_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# ===========================================================================
# Libraries
# ===========================================================================

# LVT cells, the base library, and the partition's view of each corner. Up to
# placement the slow corner alone is loaded, from the clock tree both.
proc read_timing_views {{corners {slow}}} {
  set lib_dir $::platform_dir/lib/NLDM
  set names [dict create slow SS fast FF]
  set views [dict create slow PARTITION_LIB fast PARTITION_FAST_LIB]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_[dict get $names $corner]_nldm_*.lib*]
    }
    lappend files $::env([dict get $views $corner])
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Constraints, wire values and barred cells, after the design is loaded.
# Behind the tree the SDC is read again with ::clock_tree_built set, so that
# the port budgets count from the registers' mean clock arrival.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(TOP_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Hold repair alone may use the delay cells. Left free for the other
# repairs, they had been picked to mend slew on the long links.
proc repair_hold {} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::hold_cells
}

# Worst slack at each corner, and the ends at each
proc report_corners {stage} {
  set file $::build_dir/reports/${stage}_corners.rpt
  close [open $file w]
  foreach corner [sta::corners] {
    set name [$corner name]
    foreach delay {max min} {
      report_checks -corner $name -path_delay $delay -group_path_count 10 -format end -digits 1 >> $file
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

# ===========================================================================
# Floorplan
# ===========================================================================

# Spine between the rows and gaps between neighbours in a row, both within
# the 12 um channel limit. The gaps carry wires only.
set spine_width    12.0
set gap_width      4.32
# Least space from an outer partition edge to the die edge
set edge_margin    4.32
# Die edge to core, on every side
set core_margin    1.08

# The logic columns must hold the top's cells after scan, repair and the
# clock tree (1.5 times the netlist, as the first placement showed) at the
# given density
set logic_growth   1.5
set column_fill    0.60

# Width of the open window at the spine's centre
set spine_window   80.0

# Registers that belong to each column, by name; they set the columns'
# widths, and placement fences each column's registers and the gates that
# load only them
set west_modules   {u_ingress.* u_hash.* u_crossbar.* g_link*}
set east_modules   {g_merge* u_lane_packer.* u_spill_lane.* u_counters.*}

# Each partition's link registers are spread over a band of rows of this
# height, so that its links rise to M6 at many heights. In the west column
# the easternmost partition's band lies next to the spine, in the east
# column the westernmost one's, which evens out the link lengths.
set link_band      16.0

# Partition origins snap to the M5 and site pitches, rows to the row height
set partition_step 0.432
set row_height     0.27

# Rows stop this far from a partition; narrower row pieces are dropped
set partition_halo 1.08
set row_min_width  14.0
set tap_distance   25.0

# Root clock cells stand at the spine centre, above the middle gap of the
# lower row through which the clock and reset ports' wires come up. The
# reset synchronizers, the root gate control and the capture controller's
# registers stand with them. The reset block's later stages stay free, since
# they reset registers in both columns.
set root_clock_cells {u_clock_root.u_capture_gate.u_icg u_clock_root.u_root_mux.*}
set centre_registers {u_reset.u_reset_sync.* u_gate_control.* u_clock_root.u_capture_control.*}

# The partitions' root gates stand at the spine centre east of the centre
# registers, and the side region gates at the spine's end of their columns.
# The counter gate stands beside the east gate, since its registers all
# stand in the east.
set partition_gate   u_partition_gate_%d.u_icg
set gate_offset      14.0
set region_gates     {west {u_west_gate.u_icg} east {u_east_gate.u_icg u_counters_gate.u_icg}}

# ===========================================================================
# Pins
# ===========================================================================

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set clock_pin_layer       M5
set pin_corner_avoidance  5.0
set port_window           100.0

# Partition scan ports: the first scan pin's place in the partition, the
# pitch of the ports, and the upper row's offset from the lower row's
set scan_pin_x          {scan_in 86.7}
set scan_port_pitch     0.576
set scan_port_offset    20.0

# ===========================================================================
# Power grid
# ===========================================================================

set rail_width  0.018
set rail_pitch  0.54
set m5_strap    {width 0.120 spacing 0.072 pitch 5.4  offset 0.3}
set m6_strap    {width 0.288 spacing 0.096 pitch 10.8 offset 1.5}
set m7_strap    {width 0.544 spacing 0.160 pitch 21.6 offset 3.0}
set m8_strap    {width 1.600 spacing 2.400 pitch 8.0  offset 2.0}
set m9_strap    {width 1.600 spacing 2.400 pitch 8.0  offset 2.0}

# Extra straps over the logic columns, halfway between the core grid's
set column_m5_strap {width 0.120 spacing 0.072 pitch 5.4  offset 3.0}
set column_m7_strap {width 0.544 spacing 0.160 pitch 21.6 offset 13.8}

# Bumps on a 40 um lattice for each net, fed at the M9 straps under a pad
set bump_pitch  40.0
set bump_pad    16.0

# ===========================================================================
# Placement and repair
# ===========================================================================

# The router's own layer range for single nets, from the tool's hooks
source $::env(NET_LAYER_HOOKS)

# Signal and clock layers, applied once a design is loaded
proc apply_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Nets that reach a partition's request or result pins, on the top layers
proc link_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach pattern $::link_pin_pattern {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend nets [$net getName]
          break
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# The links that cross the partitions are held to the top layers. Buffers
# that repair puts in a link take over its layers, so the nets that stay
# inside a column are set free again, and their registers' pins reach the
# top layers only where the wire leaves the column.
proc hold_link_layers {} {
  hold_net_layers $::link_layers [get_nets [link_nets]]
  set edges {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set west_edge [tcl::mathfunc::min {*}$edges]
  set east_edge [tcl::mathfunc::max {*}$edges]
  set free {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} continue
    set low  {}
    set high {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$low eq "" || [$box xMin] < $low}  { set low  [$box xMin] }
      if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
    if {$low ne "" && ($high <= $west_edge || $low >= $east_edge)} {
      lappend free [$net getName]
    }
  }
  free_net_layers [get_nets $free]
  utl::info FLW 40 "links: [llength [link_nets]] nets held to $::link_layers, [llength $free] column nets left free"
}

# A trunk along the spine from origin_x outward on both sides, a buffer at
# each tap and between taps at most step apart. Each buffer drives its tap
# and the rest of the trunk. Taps are a dict of side to {x pin} pairs.
proc spine_trunk {taps origin_x y cell step prefix} {
  set cells {}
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
    set position $origin_x
    set count 0
    foreach x $order {
      while {abs($x - $position) > $step} {
        set position [expr {$position + $direction * $step}]
        lappend cells [insert_buffer -buffer_cell $cell -load_pins [get_pins $remaining] \
          -location [list $position $y] -buffer_name ${prefix}_${side}_[incr count] -net_name ${prefix}_${side}_$count]
      }
      set position $x
      lappend cells [insert_buffer -buffer_cell $cell -load_pins [get_pins $remaining] \
        -location [list $position $y] -buffer_name ${prefix}_${side}_[incr count] -net_name ${prefix}_${side}_$count]
      set remaining [lmap pin $remaining {expr {$pin in [dict get $stops $x] ? [continue] : $pin}}]
    }
  }
  return $cells
}

set place_density   0.60
set cell_padding    1
set max_wire_length 80

# Limits of slew and load are repaired with a margin, since the repairs
# behind the tree and on the routes add long wires that only the final
# extraction prices
set slew_margin     20
set cap_margin      20

# Test inputs: the synchronizer's own scan_en branch, and the delay cells
# ahead of a chain's first top register. Three cells left the latest
# chain heads 17.5 ps short of hold in shift at SS.
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_step   60.0
set scan_in_delays     5

# The rest of scan_en runs on a trunk like the clock's, from a buffer at
# the port up the middle gap and along the spine, with taps at the
# partitions' pins and at each column's end; repair fans out below the taps
set enable_trunk_buffer BUFx16f_ASAP7_75t_L
set enable_trunk_step   100.0
set enable_trunk_row    4

# The smallest buffers gave 0.56 ns edges on the long wires at SS
lappend dont_use_cells BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L

# Each partition output that crosses the die gets a strong driver at its
# pin: the partition's own output cells gave 330 ps edges into the wire
set output_pin_pattern {res_* req_credit}
set output_buffer      BUFx6f_ASAP7_75t_L

# ===========================================================================
# Clock tree
# ===========================================================================

# The tree balances the partitions' clock pins against the top's registers
# with the insertion delay that the partition views give.
# Strong cells only, sink clusters of at most 30 within 40 um and up to
# 100 um between tree cells, as in the partition, keep the column trees
# shallow. Wide wires are kept to the trunk and the branches: the tree
# builder's own rule on half its levels overflowed the spine centre.
set clock_buffers     {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew    60
set clock_wire_layer  M5
set cluster_size      30
set cluster_diameter  40
set buffer_distance   100

# Own trunk from the root mux along the spine to the columns, with taps at
# the partitions' root gates. Its buffers stand this far apart at most, in
# the spine row this many rows below its centre.
set trunk_buffer      BUFx16f_ASAP7_75t_L
set trunk_step        100.0
set trunk_row         -4
set trunk_layers      M6-M7
# Trunk and branch wires keep the default width: the links fill the spine's
# M6, and global routing dropped the wider rule there

# Partition branches: a driver at each clock pin, this far into the spine,
# and repeaters at most branch_step apart back to the partition's gate
set pin_driver        BUFx24_ASAP7_75t_L
set branch_inset      1.5
set branch_step       100.0

# Branches that end early get delay cells until they meet the latest one:
# the partition gates, counting the partition's own insertion from its
# view, the region gates, the column registers and the centre registers
set delay_cell          HB4xp67_ASAP7_75t_L
set edge_buffer         BUFx4f_ASAP7_75t_L
set delay_tolerance     8.0

# Delay cells by their delay at SS on a short wire, in ps, largest first,
# and that of the edge buffer behind them
set delay_cells {HB4xp67_ASAP7_75t_L 70 HB3xp67_ASAP7_75t_L 52 HB2xp67_ASAP7_75t_L 38 HB1xp67_ASAP7_75t_L 26 BUFx4f_ASAP7_75t_L 20}
set edge_delay  22

# ===========================================================================
# Timing repair
# ===========================================================================

set setup_margin 20
set hold_margin  10
set hold_cells   {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ===========================================================================
# Routing
# ===========================================================================

# The request and result links run over the partitions on M6 and M7 and
# drop onto the partitions' pins at the spine edges
set link_layers      M6-M7
set link_pin_pattern {req_* res_*}
set route_bottom     M2
set route_top        M7
set route_adjustment {M2 0.50 M3 0.30 M4 0.30 M5 0.30 M6 0.20 M7 0.20}
# The links' global routes filled over 90% of the spine's M6 tracks along its
# whole length, and with the clock branches and the scan_en trunk added the
# detailed route no longer closed there. A cut of M6 capacity in the spine
# sends part of the links over the partitions.
set spine_m6_adjustment 0.40
set route_iterations 64
set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
