# ===========================================================================
# place.tcl  Partition placement, scan stitching and design repair
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries
read_db $results_dir/floorplan.odb
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal M2-M5 -clock M2-M5

# ===========================================================================
# Global placement and scan chains
# ===========================================================================

# A first placement by wire length alone leaves the netlist as it is, so the
# chains are stitched on the scan enable as synthesized; the timing-driven
# placement then goes on from there with the chains in place
global_placement -density $place_density

set scan_stitch [file join [file dirname [info script]] .. scan stitch.tcl]
if {[file exists $scan_stitch]} {
  set ::scan_chain_file $results_dir/scan_chains.txt
  source $scan_stitch
} else {
  utl::warn FLW 201 "place: no scan stitch script, the chains stay open"
}

global_placement -timing_driven -incremental -density $place_density

# ===========================================================================
# Port buffers and electrical repair
# ===========================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ===========================================================================
# Legal placement
# ===========================================================================

detailed_placement
optimize_mirroring

# Legalizing and mirroring move the ends of the long nets over the banks,
# which can pass the slew limit again
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ===========================================================================
# Setup repair
# ===========================================================================

report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# ===========================================================================
# Timing at SS with on-chip variation, ideal clock
# ===========================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
report_design_area
report_cell_usage > $reports_dir/place_cells.rpt

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cell_count
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {double($slvt_count) / $cell_count}]
utl::info FLW 202 [format "place: %d cells, %d SLVT (%.1f%%)" $cell_count $slvt_count [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_share_limit} {
  utl::error FLW 203 [format "place: SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}

# ===========================================================================
# Results
# ===========================================================================

write_db $results_dir/place.odb
write_def $results_dir/place.def
write_verilog $results_dir/place.v
