# ===========================================================================
# repair_effort.tcl  Effort of the timing repair in the routed top's ECO
# ===========================================================================

# laypnr weighs cell area against period in repair_timing. At its default
# the round 2 repair stopped with setup ends left (RSZ-0062, and RSZ-9933:
# further steps gained less than they cost), while the core has about twice
# the cells' area free. The ECO lets area count for less. Its high effort
# was tried too: it added buffers although buffering was barred, and the
# detailed route stopped at 25,226 violations (DRT-9910).

proc eco_repair_effort {} {
  set_opt_config -area_per_period 20
}
