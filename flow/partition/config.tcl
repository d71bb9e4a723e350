# ===========================================================================
# config.tcl  Partition layout settings by stage
# ===========================================================================

set design_name   $::env(DESIGN_NAME)
set results_dir   $::env(RESULTS_DIR)
set reports_dir   $::env(REPORTS_DIR)
set platform_dir  $::env(PLATFORM_DIR)
file mkdir $results_dir $reports_dir

# ===========================================================================
# Libraries
# ===========================================================================

# The slow corner alone up to placement. From the clock tree on, both
# CORNERS are loaded so that setup and hold are repaired together; the
# macros have one typical view, read into each corner.
proc read_libraries {{corners {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  if {$corners eq ""} {
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints, wire values and barred cells, after the design is loaded.
# Behind the clock tree the port budgets follow the tree's mean arrival.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {$tree_built} {
    unset_dont_use $::hold_cells
  }
}

# Worst setup and hold ends at each loaded corner, and the design's totals
proc report_corners {stage} {
  set file $::reports_dir/${stage}_corners.rpt
  close [open $file w]
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      report_checks -corner $corner -path_delay $delay -group_path_count 5 -format end -digits 1 >> $file
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# ===========================================================================
# Floorplan
# ===========================================================================

# Standard cells and macros over the core
set core_utilization  0.52
# Core height over width
set core_aspect       1.0
# Die edge to core, on every side
set core_margin       1.08

# Height of the band between the spine edge and the banks, and of the
# routing channel kept under the banks for the read buses
set near_band_height  54.0
set near_channel      6.0

# Rows stop this far from a macro; row pieces narrower than the least
# width are dropped, so the bank gaps carry wires only
set macro_halo        2.0
set row_min_width     14.0

# Depth of the soft blockages at the mouths of the bank gaps
set mouth_depth       8.0

set tap_distance      25.0

# ===========================================================================
# Pins
# ===========================================================================

# Every pin stands on the spine (south) edge, on the vertical layer M5
set pin_layer         M5
set pin_pitch         0.576

# ===========================================================================
# Power grid
# ===========================================================================

set rail_width        0.018
set rail_pitch        0.54
# M3 and M4 straps at 5.4 um: at 10.8 um the 18 nm rails between them
# dropped 1.0% at 1.9 W/mm2 in the bands, against the partition's 0.7%
set m3_strap          {width 0.090 spacing 0.144 pitch 5.4  offset 2.0}
set m4_strap          {width 0.120 spacing 0.144 pitch 5.4  offset 2.0}
set m5_strap          {width 0.120 spacing 0.072 pitch 5.4  offset 1.0}

# ===========================================================================
# Placement and repair
# ===========================================================================

set place_density     0.60
set slew_margin       10
set cap_margin        10

# Repair takes SLVT cells where LVT is too slow; their share of the cells
# must stay within a quarter
set slvt_pattern      *_ASAP7_75t_SL
set slvt_share_limit  0.25

# ===========================================================================
# Clock tree and global route
# ===========================================================================

# Strong cells only, sink clusters of at most 30 within 40 um and up to
# 100 um between tree cells keep the tree shallow: the smaller cells at the
# builder's own spacing gave paths of seven to eight levels and 305 ps at SS
set clock_buffers     {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew    50
set clock_wire_layer  M5
set cluster_size      30
set cluster_diameter  40
set buffer_distance   100

# Edge at the clock pin from the top's pin driver, at SS, for the timing
# views
set clock_pin_slew    30
set route_adjustment  {M2 0.50 M3 0.30 M4 0.30 M5 0.30}
# Capacity held back in the channels beside the banks, on M3 and M5
set gap_adjustment    0.40

# SRAM clock pins leave the clock net during the tree build and join the
# nearest leaf of the register tree afterwards
set sram_pattern      fakeram*
set sram_clock_pin    clk

# Margins of setup and hold repair, in ps. Routed clock wires add some
# 40 ps of skew to the estimates, and hold inside the partition reads a few
# ps better alone than in the flat top, so both keep some in hand. With
# 10 ps of hold margin an input port missed hold by 1 ps at FF in sign-off.
set setup_margin      20
set hold_margin       15
# The platform's bar on *xp* cells also takes the hold buffers, which do
# the work of several small buffers each
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ===========================================================================
# Detailed route and fill
# ===========================================================================

set route_bottom      M2
set route_top         M5
set route_iterations  64
