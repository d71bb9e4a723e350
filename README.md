# Izoard-AJF

Izoard-AJF is the EXCEPT DISTINCT filter of a data-warehouse accelerator. It
takes four rows per cycle of 64-bit keys and 32-bit row IDs, builds the set of
right-side keys, and returns the row ID of every left-side key that is absent
from that set, once per key. It is built in ASAP7 at a 1.0 GHz core clock as a
top level (`izoard`) holding eight copies of one hardened partition
(`izoard_partition`), each with eight 256x128 table banks and a 256x64 Bloom
filter, 72 SRAM macros in all.

![Top of commit 84e3f7d (round F), placement: eight partitions in two rows around the spine, cells coloured by column and fence](runs/top-small.png)

Placement and clock tree pictures of both levels are in `runs/`
(`top-placement.png`, `top-clock.png`, `partition-placement.png`,
`partition-clock.png`), with the routed layouts of earlier rounds.

## Targets and results

The partition's figures come from its whole sign-off run with `--record` on
the layout built by commit `5b43123` with the bench of commit `c137b4b`,
repeated without `--record` on the same flow rebuilt on a new build machine
with the same figures (`runs/partition-signoff.txt`, `runs/signoff.csv`). The
top's come from the round F layout built by commit `84e3f7d`
(`runs/top-sixth-route.rst`), from its whole sign-off run with `--record` on
that layout (`runs/top-signoff.txt`) and from the project's own checks on the
same netlists. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +65.7 ps | -19.6 ps on 1 end, g_link[2] to partition 2's req_hash[44] (open) | partition sign-off; top sign-off slack |
| Hold slack at FF | >= 0 | +2.6 ps | func passes; shift -8.9 ps at FF and -9.6 ps at SS on 1 chain head (open) | partition sign-off; top sign-off slack |
| Setup and hold, flat across both levels | >= 0 | | func: -80.5 ps setup at SS, -27.4 ps hold at SS, +5.9 ps at FF; shift: +67.4 ps setup, -28.7 ps hold at SS, -14.2 ps at FF (open) | own flat timing script |
| Probe rate, uniform keys | >= 3.99 rows/cycle | 4.00 for the whole block | | bench run workload |
| Key-in to row-out latency | <= 18 cycles | 17 for the whole block | | bench run latency |
| Clock skew / insertion | <= 100 / 600 ps | 57.6 / 237 ps, partition alone | 736.1 / 892.2 ps at SS through both levels (open) | partition sign-off clocks; own clock tree script |
| Port registers' clock skew | <= 50 ps | 34.2 ps | 92.1 ps at SS, 618 of 1,399 registers over (open) | sign-off clocks |
| SLVT share of cells | <= 25% | 11.4% | 0% | own SLVT script, routed layouts |
| Idle power / full load | <= 15% | 1.6% for the whole block (1.853 of 117.377 mW standard-cell power) | | own idle-power script, routed netlists with SPEF at TT |
| Static IR drop | 0.7% / 1.8% | 0.42% | own check 1.05% VDD, 1.48% VSS (passes); sign-off 6.88% / 7.26%, which draws each partition's current at one node (open, tool); both levels together 1.41% / 1.68% against 2.5% | sign-off ir; own IR script |
| Slew and load | limits of the cells | pass | 2 pins over the slew limit at SS, worst 0.329 ns against 0.32 ns (open) | sign-off electrical |
| Cells, synthesized | 78,000 / 54,000 (1.5 times the planned) | 24,457 | 43,303 | sign-off size |
| Utilization at floorplan / final | 52% | 52.0% / 55.5% | | own utilization script |
| Die area | 34,000 / 326,400 um2 | 33,997 | 326,303 | sign-off goals |
| Router violations, DRC, LVS | 0 | 0, 0, 0 | 0 router violations; 7,439 M4.W.3 markers on the partitions' via landings over the SRAM stand-ins' rails, which the top's run does not draw (open, tool); LVS clean | sign-off |
| Scan chains | <= 990 flops | 10 chains of up to 971 | 100 chains of up to 971; flush and all three captures pass | own scan simulation |
| Mutants caught | 85% / 70% | 26 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | sign-off mutants |

## Status

The partition is signed off: its whole sign-off run with `--record` ends in
SIGNOFF PASS, and the same flow rebuilt on a new build machine passes again
with the same figures (29 checks). Its GDS and its LEF and Liberty views at SS,
TT and FF are built by `make partition-views`.

The top is open. Round F adds a repair stage on the routed top, which reads
the routed extraction, repairs slew, setup and hold there and routes the
changed nets again, and puts five delay cells ahead of each top chain head.
Its whole sign-off run with `--record` ends in SIGNOFF OPEN: 24 checks pass,
LVS, equivalence, gate simulation, mutants, grid, power, macros, routing and
the bench among them, and every failing item stands on the pending list.
Open are setup on one request link (-19.6 ps), shift hold on one chain head
(-9.6 ps), two slew pins, the port registers' skew (92.1 ps against 50), the
IR figure of the sign-off command and the M4.W.3 markers (both 'tool:' rows,
which the installed version 1.6d gives unchanged; the own IR check passes and
`runs/top-drc-m4w3.rst` holds the markers' cause), and the clock tree through
both levels (736.1 ps skew, 892.2 ps insertion), which also leaves flat
timing open. The committed repair stage is a second round with wider margins,
the route stage's capacities and one more delay cell at each top chain head.
On a copy of the round F layout, sign-off's slack and electrical checks pass
every hold item with it, shift included, and leave setup at -25.5 ps on 3
ends and one slew pin (`runs/top-sixth-route.rst`); no whole run has been
made on it yet.

Stepping B is specified (specification 10), the interface gives the outcome
of every conflict on a bank in both revisions, the model takes the revision
as a parameter, and the RTL and bench changes are patches in `eco/`.
`make eco-b-bench` runs bench, coverage and mutants of both B
configurations: the partition's bench checks the cycle of every result
against a cycle model of the arbiters, and catches 27 of 30 partition mutants,
the top 28 of 30, with 100% coverage, a latency of 17 cycles and 4.00 rows
per cycle. The layout ECO on the routed base partition (`make eco-b-final`,
`runs/eco-b-partition.rst`) adds a 345-cell patch, routes clean, is proved
equivalent to the patched RTL and flushes its chains; sign-off's timing,
layout and frozen checks pass on it (setup +2.3 ps, hold +1.8 ps), but 548
cells are added or moved against the goal of 400 (open). The whole stepping B
sign-off runs of both levels and the release run are not made.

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
signoff` rebuilds both levels from RTL to GDS and runs the sign-off command
and the project's own checks, `make eco-b-bench` runs bench, coverage and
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
