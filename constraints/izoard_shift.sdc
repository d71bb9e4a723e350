# ===========================================================================
# izoard_shift.sdc  Scan shift mode constraints of the top level
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# clk_core keeps running through shift for the capture controller alone,
# which watches scan_en fall. The root mux holds it off every other register.
create_clock -name clk_core -period 1000 [get_ports clk_core]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift runs with scan_mode high.
set_case_analysis 1 [get_ports scan_mode]

# The root mux select is scan_mode AND scan_en, and scan_en must stay free for
# the shift paths. Hold the select at the mux's own input pins so that the
# root takes scan_clk.
set_case_analysis 1 [get_pins {*u_root_mux.u_select_invert/A *u_root_mux.u_mux/B2}]

# A held AND-OR input does not stop the timer's clock through the other
# branch, so the capture branch of the mux is cut by name as well.
set_disable_timing -from A1 -to Y [get_cells {*u_root_mux.u_mux}]

# The tester holds rst_n high through shift.
set_case_analysis 1 [get_ports rst_n]

# ---------------------------------------------------------------------------
# Capture controller
# ---------------------------------------------------------------------------

# scan_en enters the capture controller through its own two-stage
# synchronizer on clk_core. The bound covers the tester's 3 ns and the wire,
# and hold is left out because the second stage takes either value.
set scan_enable_first_stage [get_cells {*u_scan_enable_sync.stage_first*}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to $scan_enable_first_stage
set_false_path -hold -from [get_ports scan_en] -to $scan_enable_first_stage

# The controller launches three clk_core edges after its first stage sees
# scan_en fall, so every scan enable of both levels must see the fall first.
# The bound ends 4.5 ns after the clock edge at the top's own SE pins and the
# partitions' scan_en pins. The port's input delay is the tester's 3 ns
# counted from the mean clock arrival of the registers, like every port
# budget, so the path from the port has 1.5 ns less that arrival. Each
# partition bounds the path on from its scan_en pin to 1 ns less its own
# mean arrival. Scan flops and clock gates both name the pin SE.
set scan_enable_pins [get_pins -quiet {*/SE u_partition_*/scan_en}]
set_max_delay 4500 -ignore_clock_latency -from [get_ports scan_en] -to $scan_enable_pins

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

set port_clock     scan_clk
set ingress_budget 3000
set egress_budget  3000
set test_budget    3000

source constraints/izoard_common.sdc
