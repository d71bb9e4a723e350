# ===========================================================================
# izoard_partition.sdc  Partition constraints for all modes
# ===========================================================================

# Times in ps, capacitances in fF. The mode comes from SIGNOFF_MODE (func,
# shift, capture); the layout flow reads it as "layout", which is func with
# scan_en free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

# ===========================================================================
# Clock
# ===========================================================================

if {$sdc_mode eq "shift"} {
  set clock_name   scan_clk
  set clock_period 10000
  set port_budget  3000
} else {
  set clock_name   clk_core
  set clock_period 1000
  set port_budget  550
}

create_clock -name $clock_name -period $clock_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $clock_name]
}

# ===========================================================================
# On-chip variation
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM view is typical only, so its delays carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ===========================================================================
# Test
# ===========================================================================

if {$sdc_mode in {func capture}} {
  # Shift enable held low in functional and capture timing
  set_case_analysis 0 [get_ports scan_en]
}

# ===========================================================================
# Port electrical environment
# ===========================================================================

# Outputs carry the top's first link segment up to its pin driver
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 25 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

set data_inputs [get_ports {rst_n req_valid req_type* req_hash* req_row_id* res_credit scan_in*}]
if {$sdc_mode ni {func capture}} {
  lappend data_inputs {*}[get_ports scan_en]
}

# The top's longest link, a far partition's results to the east merge
# queues, takes 550 ps of the cycle outside the partition in either direction
# Requests, result credits, reset and scan inputs from top registers
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Results, request credits, status and scan outputs to top registers
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ===========================================================================
# Shift to capture
# ===========================================================================

# The top's capture controller launches three clk_core edges after its first
# synchronizer stage sees scan_en fall, so every scan enable and macro enable
# must see the fall within 2.5 ns of the top's port. The partition takes 1 ns
# of them after its pin. Scan flops and clock gates both name the pin SE.
if {$sdc_mode eq "shift"} {
  set scan_enable_pins [get_pins -quiet {*/SE */ce_in */we_in}]
  set_max_delay [expr {$port_budget + 1000}] -ignore_clock_latency \
    -from [get_ports scan_en] -to $scan_enable_pins
}
