# Izoard-AJF

Izoard-AJF is the EXCEPT DISTINCT filter of a data-warehouse accelerator. It
takes four rows per cycle of 64-bit keys and 32-bit row IDs, builds the set of
right-side keys, and returns the row ID of every left-side key that is absent
from that set, once per key. It is built in ASAP7 at a 1.0 GHz core clock as a
top level (`izoard`) holding eight copies of one hardened partition
(`izoard_partition`), each with eight 256x128 table banks and a 256x64 Bloom
filter, 72 SRAM macros in all.

![Top of commit d48cf61, placement: eight partitions in two rows around the spine, cells coloured by column and fence](runs/top-small.png)

Placement and clock tree pictures of both levels are in `runs/`
(`top-placement.png`, `top-clock.png`, `top-final.png`,
`partition-placement.png`, `partition-clock.png`).

## Targets and results

Every figure below comes from the layouts built from the repaired partition
RTL (command decode, macro hold in shift, scan_en bound;
`runs/partition-repair.rst`): the partition and the stepping B ECO built by
commit `fa22bc7`, their timing views written again with the partition's
parasitics by commit `32a945a`, and the top built by commit `d48cf61` on
those views, whose last stage holds the port registers within the window of
the mean clock arrival (`runs/top-ports.rst`). Every figure comes from
`make signoff` run as one command in a clean checkout of commit `d48cf61`
from an empty build folder (`runs/top-ports.rst`, section 5): the whole
sign-off runs with `--record` of both partition revisions
(`runs/partition-signoff.txt`, `runs/partition-b-signoff.txt`) and of the
base top (`runs/top-signoff.txt`), the stepping B top's whole run with
`--record` by its own make target in the same checkout at commit `b3e5088`
(`runs/top-b-signoff.txt`), and the project's own checks on the same
netlists.
Recorded figures are in `runs/signoff.csv`. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +83.2 ps (stepping B +27.1 ps) | +12.3 ps in func and capture; stepping B top the same | sign-off slack |
| Hold slack at FF | >= 0 | +9.8 ps (stepping B +8.6 ps) | +9.0 ps in func, capture and shift (+9.2 ps on the layout of commit 26162f2, worse by 0.2 ps); stepping B top the same | sign-off slack |
| scan_en fall to every scan and macro enable, shift | 1 ns in a partition, 1.5 ns at the top, 2.5 ns through both, after the tester's 3 ns, each counted from the mean clock arrival | +355.4 ps at SS (stepping B +354.7 ps) | -380.7 ps at SS to the top's SE pins (open; +25.5 ps at TT, +262.1 ps at FF); +671.5 ps at SS through both levels (stepping B +670.0 ps, 0.9 ps worse than on the layout of commit 26162f2) | sign-off slack; own flat timing script |
| Setup and hold, flat across both levels | >= 0 | | setup +8.2 ps at SS and hold +6.8 ps at FF in func and capture, shift hold +6.2 ps at FF (stepping B +8.2 / +5.8 / +5.3 ps; its hold at FF, spill_ready to u_counters.response_valid, is 2.7 ps worse than on the layout of commit 26162f2) | own flat timing script |
| Probe rate, uniform keys | >= 3.99 rows/cycle | 4.00 for the whole block | | bench run workload |
| Key-in to row-out latency | <= 18 cycles | 17 for the whole block | | bench run latency |
| Clock skew / insertion | <= 100 / 600 ps | 51.7 / 257.7 ps, partition alone | 646.4 / 797.0 ps at SS through both levels (open; 415.9 / 518.8 ps at FF; stepping B the same at SS) | partition sign-off clocks; own clock tree script |
| Port registers' clock skew | <= 50 ps | 16.6 ps | 42.3 ps at SS, 28.5 ps at FF in both top runs (1,399 port registers, none over) | sign-off clocks; the top's last layout stage |
| SLVT share of cells | <= 25% | 13.6% | 0% | own SLVT script, routed layouts |
| Idle power / full load | <= 15% | 1.6% (1.903 of 117.063 mW standard-cell power) for the whole block | | own idle-power script, routed netlists with SPEF at TT |
| Static IR drop | 0.7% / 1.8% | 0.43% | own check 0.99% VDD, 1.39% VSS (passes); sign-off 6.89% / 7.27%, which draws each partition's current at one node (open, tool); both levels together 1.42% / 1.82% against 2.5% | sign-off ir; own IR script |
| Slew and load | limits of the cells | pass | pass at every corner | sign-off electrical |
| Cells, synthesized | 78,000 / 54,000 (1.5 times the planned) | 24,514 | 43,393 | sign-off size |
| Utilization at floorplan / final | 52% | 52.0% / 55.4% | | own utilization script |
| Die area | 34,000 / 326,400 um2 | 33,997 | 326,303 | sign-off goals |
| Router violations, DRC, LVS | 0 | 0, 0, 0 | 0 router violations; 6,945 M4.W.3 markers on the partitions' via landings over the SRAM stand-ins' rails, which the top's run does not draw (open, tool); routing and LVS pass | sign-off |
| Stepping B ECO, cells added and moved | <= 400 | 181 (172 added, 9 moved) | | sign-off goals |
| Scan chains | <= 990 flops | 10 chains of up to 971 (stepping B 979) | 100 chains of up to 971; flush and all three captures pass on the routed netlists, with either partition revision | own scan simulation |
| Macros held in shift | no word written | 0 of 2,304 words changed by a random load (stepping B the same) | | own scan simulation, hold test |
| Mutants caught | 85% / 70% | 26 of 30 / 19 of 20 (stepping B 27 of 30) | 29 of 30 / 20 of 20 (stepping B 28 of 30) | sign-off mutants |

## Status

Both partition revisions are signed off on the repaired RTL: their whole
sign-off runs with `--record` end in SIGNOFF PASS (28 and 29 checks). The
partition was laid out again from synthesis, since the repair changes the
frozen base partition; its pins and abstract are unchanged. Stepping B's
partition is the ECO on that layout, found again by the same patch script
(`make eco-b-final`): 171 cells, 172 added and 9 moved against the goal of
400, routed clean, with its chains flushed and its macros held in shift.
The base partition's previous layouts and the stepping B patch of commit
`3bd706e` ran on the previous RTL (`runs/eco-b-partition.rst`).

The partitions' timing views had been written from a session that saw no
wires, so their clock trees and outputs were about 80 to 100 ps faster than
the layout; the views now carry the partition's own parasitics, and their
stage stops on a net without them (`runs/top-views-margin.rst`). The top is
laid out on them. After its last repair, a margin stage
(`flow/top/margin.tcl`) chooses useful skew and hold cells from the routed
layout's timing on two extractions, so that no cell of one layout is named.
The last repair itself launches the far partitions' request links early:
their registers' clock gates take their clock one or two buffers higher up
the column's tree, which the paths into them allow (`flow/top/fix.tcl`,
`runs/top-links-enable.rst`). A scan_en stage (`flow/top/enable.tcl`) hangs
each column's scan-enable repair buffers on a branch tree, and a limits
stage (`flow/top/limits.tcl`) sizes the drivers of pins near their slew or
load limit. The last stage (`flow/top/ports.tcl`, `runs/top-ports.rst`)
measures every port register against the mean clock arrival after all of
these, sizes the clock gates above late ones, keeps the hold of what they
launch, and stops if one is still more than 45 ps from the mean. The round 5 flat-timing ECO (`flow/top/skew.tcl`) names cells
and delay targets of the round 5 layout of commit `55a6489`, where it runs;
it is outside the build and CI.

The base top's whole run with `--record` on this layout (`runs/top-signoff.txt`) passes 24 checks, among them electrical, LVS, routing, levels, mutants, bench and goals, and ends in SIGNOFF FAIL for one reason: the pending row of the clocks check still stood while every item of that check passed (port registers within 42.3 ps of the mean clock arrival at SS, 28.5 ps at FF), and the row has since been removed from `signoff/pending`; with it removed, a run of the clocks check alone (`--only clocks`, its own `--out`) passes 15 of 15 items in both tops (SIGNOFF PARTIAL, as such a run ends). Setup in func and capture passes (+12.3 ps at SS) and hold passes (+9.0 ps at FF). Open, each in `signoff/pending` with its figure, are slack on the scan_en bound in shift alone (-380.7 ps at SS; it passes at TT and FF) and the 'tool:' rows ir (6.89% / 7.27%) and drc (6,945 M4.W.3 markers, `runs/top-drc-m4w3.rst`). The stepping B top, the same layout with stepping B's partition, gives the same figures, with its 'tool:' row frozen open too (`runs/top-b-signoff.txt`). With those rows open neither top is signed off.

Timing across both levels passes in every mode at SS and FF with either
partition revision (own flat timing script: setup +8.2 ps at SS, hold +6.8
ps at FF in func and capture, shift hold +6.2 ps; stepping B +8.2 / +5.8 / +5.3 ps), and
the scan_en fall through both levels meets its 2.5 ns with +671.5 ps at SS
(stepping B +670.0 ps).

Open beyond sign-off, each in `signoff/pending` with its figure: the clock tree through both levels (646.4 ps skew, 797.0 ps insertion at SS). Scan flush and the three captures pass with either partition revision, and so do SLVT share, utilization, idle power (1.6%) and the own IR check (0.99% VDD, 1.39% VSS against 1.8%); the reset check passes its seven starts with the counter read (in_ready 282 cycles after the first edge with rst_n high), and so does the macro hold test.

A release run counts the top bench alone: the partitions' release draw
misses at 25 of 30 (85% needed) on mutants that only the partition bench or
no bench reaches (`signoff/pending`), and the top cannot pass a release run
while its 'tool:' rows stay open. `make release` was not run on these
layouts, and a release from a clean checkout has not been made.

The hand-off of both revisions at both levels was rebuilt on these layouts by `make handoff` in the clean checkout, after its sign-off runs.
`make handoff` collects the hand-off views of both revisions at both levels
(integration notes, section 1): databases, GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF per corner, constraints per mode and the sign-off reports.

Every sign-off miss stands with its figure in `signoff/pending`, and every
miss of the project's own checks with its figure there too. The bench has no
failing run, so there is no `tb/pending`.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make test

It runs the lock comparison, the model and script tests (among them the
elaborated ports of both levels against the interface tables), elaboration at
NB = 6, 8 and 10, the reset check with its counter read, the bench with
coverage and mutants, elaboration and the bench
runs of stepping B at both levels, the partition through placement with its
constraint, macro, supply, floorplan and scan checks, equivalence of the
placed partition with the RTL, and early sign-off of both levels. `make
signoff` rebuilds both levels of both revisions from RTL to GDS, the stepping
B ECO included, runs the sign-off command with `--record` on each and the
project's own checks, two steps at a time in one make, and lists each step's
verdict at the end (its log is `build/signoff.log`), and `make release` does the same with the release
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
