# Izoard-AJF

Izoard-AJF is the EXCEPT DISTINCT filter of a data-warehouse accelerator. It
takes four rows per cycle of 64-bit keys and 32-bit row IDs, builds the set of
right-side keys, and returns the row ID of every left-side key that is absent
from that set, once per key. It is built in ASAP7 at a 1.0 GHz core clock as a
top level (`izoard`) holding eight copies of one hardened partition
(`izoard_partition`), each with eight 256x128 table banks and a 256x64 Bloom
filter, 72 SRAM macros in all.

![Routed partition: eight table banks in R0/MY pairs across the middle band, pins on the south (spine) edge](runs/partition-final.png)

![Routed top: eight partitions in two rows around the spine, logic columns at the west and east edges](runs/top-final.png)

## Targets and results

The partition's figures come from its whole sign-off run (configuration of
commit `c20602b`, layout built from the RTL of commit `2aa5a58`, excerpts in
`runs/partition-signoff.txt`). The top's come from the layout built from
commit `f4dbaa0` (`runs/top-third-place.rst`), from its whole sign-off run on
that layout (`runs/top-signoff.txt`) and from the project's own checks on the
same netlists. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +80.3 ps | +74.7 ps placed; -178.7 ps routed, flow timer (open) | partition sign-off; top run record |
| Hold slack at FF | >= 0 | +10.2 ps | +0.7 ps routed, flow timer | partition sign-off; top run record |
| Setup and hold, flat across both levels | >= 0 | | -280.7 ps setup at SS, -153.1 ps hold at SS, -72.8 ps hold at FF, func mode (open) | own flat timing script |
| Probe rate, uniform keys | >= 3.99 rows/cycle | 4.00 for the whole block | | bench run workload |
| Key-in to row-out latency | <= 18 cycles | 17 for the whole block | | bench run latency |
| Clock skew / insertion | <= 100 / 600 ps | 51.9 / 262 ps, partition alone | 855.9 / 1,020 ps at SS through both levels (open) | partition sign-off clocks; own clock tree script |
| SLVT share of cells | <= 25% | 12.5% | 0% | own SLVT script, routed layouts |
| Idle power / full load | <= 15% | 1.7% for the whole block (2.0 of 114.6 mW standard-cell power) | | own idle-power script, routed netlists with SPEF at TT |
| Static IR drop | 0.7% / 1.8% | 0.44% | 6.88% VDD, 7.25% VSS (open) | sign-off ir |
| Cells, synthesized | 78,000 / 54,000 (1.5 times the planned) | 24,446 | 43,469 | sign-off size |
| Utilization at floorplan / final | 52% | 52.0% / 55.2% | | own utilization script |
| Router violations, DRC, LVS | 0 | 0, 0, 0 | 0 router violations; 67,865 DRC markers on M4 in 665 of 3,321 windows; 1 LVS short (open) | sign-off; top run record |
| Scan chains | <= 990 flops | 10 chains of up to 971 | 100 chains of up to 971, flush passes on the routed netlists; capture check fails with a random load (open) | own scan simulation |
| Mutants caught | 85% / 70% | 26 of 30 / 20 of 20 | 28 of 30 / 19 of 20 | sign-off mutants |

## Status

The partition is signed off: its whole sign-off run ends in SIGNOFF PASS
(28 checks passed). Its GDS and its LEF and Liberty views at SS, TT and FF are
built by `make partition-views`.

The top is open. It reaches GDS with no router violation, but setup misses by
178.7 ps on the result links from the western partitions into the east merge
queues, the clock tree is 1,020 ps deep and 856 ps wide through both levels
against 600 and 100, and flat timing across the hierarchy misses setup and
hold. A timing ECO stage (`make top-eco`) takes setup to -4.5 ps, but its
detailed route does not close, so the hand-off stays on the routed stage.
The top's whole sign-off run (`runs/top-signoff.txt`) passes lock, size,
structure, design, bench, coverage, equivalence, placement, RTL, gate
simulation, mutants, grid, macros, parasitics, corners, power, exceptions,
constraints and SDC, and fails crossings (since mended in the configuration
and passing alone), LVS (one short), electrical (slew on the links), DRC (M4
rules in the east column) and IR (6.9% against 1.8%). Its slack, clock and
routing checks had not ended when these figures were taken.
Stepping B has not been started.

The RTL is ready to freeze for the partition. At the top, the remaining
misses lie in the clock tree and the links' physical design; no report of this
pass calls for an RTL change, and the RTL is ready to freeze once the top's
timing closes without one.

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
