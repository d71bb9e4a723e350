# ===========================================================================
# timing.tcl  Setup and hold of the final stepping B layout per corner
# ===========================================================================

source [file join [file dirname [info script]] .. .. flow partition config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries $::env(CORNERS)
read_db $results_dir/final.odb
read_constraints 1

# The final stage's extraction, read back for every corner as the base ECO
# stage reads its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results_dir/final.spef
}

set file [open $reports_dir/final_timing.rpt w]
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set line [format "%-5s %-5s worst slack %7.1f ps" $corner $check [worst_slack -$delay -corner $corner]]
    puts $line
    puts $file $line
  }
}
close $file
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1 > $reports_dir/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1 > $reports_dir/final_hold_fast.rpt
