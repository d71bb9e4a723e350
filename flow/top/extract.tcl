# ===========================================================================
# extract.tcl  Parasitics of the repaired top in OpenROAD, for the last repair
# ===========================================================================

# OpenROAD's extraction from the layout's DEF, with the kit's via
# resistances, which the router's own extraction leaves out and which the
# sign-off command sets. On the round 2 layout the router's extraction split
# the long clock trunk and link wires finely and read the worst request link
# 44 ps faster than sign-off; the flow's timer gave sign-off's figure from
# this extraction.

set platform_dir $::env(PLATFORM_DIR)
read_lef $::env(TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The via resistances of the platform's RC settings, in ohms on each cut
# layer of the database
set rc [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias == 0} {
  error "extract.tcl: no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
