# ===========================================================================
# izoard_partition.toml  Sign-off configuration of the partition
# ===========================================================================

include = "signoff/izoard_partition.limits.toml"
design  = "designs/izoard_partition.json"

[files]
synth = "build/partition/synth.v"
def   = "build/partition/final.def"
gds   = "build/partition/final.gds"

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
# reach them: stat_idle, credit timing around a CLEAR, the build rate in
# every bank, and requests of type 3.
[[extra_bench]]
top      = "izoard_partition_tb"
files    = ["tests/partition/izoard_partition_tb_pkg.sv", "tests/partition/izoard_partition_tb.sv"]
plusargs = ["+test=idle +seed=1", "+test=flood +seed=2", "+test=flood +seed=3", "+test=rate +seed=4",
            "+test=random +seed=5", "+test=random +seed=6", "+test=reset +seed=7",
            "+test=type3 +seed=8"]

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
