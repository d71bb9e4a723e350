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

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

# Constraints, wire values and barred cells, after the design is loaded
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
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
set m3_strap          {width 0.090 spacing 0.144 pitch 10.8 offset 2.0}
set m4_strap          {width 0.120 spacing 0.144 pitch 10.8 offset 2.0}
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

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew    50
set clock_wire_layer  M5
set route_adjustment  {M2 0.50 M3 0.30 M4 0.30 M5 0.30}
# Capacity held back in the channels beside the banks, on M3 and M5
set gap_adjustment    0.40
