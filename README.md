# Izoard-AJF

Izoard-AJF is the EXCEPT DISTINCT filter of a data-warehouse accelerator. It
takes four rows per cycle of 64-bit keys and 32-bit row IDs, builds the set of
right-side keys, and returns the row ID of every left-side key that is absent
from that set, once per key. It is built in ASAP7 at a 1.0 GHz core clock as a
top level (`izoard`) holding eight copies of one hardened partition
(`izoard_partition`), each with eight 256x128 table banks and a 256x64 Bloom
filter, 72 SRAM macros in all.

![Top of commit 55a6489 (round 5), placement: eight partitions in two rows around the spine, cells coloured by column and fence](runs/top-small.png)

Placement and clock tree pictures of both levels are in `runs/`
(`top-placement.png`, `top-clock.png`, `top-final.png`,
`partition-placement.png`, `partition-clock.png`).

## Targets and results

The partition's figures come from its whole sign-off run with `--record` on
the layout built by commit `5b43123` with the bench of commit `c137b4b`,
repeated on the same flow rebuilt on a new build machine and again with the
bench of commit `7215780`, with the same figures
(`runs/partition-signoff.txt`). The top's come from the round 5 layout built
by commit `55a6489` (`runs/top-skew-round5.rst`), from the whole sign-off runs
with `--record` of the base top and the stepping B top on that layout
(`runs/top-signoff.txt`, `runs/top-b-signoff.txt`) and from the project's own
checks on the same netlists. Stepping B's partition figures come from its whole
runs with `--record` on the ECO of commit `3bd706e`, the latest with the
bench of commit `7215780` (`runs/partition-b-signoff.txt`). Recorded figures are in `runs/signoff.csv`.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +65.7 ps (stepping B +23.1 ps) | +14.9 ps (g_link[7] request link); stepping B top the same | sign-off slack |
| Hold slack at FF | >= 0 | +2.6 ps (stepping B +2.2 ps) | +1.1 ps in func, capture and shift (a scan input of the delayed g_merge[0] input bank) | sign-off slack |
| Setup and hold, flat across both levels | >= 0 | | pass in func, capture and shift: setup +4.6 ps at SS, hold +11.4 ps at SS and +3.3 ps at FF (round 5; stepping B passes too) | own flat timing script |
| Probe rate, uniform keys | >= 3.99 rows/cycle | 4.00 for the whole block | | bench run workload |
| Key-in to row-out latency | <= 18 cycles | 17 for the whole block | | bench run latency |
| Clock skew / insertion | <= 100 / 600 ps | 57.6 / 237 ps, partition alone | 736.5 / 892.1 ps at SS through both levels (open after three attempts; stepping B 737.1 / 892.6 ps) | partition sign-off clocks; own clock tree script |
| Port registers' clock skew | <= 50 ps | 34.2 ps | pass (sign-off clocks, both top runs) | sign-off clocks |
| SLVT share of cells | <= 25% | 11.4% | 0% | own SLVT script, routed layouts |
| Idle power / full load | <= 15% | 1.6% for the whole block (1.854 of 117.760 mW standard-cell power, round 5) | | own idle-power script, routed netlists with SPEF at TT |
| Static IR drop | 0.7% / 1.8% | 0.42% | own check 1.06% VDD, 1.48% VSS (passes, round 5); sign-off 6.88% / 7.26% on rounds 4 and 5, which draws each partition's current at one node (open, tool); both levels together 1.41% / 1.68% against 2.5% | sign-off ir; own IR script |
| Slew and load | limits of the cells | pass | pass at every corner | sign-off electrical |
| Cells, synthesized | 78,000 / 54,000 (1.5 times the planned) | 24,457 | 43,303 | sign-off size |
| Utilization at floorplan / final | 52% | 52.0% / 55.5% | | own utilization script |
| Die area | 34,000 / 326,400 um2 | 33,997 | 326,303 | sign-off goals |
| Router violations, DRC, LVS | 0 | 0, 0, 0 | 0 router violations; 7,439 M4.W.3 markers on rounds 4 and 5 on the partitions' via landings over the SRAM stand-ins' rails, which the top's run does not draw (open, tool); routing and LVS pass | sign-off |
| Stepping B ECO, cells added and moved | <= 400 | 196 (174 added, 22 moved) | | sign-off goals |
| Scan chains | <= 990 flops | 10 chains of up to 971 (stepping B 979) | 100 chains of up to 971; flush and all three captures pass on the round 5 netlists, with either partition revision | own scan simulation |
| Mutants caught | 85% / 70% | 26 of 30 / 20 of 20 (stepping B 27 of 30) | 29 of 30 / 20 of 20 (stepping B 28 of 30) | sign-off mutants |

## Status

The partition is signed off: its whole sign-off run with `--record` ends in
SIGNOFF PASS, and the same flow rebuilt on a new build machine passes again
with the same figures (29 checks). Its GDS and its LEF and Liberty views at SS,
TT and FF are built by `make partition-views`.

Stepping B's partition is an ECO on the routed base partition (`make
eco-b-final`, `runs/eco-b-partition.rst`): a 170-cell patch built where the
change enters each bank, 174 cells added and 22 moved against the goal of 400,
routed clean, proved equivalent to the patched RTL, with its chains flushed.
Its whole sign-off run with `--record` ends in SIGNOFF PASS (29 checks,
setup +23.1 ps, hold +2.2 ps; `runs/partition-b-signoff.txt`).

Round 5 (`runs/top-skew-round5.rst`) keeps round 4's layout and adds a
flat-timing ECO stage after the last repair: the far partitions launch their
result and credit links 35 to 70 ps later in the flat netlist than their
views give, so the stage clocks the two g_merge input banks and g_link[3]'s
credit register later by buffer chains in front of their clock pins (useful
skew), pads partition 4's first scan input, and puts one-stage hold cells on
two port paths. The project's flat timing across both levels now passes in
func, capture and shift at SS and FF (setup +4.6 ps, hold +3.3 ps; it missed
by 103.6 ps on round 4), for both revisions.

The base top's whole run with `--record` on round 5, repeated at commit
`4f510f1` with the partition's recorded pass in its folder, ends in SIGNOFF
OPEN (`runs/top-signoff.txt`): 27 checks pass, among them slack (54 of 54
items, setup +14.9 ps at SS, hold +1.1 ps at FF), clocks (port skew 46.1 ps
against 50), electrical, routing, LVS, levels, mutants, bench and goals. The
two open checks, ir and drc, are 'tool:' rows of the pending list with the
same figures as before. For the M4.W.3 markers the evidence is in
`runs/top-drc-m4w3.rst`; the own IR check passes on round 5 (1.06% VDD,
1.48% VSS against 1.8%). The top is therefore open only on 'tool:' rows and
on the clock tree through both levels, which three attempts have missed.

The stepping B top is the base top's layout with stepping B's partition
(`make top-b-gds top-b-views`). Its whole run with `--record` on round 5,
repeated at commit `005300d` with the stepping B partition's recorded pass in
its folder, ends in SIGNOFF OPEN as well (`runs/top-b-signoff.txt`): 27
checks pass, levels, slack and clocks included, and frozen, ir and drc stay
open on their 'tool:' rows (frozen refuses a start equal to the final layout,
which the stepping B top keeps by design).

Open beyond sign-off: the clock tree through both levels (736.5 ps skew,
892.1 ps insertion at SS against 100 and 600), after three attempts; what
limits it is in `signoff/pending`. Scan flush and captures of both revisions
pass on the round 5 netlists, the reset check, the own IR check, the SLVT
share (0%) and idle power (1.6% of full load on round 5) pass. The
hand-off of both revisions was built again on round 5 (`make handoff-base
handoff-stepping-b`, after the partitions' recorded runs); `make release`
was not run as a whole, and a release from a clean checkout has not been
made. `make release` now writes to folders of its own (`signoff-release`),
so that the recorded reports stay in place. The partition's release run
(`--release`, commit `5253b03`) ends in SIGNOFF FAIL on mutants alone, 25 of
30 (85% needed), with the record check passing (`runs/partition-signoff.txt`);
the stepping B partition's release run (commit `005300d`) gives 25 of 30
too (`runs/partition-b-signoff.txt`). A release run counts the top bench alone, which does not reach the
stat_idle mutant that the partition's own bench catches, and the top's ports
do not show it (`signoff/pending`, mutant_stat_idle). The top cannot pass a
release run while its 'tool:' rows stay open.

`make handoff` collects the hand-off views of both revisions at both levels
(integration notes, section 1): databases, GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF per corner, constraints per mode and the sign-off reports.

Every sign-off miss stands with its figure in `signoff/pending`, and every
miss of the project's own checks with its figure there too. The bench has no
failing run, so there is no `tb/pending`.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It runs the lock comparison, the model and script tests, elaboration at NB =
6, 8 and 10, the bench with coverage and mutants, elaboration and the bench
runs of stepping B at both levels, the partition through placement with its
constraint, macro, supply, floorplan and scan checks, equivalence of the
placed partition with the RTL, and early sign-off of both levels. `make
signoff` rebuilds both levels of both revisions from RTL to GDS, the stepping
B ECO included, runs the sign-off command with `--record` on each and the
project's own checks, and `make release` does the same with the release
bars; `make eco-b-bench` runs bench, coverage and
mutants of stepping B, and `make handoff` collects the hand-off views of both
revisions. Results go to `build/`.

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
