# ===========================================================================
# flat.sdc  Clock of the flat load stand-in
# ===========================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
