# Izoard-AJF

Izoard-AJF is the EXCEPT DISTINCT filter of a data-warehouse accelerator. It
takes four rows per cycle of 64-bit keys and 32-bit row IDs, builds the set of
right-side keys, and returns the row ID of every left-side key that is absent
from that set, once per key. It is built in ASAP7 at a 1.0 GHz core clock as a
top level (`izoard`) holding eight copies of one hardened partition
(`izoard_partition`), each with eight 256x128 table banks and a 256x64 Bloom
filter, 72 SRAM macros in all.

![Routed partition: eight table banks in R0/MY pairs across the middle band, pins on the south (spine) edge](runs/partition-final.png)

## Targets and results

The figures below come from the runs named in the last column. The partition's
come from its whole sign-off run recorded in `runs/signoff.csv` (commit
`649f4dc`, layout built from the RTL of commit `2aa5a58`); the top's from the
runs recorded in `runs/top-first-place.rst`, on RTL older than the current top.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +80.3 ps | -441 ps placed, -530 ps routed (open) | partition sign-off; top run record |
| Hold slack at FF | >= 0 | +10.2 ps | -41 ps routed (open) | partition sign-off; top run record |
| Probe rate, uniform keys | >= 3.99 rows/cycle | 4.00 for the whole block | | bench run workload |
| Key-in to row-out latency | <= 18 cycles | 17 for the whole block | | bench run latency |
| Clock skew / insertion | <= 100 / 600 ps | 51.9 / 262 ps, partition alone | 211 / 1,147 ps (open) | partition sign-off clocks; top run record |
| SLVT share of cells | <= 25% | 12.5% (routed) | 0% (synthesized) | own SLVT script |
| Idle power / full load | <= 15% | 0.21% for the whole block, synthesized netlists at TT, estimate | | own idle-power script |
| Static IR drop | 0.7% / 1.8% | 0.44% | not run | partition sign-off ir |
| Cells, synthesized | 78,000 / 54,000 | 24,446 | 43,384 | partition sign-off size; top trial synthesis |
| Utilization at floorplan | 52% | 52.0% | | floorplan check |
| Router violations, DRC, LVS | 0 | 0, 0, 0 | 162,952 router violations (open) | partition sign-off; top run record |
| Scan chains | <= 990 flops | 10 chains of up to 971, flush passes | not run on the final top | scan flush simulation |
| Mutants caught | 85% / 70% | 80% / 95% (pending) | 28 of 30 / 19 of 20 | sign-off mutants |

## Status

Neither level is signed off.

The partition passes every check of the sign-off command but two in its whole
run: mutants (24 of 30 caught, against 26; the six survivors change no port
outcome in this revision, as `signoff/pending` explains) and the record, which
that run itself wrote to `runs/signoff.csv`. Its GDS and its LEF and Liberty
views at SS, TT and FF are built by `make partition-views`.

The top is open. It reaches GDS, but setup misses by about 0.5 ns, the clock
tree misses its insertion and skew targets, and the router leaves violations
at the west link bank (`runs/top-first-place.rst`). That run predates the
current top RTL, which registers every crossing between the logic columns. A
second round on that RTL (`runs/top-second-place.rst`) spread the link
registers, centred the reset and gate control, and built an own clock trunk,
but reached only the clock tree at -1.43 ns, because its floorplan still fixes
the counters in the west column while the RTL now has them in the east. No whole sign-off run of the top,
flat timing across the hierarchy, scan flush of the top or top IR analysis has
been made, and stepping B has not been started.

Every sign-off miss stands with its figure in `signoff/pending`. The bench has no failing run, so there is no `tb/pending`.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It runs the lock comparison, the model and script tests, elaboration at NB =
6, 8 and 10, the bench with coverage and mutants, the partition through
placement with its constraint, macro, supply, floorplan and scan checks,
equivalence of the placed partition with the RTL, and early sign-off of both
levels. `make signoff` rebuilds both levels from RTL to GDS and runs the
sign-off command and the project's own checks. Results go to `build/`.

The tools needed are the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of the open flow
scripts, OpenROAD, Verilator, KLayout and Python 3 with pytest.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `model/` | Reference model in Python and its tests |
| `rtl/` | SystemVerilog of the top, the partition and shared wrappers |
| `sim/` | Plain-write SRAM models and cell models for simulation |
| `tb/` | Top-level bench and scan benches |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout stages, scan scripts and the project's own checks |
| `tools/` | Make includes, synthesis script and tool notes |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `runs/` | Run table and records |
| `tests/` | Script tests and their cases |
