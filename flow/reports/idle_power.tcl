# ===========================================================================
# idle_power.tcl  Power of the busy and the idle window
# ===========================================================================

source [file join [file dirname [info script]] flat_load.tcl]

foreach name {REPORT_SCOPE REPORT_BUSY_SAIF REPORT_IDLE_SAIF} {
  if {![info exists ::env($name)] || ($name ne "REPORT_SCOPE" && ![file readable $::env($name)])} {
    puts "REPORT ERROR $name is not set or not readable"
    exit 1
  }
}

puts "REPORT pins [llength [get_pins -hierarchical *]]"

# Each window's activity replaces the one before on every pin it names
foreach window {busy idle} {
  with_output_to_variable text { read_saif -scope $::env(REPORT_SCOPE) $::env(REPORT_[string toupper $window]_SAIF) }
  puts $text
  if {![regexp {Annotated (\d+) pin} $text -> annotated]} {
    set annotated 0
  }
  puts "REPORT annotated $window $annotated"
  with_output_to_variable text { report_power -format json -digits 6 }
  puts "REPORT power $window [string map {"\n" " "} $text]"
}
