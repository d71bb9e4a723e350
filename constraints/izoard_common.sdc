# ===========================================================================
# izoard_common.sdc  Top-level constraints shared by every mode
# ===========================================================================

# The mode file sets port_clock and the three port budgets (ps) before it
# sources this file, after its clocks and case analysis.

# ---------------------------------------------------------------------------
# Clock margins and variation
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# ---------------------------------------------------------------------------
# Ingress (west)
# ---------------------------------------------------------------------------

set ingress_inputs [get_ports {in_valid in_type[*] in_lane_valid[*] in_key[*] in_row_id[*]}]
set_input_delay  {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay  {*}$outside -min 0               $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0               [get_ports in_ready]

# ---------------------------------------------------------------------------
# Row-ID egress and spill lane (east)
# ---------------------------------------------------------------------------

set egress_inputs  [get_ports {out_ready spill_ready}]
set egress_outputs [get_ports {out_valid[*] out_row_id[*] spill_valid spill_type[*] spill_key[*] spill_row_id[*]}]
set_input_delay  {*}$outside -max $egress_budget $egress_inputs
set_input_delay  {*}$outside -min 0              $egress_inputs
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0              $egress_outputs

# ---------------------------------------------------------------------------
# Test ports (south)
# ---------------------------------------------------------------------------

set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Reset (south)
# ---------------------------------------------------------------------------

# rst_n is asynchronous and enters only the two-stage synchronizers of the
# reset block and of the capture controller. Its wire is bounded to one
# clk_core period, and hold is left out because the second stage takes either
# value. The zero input delay only anchors the bound.
set reset_first_stages [get_cells {*u_reset_sync.stage_first*}]
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stages
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stages
