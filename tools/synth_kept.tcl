# ===========================================================================
# synth_kept.tcl  Synthesis with the bank modules kept whole
# ===========================================================================

# gatesyn tools/synth_kept.tcl LEVEL OUT_DIR, as tools/synth.tcl. The
# stepping B patch compares the ports of the bank and its arbiter between
# the base and stepping B, so both are built again with those modules kept
# and their ports named. Neither netlist goes into a layout.
rename read_sdc read_sdc_flat
proc read_sdc {args} {
  set_keep_hierarchy -ports izoard_bank izoard_bank_arbiter
  read_sdc_flat {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
