# ===========================================================================
# abstract.tcl  Abstract LEF of the routed partition
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $results_dir/final.odb

# The top crosses the partition on M6 and M7 only, so every layer that the
# partition uses is blocked whole and the pins stay open
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design_name.lef
