# ===========================================================================
# flat_timing.tcl  Setup and hold of one mode on the flat load
# ===========================================================================

source [file join [file dirname [info script]] flat_load.tcl]

foreach {side label} {max setup min hold} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  puts "REPORT ${label}_wns_ps [lindex $text end]"
  with_output_to_variable text { report_tns -$side -digits 3 }
  puts "REPORT ${label}_tns_ps [lindex $text end]"
}

# Worst paths for the record
if {[info exists ::env(REPORT_PATHS)]} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_PATHS)_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_PATHS)_hold.rpt
}
