# ===========================================================================
# izoard_func.sdc  Functional mode constraints of the top level
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional use holds both test controls low, so the root mux passes
# clk_core and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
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
