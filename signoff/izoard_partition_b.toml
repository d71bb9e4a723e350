# ===========================================================================
# izoard_partition_b.toml  Sign-off configuration of the stepping B partition
# ===========================================================================

# The patched sources and benches stand in build/eco-b, written by make
# eco-b-tree, and the layout is the ECO on the routed base partition

include = "signoff/izoard_partition.limits.toml"
design  = "build/eco-b/designs/izoard_partition.json"

[files]
synth = "build/eco-b/partition/synth.v"
def   = "build/eco-b/partition/final.def"
gds   = "build/eco-b/partition/final.gds"

# ---------------------------------------------------------------------------
# Frozen base layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/partition/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO adds the arbiter flags and their cones on the routed base partition, so the top and its routes over the partition see the same abstract: ports, pin shapes, pin order and outline stay as they are"

# The ECO adds or moves at most 400 cells of the partition
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# One constraint file serves every mode, which it reads from SIGNOFF_MODE

[[mode]]
name = "func"
sdc  = ["constraints/izoard_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/izoard_partition.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/izoard_partition.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["req_*", "res_*", "stat_idle"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 25

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------------------
# Partition bench
# ---------------------------------------------------------------------------

# The partition's own bench checks its ports where the top's bench cannot
# reach them: stat_idle, credit timing around a CLEAR, and the build rate in
# every bank. The stepping B runs (fair, limit, timed) check the cycle of
# every result against a cycle model of the bank arbiters, so the right-set
# read flag and the insert limit are judged at the result port.
[[extra_bench]]
top      = "izoard_partition_tb"
files    = ["build/eco-b/tests/partition/izoard_partition_tb_pkg.sv", "build/eco-b/tests/partition/izoard_partition_tb.sv"]
plusargs = ["+test=idle +seed=1", "+test=flood +seed=2", "+test=flood +seed=3", "+test=rate +seed=4",
            "+test=random +seed=5", "+test=random +seed=6", "+test=reset +seed=7",
            "+test=fair +seed=8", "+test=fair +seed=9", "+test=limit +seed=10",
            "+test=timed +seed=11", "+test=timed +seed=12",
            "+test=type3 +seed=13"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched after global placement"
