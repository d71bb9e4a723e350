# Izoard-AJF

Izoard-AJF is the EXCEPT DISTINCT filter of a data-warehouse accelerator. It
takes four rows per cycle of 64-bit keys and 32-bit row IDs, builds the set of
right-side keys, and returns the row ID of every left-side key that is absent
from that set, once per key. It is built in ASAP7 at a 1.0 GHz core clock as a
top level (`izoard`) holding eight copies of one hardened partition
(`izoard_partition`), each with eight 256x128 table banks and a 256x64 Bloom
filter, 72 SRAM macros in all.

![Top of commit 99e5674, placement: eight partitions in two rows around the spine, cells coloured by column and fence](runs/top-small.png)

Placement and clock tree pictures of both levels are in `runs/`
(`top-placement.png`, `top-clock.png`, `partition-placement.png`,
`partition-clock.png`), with the routed layouts of earlier rounds.

## Targets and results

The partition's figures come from its whole sign-off run with `--record` on
the layout built by commit `5b43123` with the bench of commit `c137b4b`
(excerpts in `runs/partition-signoff.txt`, figures in `runs/signoff.csv`).
The top's come from the round E layout built by commit `99e5674`
(`runs/top-fifth-route.rst`), from its whole sign-off run on that layout
(`runs/top-signoff.txt`) and from the project's own checks on the same
netlists. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +65.7 ps | -62.0 ps, 69 ends on the request links into partitions 3 and 7 (open) | partition sign-off; top sign-off slack |
| Hold slack at FF | >= 0 | +2.6 ps | func passes; shift -10.4 ps at FF and -17.5 ps at SS on 2 chain heads (open) | partition sign-off; top sign-off slack |
| Setup and hold, flat across both levels | >= 0 | | func: -117.2 ps setup at SS, -31.0 ps hold at SS, -17.6 ps at FF; shift: +60.3 ps setup, -31.0 ps hold at SS (open) | own flat timing script |
| Probe rate, uniform keys | >= 3.99 rows/cycle | 4.00 for the whole block | | bench run workload |
| Key-in to row-out latency | <= 18 cycles | 17 for the whole block | | bench run latency |
| Clock skew / insertion | <= 100 / 600 ps | 57.6 / 237 ps, partition alone | 727.4 / 884.0 ps at SS through both levels (open) | partition sign-off clocks; own clock tree script |
| SLVT share of cells | <= 25% | 11.4% | 0% | own SLVT script, routed layouts |
| Idle power / full load | <= 15% | 1.6% for the whole block (1.833 of 116.952 mW standard-cell power) | | own idle-power script, routed netlists with SPEF at TT |
| Static IR drop | 0.7% / 1.8% | 0.42% | own check 1.08% VDD, 1.48% VSS (passes); sign-off 6.89% / 7.26%, which draws each partition's current at one node (open, tool); both levels together 1.41% / 1.68% against 2.5% | sign-off ir; own IR script |
| Slew and load | limits of the cells | pass | 23 pins over the slew limit at SS, worst 0.423 ns against 0.32 ns (open) | sign-off electrical |
| Cells, synthesized | 78,000 / 54,000 (1.5 times the planned) | 24,469 | 43,311 | sign-off size |
| Utilization at floorplan / final | 52% | 52.0% / 55.5% | | own utilization script |
| Die area | 34,000 / 326,400 um2 | 33,997 | 326,303 | sign-off goals |
| Router violations, DRC, LVS | 0 | 0, 0, 0 | 0 router violations; 7,439 M4.W.3 markers on the partitions' via landings over the SRAM stand-ins' rails, which the top's run does not draw (open, tool); LVS clean | sign-off |
| Scan chains | <= 990 flops | 10 chains of up to 971 | 100 chains of up to 971; flush and the zeros and ones captures pass; the random capture has 281 pins behind gates with an unknown enable (open) | own scan simulation |
| Mutants caught | 85% / 70% | 26 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | sign-off mutants |

## Status

The partition is signed off: its whole sign-off run with `--record` ends in
SIGNOFF PASS (28 checks passed), on the shallower clock tree, the link
budgets of 550 ps with 25 fF loads and the views taken at the pin driver's
edge (specification 6.1 and 8.2). Its GDS and its LEF and Liberty views at SS,
TT and FF are built by `make partition-views`.

The top is open. Round E puts the partitions' root gates at the spine centre
with a delay-matched branch to each partition pin, takes the useful-skew cells
out, builds scan_en as a trunk, buffers every port and strengthens the column
grid. Its layout routes with no router violation after a cut of the spine's M6
in global routing. The whole sign-off run on it passes LVS, equivalence, gate
simulation, mutants, grid, power, macros and the bench. Open are setup on the
longest request links (-62.0 ps), hold on two scan chain heads in shift mode,
23 slew pins, the IR figure of the sign-off command ('tool:' row, the own
check passes), the M4.W.3 markers ('tool:' row, `runs/top-drc-m4w3.rst`)
the port registers' skew (91.0 ps against 50, from 193.6) and the clock
tree through both levels (727.4 ps skew, 884.0 ps insertion).
The run (with `--record`, figures in `runs/signoff.csv`) passes 24 checks,
routing and the die-area goal among them; its record check failed only on a
pending row for the then missing top figures, which is removed. Its verdict
lines are in `runs/top-signoff.txt`. A timing ECO stage
(`make top-eco`) exists, but its detailed route does not close, so the
hand-off stays on the routed stage.

Stepping B is specified (specification 10), the interface gives the outcome
of every conflict on a bank in both revisions, the model takes the revision
as a parameter, and the RTL change is a patch in `eco/`. The layout ECO, its
bench runs and its sign-off are not started.

Every sign-off miss stands with its figure in `signoff/pending`, and every
miss of the project's own checks with its figure there too. The bench has no
failing run, so there is no `tb/pending`.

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
