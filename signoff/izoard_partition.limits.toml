# Izoard-AJF partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000

[limits]
ir_drop_pct = 0.7                  # the partition's share of the 2.5% per rail

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

[[goal]]
figure = "die_area_um2"            # the outline at 52% utilization
max = 34000
