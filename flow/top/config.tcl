# ===========================================================================
# config.tcl  Top-level layout settings by stage
# ===========================================================================

set build_dir    $::env(TOP_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# ===========================================================================
# Libraries
# ===========================================================================

# Slow-corner cells in LVT, the base library, and the partition's slow view
proc read_timing_views {} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] {
      if {![string match *FAKE* $file]} {
        read_liberty $file
      }
    }
  }
  read_liberty $::env(PARTITION_LIB)
}

# Constraints, wire values and barred cells, after the design is loaded
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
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

# Registers that belong to each column, by name; they set the columns' widths
set west_modules   {u_ingress.* u_hash.* u_crossbar.* g_link*}
set east_modules   {g_merge* u_lane_packer.* u_spill_lane.* u_counters.*}

# Partition origins snap to the M5 and site pitches, rows to the row height
set partition_step 0.432
set row_height     0.27

# Rows stop this far from a partition; narrower row pieces are dropped
set partition_halo 1.08
set row_min_width  14.0
set tap_distance   25.0

# ===========================================================================
# Pins
# ===========================================================================

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set clock_pin_layer       M5
set pin_corner_avoidance  5.0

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

# Bumps on a 40 um lattice for each net, fed at the M9 straps under a pad
set bump_pitch  40.0
set bump_pad    16.0

# ===========================================================================
# Placement and repair
# ===========================================================================

# Signal and clock layers, applied once a design is loaded
proc apply_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

set place_density 0.60
set cell_padding  1
