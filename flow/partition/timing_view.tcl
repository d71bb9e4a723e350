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

# The parasitics that are handed off with the layout, the same ones that
# timing across both levels reads. The extraction command alone hands the
# timer no wires, and a view written so makes the partition's clock tree
# and outputs faster than they are.
read_spef $results_dir/final.spef

# Every driven net that has a load must carry parasitics; unused macro and
# adder outputs have none
set annotation $::env(VIEW_DIR)/${design_name}_${corner}_annotation.rpt
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated 0
set channel [open $annotation]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    puts "VIEW ERROR unparsed line of $annotation: $name"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] == 0} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    incr unannotated
  }
}
close $channel
if {$unannotated > 0} {
  puts "VIEW ERROR $unannotated driven nets with loads have no parasitics"
  exit 1
}
puts "VIEW every driven net with a load has parasitics"

report_checks -path_delay max -digits 1 > $::env(VIEW_DIR)/${design_name}_${corner}_setup.rpt
report_checks -path_delay min -digits 1 > $::env(VIEW_DIR)/${design_name}_${corner}_hold.rpt
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $::env(VIEW_DIR)/${design_name}_$corner.lib
