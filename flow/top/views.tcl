# ===========================================================================
# views.tcl  Abstract and timing view of the routed top
# ===========================================================================

set build_dir    $::env(TOP_BUILD)
set view_dir     $::env(VIEW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $view_dir

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {$::env(VIEW_CORNER) eq "lef"} {
  read_db $build_dir/7_eco.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/izoard.lef
  exit
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------

# One corner in the session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the chip level
set corner $::env(VIEW_CORNER)
set lib_dir $platform_dir/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach lib [glob $lib_dir/asap7sc7p5t_${group}_LVT_[string toupper $corner]_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(PARTITION_VIEWS)/izoard_partition_$corner.lib
read_db $build_dir/7_eco.odb
read_spef $build_dir/final.spef

# The model would count the ports' driving cell into every arc, so the
# func constraints are read with the shared file inlined and without their
# set_driving_cell lines
proc view_lines {path} {
  set lines {}
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      lappend lines {*}[view_lines $inner]
      continue
    }
    lappend lines $line
  }
  close $source
  return $lines
}

set view_sdc $view_dir/izoard_$corner.sdc
set target [open $view_sdc w]
puts $target [join [view_lines $::env(TOP_SDC)] \n]
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -digits 1 > $view_dir/izoard_${corner}_setup.rpt
report_checks -path_delay min -digits 1 > $view_dir/izoard_${corner}_hold.rpt
write_timing_model -library_name izoard_$corner -cell_name izoard $view_dir/izoard_$corner.lib
