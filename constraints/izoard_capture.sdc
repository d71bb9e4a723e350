# ===========================================================================
# izoard_capture.sdc  Scan capture mode constraints of the top level
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Capture runs with scan_mode high and scan_en low, so the root mux passes
# the two clk_core pulses of the capture gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped outside shift.
set_case_analysis 0 [get_ports scan_clk]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

set port_clock     clk_core
set ingress_budget 450
set egress_budget  400
set test_budget    450

source constraints/izoard_common.sdc

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# With scan_en held low, no flop takes its scan input, so scan_in is never
# sampled, and the tester reads scan_out only in shift mode. Both keep their
# full budget in the shift mode constraints.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
