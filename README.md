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
commit `a7144f7` (`runs/top-fourth-route.rst`), from its whole sign-off run on
that layout (`runs/top-signoff.txt`) and from the project's own checks on the
same netlists, except where a row names the earlier layout of commit `f4dbaa0`. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 5% OCV | >= 0 | +80.3 ps | -45.5 ps routed, 349 ends in the east column (open) | partition sign-off; top sign-off slack |
| Hold slack at FF | >= 0 | +10.2 ps | +1.3 ps | partition sign-off; top sign-off slack |
| Setup and hold, flat across both levels | >= 0 | | -129.2 ps setup at SS, -49.2 ps hold at SS, -27.1 ps hold at FF, func mode (open) | own flat timing script |
| Probe rate, uniform keys | >= 3.99 rows/cycle | 4.00 for the whole block | | bench run workload |
| Key-in to row-out latency | <= 18 cycles | 17 for the whole block | | bench run latency |
| Clock skew / insertion | <= 100 / 600 ps | 51.9 / 262 ps, partition alone | 781.9 / 939.9 ps at SS through both levels (open) | partition sign-off clocks; own clock tree script |
| SLVT share of cells | <= 25% | 12.5% | 0% | own SLVT script, routed layouts |
| Idle power / full load | <= 15% | 1.7% for the whole block (2.0 of 114.6 mW standard-cell power) | | own idle-power script, routed netlists with SPEF at TT |
| Static IR drop | 0.7% / 1.8% | 0.44% | 6.88% VDD, 7.25% VSS by sign-off, which draws each partition's current at one node (open, tool); 1.91% VDD, 2.28% VSS with it spread over the pins, f4dbaa0 layout (open) | sign-off ir; own IR script |
| Cells, synthesized | 78,000 / 54,000 (1.5 times the planned) | 24,446 | 43,469 | sign-off size |
| Utilization at floorplan / final | 52% | 52.0% / 55.2% | | own utilization script |
| Router violations, DRC, LVS | 0 | 0, 0, 0 | 0 router violations; 7,651 M4.W.3 markers over the SRAM stand-ins' pins inside the partitions (open); LVS clean | sign-off |
| Scan chains | <= 990 flops | 10 chains of up to 971 | 100 chains of up to 971, flush passes on the routed netlists of f4dbaa0; capture check fails with a random load (open) | own scan simulation |
| Mutants caught | 85% / 70% | 26 of 30 / 20 of 20 | 28 of 30 / 19 of 20 | sign-off mutants |

## Status

The partition is signed off: its whole sign-off run ends in SIGNOFF PASS
(28 checks passed). Its GDS and its LEF and Liberty views at SS, TT and FF are
built by `make partition-views`.

The top is open. Its layout of commit `a7144f7` reaches GDS with no router
violation, and its whole sign-off run passes 24 checks, LVS and routing among
them. Open are setup at SS (-45.5 ps inside the east column), shift mode on
the capture controller's scan_en synchronizer (-5.56 ns; the flow's fixed
branch for it is laid out but not yet signed off), port skew (194 ps against
50) and clock slew behind the useful-skew cells, slew on 414 repeater pins,
7,651 M4.W.3 markers over the SRAM stand-ins' pins inside the partitions, and
IR drop. For IR the sign-off check draws each partition's current at one node;
the project's own check with that current spread over the pins
(`flow/reports/ir_spread.py`) still reads 1.91% on VDD and 2.28% on VSS against
1.8%, at the west column's rails. The run has no row in `runs/signoff.csv`,
since none has passed. Through both levels the clock tree is 940 ps deep and
782 ps wide against 600 and 100. A timing ECO stage (`make top-eco`) exists,
but its detailed route does not close, so the hand-off stays on the routed
stage. Stepping B has not been started.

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
