# ===========================================================================
# flat_load.tcl  Top and partition netlists with parasitics, flat
# ===========================================================================

# Every input is named by the environment, and a missing one stops the run.
# Only a synthesized netlist, which has no layout, is read without SPEF.
set with_parasitics [expr {![info exists ::env(REPORT_PARASITICS)] || $::env(REPORT_PARASITICS) ne "none"}]
set inputs {REPORT_LIBS REPORT_TOP_NETLIST REPORT_PARTITION_NETLIST REPORT_SDC}
if {$with_parasitics} {
  lappend inputs REPORT_TOP_SPEF REPORT_PARTITION_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "REPORT ERROR $name is not set"
    exit 1
  }
}
foreach file [concat {*}[lmap name $inputs { set ::env($name) }]] {
  if {![file readable $file]} {
    puts "REPORT ERROR no file $file"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REPORT_PARTITION_NETLIST)
read_verilog $::env(REPORT_TOP_NETLIST)
link_design izoard

set partitions [lsort [lmap cell [get_cells -filter "ref_name == izoard_partition" *] { get_full_name $cell }]]
if {[llength $partitions] != 8} {
  puts "REPORT ERROR found [llength $partitions] partition instances, not 8"
  exit 1
}
foreach instance $partitions {
  if {[llength [get_cells $instance/*]] == 0} {
    puts "REPORT ERROR $instance is a black box"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# One partition layout serves every copy
proc read_parasitics {partitions} {
  if {!$::with_parasitics} {
    return
  }
  read_spef $::env(REPORT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(REPORT_PARTITION_SPEF)
  }
}

read_parasitics $partitions

# The SDC's port budgets count from the mean arrival of the built tree, and
# its set_load is only timed after the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $partitions
