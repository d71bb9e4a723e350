# ===========================================================================
# timing_view.tcl  Liberty timing view of the partition at one corner
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

# One corner in the session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $results_dir/final.odb

# The model would count the ports' driving cell into every arc, so the
# constraints are read without their set_driving_cell lines. The clock pin
# gets the edge of the top's pin driver instead.
set view_sdc $::env(VIEW_DIR)/${design_name}_$corner.sdc
set source [open $::env(SDC_FILE)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
puts $target "set_input_transition $clock_pin_slew \[get_ports clk_core\]"
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)

report_checks -path_delay max -digits 1 > $::env(VIEW_DIR)/${design_name}_${corner}_setup.rpt
report_checks -path_delay min -digits 1 > $::env(VIEW_DIR)/${design_name}_${corner}_hold.rpt
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $::env(VIEW_DIR)/${design_name}_$corner.lib
