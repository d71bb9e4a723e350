# ===========================================================================
# mode_sdc.tcl  Resolved constraints of one mode for hand-off
# ===========================================================================

# The project's constraints count port budgets from the registers' mean
# clock arrival through a helper of the sign-off command, so the hand-off
# file is written by the timer with those values resolved
set_thread_count 1
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)
