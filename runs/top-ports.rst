.. ===========================================================================
.. top-ports.rst  Port registers' clock arrivals at the top
.. ===========================================================================

==================================================
Run Record: Port Registers' Clock Arrivals at the Top
==================================================

Both tops of commit 26162f2 missed the clocks check of their sign-off: the
top's port registers were clocked up to 54.8 ps from the mean clock arrival,
against the 50 ps that the integration notes (section 2) promise. This
record finds the registers and the cells behind the miss, adds a last stage
to the top's layout that measures and mends every port register after every
stage that changes a clock pin or a cell on a clock net, and gives the
figures of the new layout (flow of commit d48cf61). Every layout run below
used 4 threads on four pinned cores; the partition layouts and views are
those of commits fa22bc7 and 32a945a, unchanged.

1 Failing lines before
======================

Whole sign-off runs with ``--record`` of both tops on the layout of commit
26162f2 (runs/top-signoff.txt, runs/top-b-signoff.txt), the same in func and
capture and in both tops:

.. code-block:: text

   port_skew/func/SS/clk_core  0.054814 ns (at most 0.05),
       u_ingress.skid_beat[319]$_DFFE_PP_/CLK at 0.7574, mean 0.7026;
       30 of 1399 port registers over
   port_skew/func/FF/clk_core  0.033092 ns, 0 of 1399 over

2 Cause
=======

A session of OpenROAD on sign-off's own database and SS parasitics of that
layout, with the constraints of the func mode and the latencies of the
sign-off helper that the constraints source (each midway between the early
and the late arrival), gave the same mean (702.6 ps), the same 1,399 port
registers and the same latest one (+54.81 ps). The port registers spread
from -22.9 to +54.8 ps around the mean. The 30 over it are
u_ingress.main_beat[315:329] and u_ingress.skid_beat[315:329], and nothing
else: each group of 15 sits behind one register-level clock gate
(clockgate$_1130 and clockgate$_1105, both ICGx1), which drives a BUFx24 that
drives three BUFx16f leaves of five registers. The two gates hang on a leaf
of the west column gate's tree four levels down, on its slowest branch.

The late clock path of u_ingress.skid_beat[319] at SS in that session:

=============================================  ===========
Point on the path                              Time at SS
=============================================  ===========
West column gate (u_west_gate) output          517.0 ps
Leaf buffer clkbuf_leaf_57__19929_ output      705.3 ps
Clock gate clockgate$_1105 (ICGx1) output      745.0 ps
Its BUFx24 (clkbuf_0__21037_) output           785.4 ps
Register clock pin                             815.1 ps
=============================================  ===========

The ICGx1 takes 39.7 ps to drive the BUFx24's input, and the BUFx24 40.4 ps
on the slow edge it gets. The top's repair ECO balances the port registers
against the mean only from the early side (delay cells on early leaves), and
it runs before the stages that move clock pins and size cells beside the
clock nets: the early launch of the request links, the margin stage, the
scan_en tree and the limits stage. No stage measured the port registers after
them, and none held a late one. Why these registers moved from the 31.5 ps of
the layout of commit 05ff530 to 54.8 ps (the records of that layout give
their clock arrival 23.9 ps later, the mean 6.5 ps later) was not traced
further; the mend below acts on the layout as it stands, after the last of
those stages.

Trials in the same session, in the timer alone (no new route):

=======================================  ==========  ==========  ==========
Change to both gates                     Latest      Launch      Enable
                                         at SS       hold, SS    setup, SS
=======================================  ==========  ==========  ==========
None                                     +54.8 ps    +33.6 ps    +259.8 ps
ICGx2                                    +43.4 ps
ICGx3                                    +41.7 ps    +22.1 ps    +258.0 ps
ICGx4                                    +41.7 ps
ICGx5                                    +42.9 ps
Gate clocked one buffer higher           +9.4 ps     -7.0 ps     +216.7 ps
=======================================  ==========  ==========  ==========

Clocking the gates one buffer higher overshoots and breaks hold of what the
registers launch; sizing the gate takes 13 ps off and keeps hold.

3 The port registers' clock stage
=================================

flow/top/ports.tcl runs after the limits stage and before the write stage
(make stage 7_6_ports). On the router's extraction of the routed layout,
with both corners loaded, it measures every port register at SS and FF with
the sign-off helper's latencies, as the clocks check does. The clock gate
above each register later than 35 ps is sized to the smallest equivalent
cell that brings its registers within 35 ps, or where none does, to the
smallest within 1 ps of the earliest. Registers earlier than -35 ps take
delay cells ahead of a new buffer on their leaf, as in the repair ECO. The
ends of the paths that the sized gates' registers launch keep at FF the
smaller of 10 ps and their hold before the stage, by HB1xp67 hold cells where
their setup allows. The stage then reroutes the changed nets, extracts again
and stops if a port register is further than 45 ps from the mean.

Three runs of the stage, each from the limits stage's database:

==============================================  =======  =======  ===========
Run                                             Latest   Hold     Cells
                                                at SS    at FF
==============================================  =======  =======  ===========
Each gate sized to its earliest cell            +43.5    +5.3     9 gates
Smallest size within the aim                    +43.5    +5.7     9 gates
Same, with hold kept at min(10 ps, before)      +43.5    +9.1     9 gates,
(kept)                                                            10 hold
                                                                  cells
==============================================  =======  =======  ===========

Figures in ps, from the stage's own timer on the router's extraction (setup
+6.2 ps at SS in all three, as after the limits stage). Before the stage the
same timer read the latest port register at +56.6 ps at SS (+33.7 ps at FF),
1.8 ps later than sign-off. In the first run one scan successor,
u_hash.hash_row_id[39]/SI, launched from u_ingress.skid_beat[386] behind the
sized clockgate$_1109, fell to +4.8 ps at FF on OpenROAD's extraction. In the
kept run two gates (clockgate$_1105, $_1130) became ICGx3 and seven ICGx2, for
124 port registers later than 35 ps at SS, and ten ends took one hold cell
each (45 nets routed again, no router violation). After it: latest +43.5 ps
at SS (u_ingress.skid_beat[319]) and +28.9 ps at FF, earliest -19.7 ps.

OpenROAD's extraction of the final DEF, one corner per session as sign-off
reads it, func mode: port registers from -22.8 to +42.3 ps at SS (mean 702.5
ps) and -21.3 to +28.5 ps at FF; setup +12.3 ps at SS, hold +9.0 ps at FF
(u_hash.hash_row_id[42]/D).

4 Sign-off and own checks
=========================

Whole sign-off runs with ``--record`` of all four designs, from make signoff
in a clean checkout of commit d48cf61 (section 5); the stepping B top's run
by its own make target in that checkout at commit b3e5088. The own checks
ran on the same netlists.

=====================================  =================  =================
Figure                                 Layout of 26162f2  This layout
=====================================  =================  =================
Port registers' skew, SS (sign-off)    54.8 ps, 30 over   42.3 ps, none over
Port registers' skew, FF (sign-off)    33.1 ps            28.5 ps
Top setup, func and capture, SS        +12.3 ps           +12.3 ps
Top hold, FF                           +9.2 ps            +9.0 ps (worse)
Top scan_en bound, shift, SS           -380.8 ps          -380.7 ps
Top IR drop, VDD / VSS ('tool:')       6.89% / 7.27%      6.89% / 7.27%
Top DRC markers M4.W.3 ('tool:')       6,945              6,945
Mutants, top / stepping B top          29 / 28 of 30      29 / 28 of 30
Flat timing setup / hold / shift hold  +8.2 / +5.6 /      +8.2 / +6.8 /
                                       +5.9 ps            +6.2 ps
Flat, stepping B partition             +8.2 / +8.5 /      +8.2 / +5.8 /
                                       +5.3 ps            +5.3 ps (worse)
Scan enable fall, both levels          +671.4 ps          +671.5 ps
Same, stepping B partition             +670.9 ps          +670.0 ps (worse)
Clock tree skew / insertion, SS        646.4 / 797.0 ps   646.4 / 797.0 ps
Own IR check, VDD / VSS                0.99% / 1.39%      0.99% / 1.39%
Idle power                             1.6%               1.6%
Partition, stepping B partition        PASS, PASS         PASS, PASS
=====================================  =================  =================

Both tops' whole runs end in SIGNOFF FAIL on one item alone: the clocks
check's pending rows izoard:clocks and izoard_b:clocks, which still stood in
the checkout, had nothing left to cover ('nothing fails under the pending
row izoard:clocks: remove the row'), while every port_skew item passed in
func, shift and capture at SS, TT and FF. The rows were removed (commit
405e0ac). With the rows removed, a run of the clocks check alone on each top
(signoff run --only clocks, its own --out, 4 jobs, about 2,900 s each side
by side) passes 15 of 15 items and ends in SIGNOFF PARTIAL, as a run of one
check does. Apart from that item, both tops are open on
the listed slack of the scan_en bound and the 'tool:' rows ir and drc (and
frozen in the stepping B top). Top hold at FF reads 0.2 ps worse than on the
layout before (+9.0 against +9.2 ps, u_hash.hash_row_id[42]/D in func). With
the stepping B partition, flat hold at FF reads 5.8 ps against 8.5 ps
(spill_ready to u_counters.response_valid, an input whose budget counts from
the mean clock arrival) and the scan_en fall +670.0 ps against +670.9 ps;
both still pass. No other figure in the table is worse. The scan flush of the top's 100 chains
and its three captures pass with the base partition (102,788 clock pins
checked each) and with the stepping B partition (100 chains of up to 979
flops, 102,852 clock pins; make scan-sim-top with that partition's netlist
and chains). The macro hold test, the stepping B checks,
equivalence and the reset check's seven starts pass.

5 make signoff as one command
=============================

make signoff ran as one command at commit d48cf61 in a fresh clone with an
empty build folder on this machine: its steps in one make, two recipes at a
time, 168 minutes in all. It exited with status 2. Its verdicts, as it listed them:

==========================  ==========================================
Step                        Verdict
==========================  ==========================================
partition-signoff           passed (SIGNOFF PASS, 27 checks)
top-signoff                 failed (SIGNOFF FAIL, clocks on the stale
                            pending row; open ir, drc, slack)
eco-b-signoff               passed (SIGNOFF PASS, 28 checks)
eco-b-checks                passed
eco-b-equivalence           passed
eco-b-scan                  passed
top-b-signoff               failed (started without the stepping B
                            partition's views; stopped)
scan-sim                    passed
reset-check                 passed
reports                     failed (clock tree, listed miss; the own IR
                            check ran before the top's sign-off)
==========================  ==========================================

Two steps showed faults of the build's own order, which one step after
another had hidden:

- top-b-signoff named the stepping B partition's views through a variable
  that a later make include defines, so they were no prerequisite. Started
  beside the base top's run, it found no stepping B Liberty view and its
  timing checks could not run; it was stopped. Fixed in commit b3e5088; the
  stepping B top's whole run was then made by make top-b-signoff in the same
  checkout, beside the base top's run (runs/top-b-signoff.txt).
- The own IR check (reports) reads the top's sign-off power and drop, and
  ran before that run had written them. make signoff now runs reports in a
  second make after the rest (commit cf076e7); the check was run again after
  the sign-off runs and passes (0.99% VDD, 1.39% VSS).

The clock tree check fails as listed in signoff/pending, so reports fails in
any case. With the tops' 'tool:' rows open, make signoff cannot exit 0 on
this layout. make signoff was not run again as one command after the two
fixes, and make release was not run.

6 Still open
============

- The scan_en bound at SS (-380.7 ps), the clock tree through both levels,
  the release mutant bar and the 'tool:' rows ir, drc and frozen, as listed
  in signoff/pending.
- The stage sizes gates by its own timer on the router's extraction, which
  read the port registers 1.2 to 1.8 ps later than sign-off here; its aim
  (35 ps) and stop (45 ps) leave room for that. A late register with no clock
  gate above it through buffers stops the stage rather than being mended.
- The rules that extract the repaired and fixed layouts for the last repair
  are dated, not hashed, and the SPEF they write carries its date, so a new
  checkout of a kept build folder extracts them again and the last repair
  runs again (it gave the same layout in this session).
