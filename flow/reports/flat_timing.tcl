# ===========================================================================
# flat_timing.tcl  Setup and hold of one mode on the flat load
# ===========================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# Scan enable fall
# In shift the top's constraints bound scan_en to its own SE pins and the
# partitions' pins. Across both levels every SE pin and macro enable must see
# it within 2.5 ns after the tester's 3 ns, before the capture launch.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  set scan_enable_pins [get_pins -quiet */SE]
  foreach instance $partitions {
    foreach pattern {SE ce_in we_in} {
      set scan_enable_pins [concat $scan_enable_pins [get_pins -quiet $instance/*/$pattern]]
    }
  }
  if {[llength $scan_enable_pins] == 0} {
    puts "REPORT ERROR no scan enable pins found"
    exit 1
  }
  set_max_delay 5500 -ignore_clock_latency -from [get_ports scan_en] -to $scan_enable_pins
  set scan_enable_paths [find_timing_paths -from [get_ports scan_en] -to $scan_enable_pins \
                           -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $scan_enable_paths] == 0} {
    puts "REPORT ERROR no timed path from scan_en"
    exit 1
  }
  set worst [lindex $scan_enable_paths 0]
  puts "REPORT scan_enable_pins [llength $scan_enable_pins]"
  puts "REPORT scan_enable_wns_ps [format %.3f [expr {[$worst slack] * 1e12}]]"
  puts "REPORT scan_enable_end [get_full_name [$worst pin]]"
}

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
