# ===========================================================================
# synth.tcl  Synthesis of the partition or the top
# ===========================================================================

# gatesyn tools/synth.tcl LEVEL OUT_DIR, with the lists in the environment:
# SYNTH_TOP, SYNTH_FILES, SYNTH_LIBS, MACRO_LIBS, SYNTH_SDC, DONT_USE_CELLS,
# CLOCK_GATE_CELL, NUM_CORES and optionally SYNTH_BLACKBOXES and
# CLOCK_GATE_MIN_BITS.
lassign $argv level out_dir
if {$level ni {partition top} || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl partition|top OUT_DIR"
}
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# ===========================================================================
# Libraries
# ===========================================================================

# The first library sets the units, so the SS LVT cells come first and the
# typical-only macro views last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# ===========================================================================
# Design rules and register policy
# ===========================================================================

# Registers keep their names and stored polarity, so that sign-off's RTL
# comparison and the equivalence check pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register enables become integrated clock gates. An enable shared by fewer
# bits than CLOCK_GATE_MIN_BITS keeps its multiplexer, since a gate over a
# handful of flops costs the tree more than it saves.
set gating_options {}
if {[info exists ::env(CLOCK_GATE_MIN_BITS)] && $::env(CLOCK_GATE_MIN_BITS) ne ""} {
  lappend gating_options -min_bits $::env(CLOCK_GATE_MIN_BITS)
}
set_clock_gating -cells $::env(CLOCK_GATE_CELL) {*}$gating_options

# ===========================================================================
# Sources and constraints
# ===========================================================================

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ===========================================================================
# Synthesis
# ===========================================================================

synthesize -stages $out_dir/stages

# ===========================================================================
# Results
# ===========================================================================

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
