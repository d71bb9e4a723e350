.. ===========================================================================
.. top-fifth-route.rst  Top round E: designed clock and scan_en trunks
.. ===========================================================================

=========================================
Run Record: Top Round E, Designed Trunks
=========================================

1 Starting point
================

The whole top sign-off run on the layout of commit a7144f7 left slack,
clocks, electrical, drc and ir open, and the project's own checks read a
clock tree 939.9 ps deep and 781.9 ps wide at SS through both levels, flat
setup of -129.2 ps and shift setup of -5,990 ps. The failing lines were these.

.. code-block:: text

   fail setup/func/SS: -0.045477 ns, g_merge[2].u_merge_queue.input_data[93] to g_merge[7].u_merge_queue.count[2]; 349 of 40654 endpoints miss
   fail setup/shift/SS: -5.5593 ns, scan_en to u_clock_root.u_capture_control.u_scan_enable_sync.stage_first/D
   fail port_skew/func/SS/clk_core: 0.19364 ns (at most 0.05), u_counters.index[1]/CLK at 0.4908, mean 0.6844
   fail slew/func/TT: 137.1 ps (at most 60), 760 of 19361 pins over
   fail slew/func/SS: 414 pins over; worst max_length36807/A 0.5597 ns (at most 0.32)
   fail electrical port_buffers: 239 ports meet logic with no buffer or pad between
   FAIL clock_tree ss skew: 781.9 ps (95.8 to 877.7), limit 100

2 Causes
========

The partitions were clocked about 200 ps after the top's column registers.
Their gates stood at their pins and were delayed by chains of delay cells to
the column registers' median, and then the partitions' own trees added up to
305 ps, while the partition views had been built for an ideal edge at the
pin. The long links lost those 200 ps, which the useful-skew cells on the
far registers partly bought back at the cost of 137 ps clock edges. Of the 414
slew pins, 344 were the partitions' own output drivers (sized for 10 fF, loaded
with 18 to 25 fF) and the BUFx6f pin drivers behind them; most others were
BUFx2 repeaters, and 20 lay on scan_en, which ran through 89 repeaters from its
port. The capture controller's scan_en synchronizer had lost its own branch to
repair.

3 Changes
=========

The partition's tree was rebuilt from strong cells only with sink clusters,
its outputs were given the 25 fF of the top's first link segment and its link
ports the budget of the top's longest link (specification 6.1 and 8.2). At the
top, the eight partition gates moved to the spine centre, each driving a
branch of repeaters to a BUFx24 at its partition's pin, and every branch of
both levels is delayed to the latest by the largest delay cell that fits. The
useful-skew cells are gone. scan_en runs on a trunk from its port along the
spine with taps at the partition pins and the column ends, built before the
timed placement. Every data port has a buffer, and repair uses no BUFx2 or
BUFx3. The columns got extra M5 and M7 straps for the IR drop.

4 Runs
======

The layout runs of this round are listed below, by the flow's timer at SS
(setup) and FF (hold) on the final extraction unless a stage is named.

=====================================================  ============  ========  ========  ===========================
Run                                                    Stage         WNS ps    Hold ps   Router violations
=====================================================  ============  ========  ========  ===========================
a7144f7, round B (before)                              routed        -43.2     +7.2      0
Trial, old partition views, clock tree only            clock tree    n/a       n/a       n/a
Trial, before the partition's hold fix                 global route  n/a       n/a       global route overflowed
Round E, no cut of the spine's M6                      routed        +2.7      +7.0      140,519 after 2 rounds
Round E, wide clock rule dropped                       routed        n/a       n/a       144,933 after 2 rounds
Round E, spine M6 cut 40% (layout signed below)        routed        -35.9     +6.5      0
Round E, spine M6 cut 28%                              routed        -32.9     +0.6      0
=====================================================  ============  ========  ========  ===========================

The trial's global route overflowed twice, first with the tree builder's wide
rule on half the levels of every column tree and then without it, mostly in
the west column; the runs of round E on the rebuilt partition views did not
overflow, and the cause of the difference was not found.

The detailed route failed because the links' global routes filled over 90% of
the spine's M6 tracks along its whole length, and the clock branches and the
scan_en trunk added about 3%. It started at 775,325 violations, 707,428 of
them M6 shorts between link nets, against 283,478 on the a7144f7 layout. Cutting
40% of the spine's M6 from global routing sends part of the links over the
partitions: the first round then starts at 120,286 and the route closes. The
cost is setup on the longest request links, into partitions 3 and 7
(-136 ps at global route, -35.9 ps routed). A 28% cut closes as well, with
-32.9 ps setup and +0.6 ps hold; it was run from a scratch tree and is not the
committed setting.

5 Clock through both levels
===========================

At the clock tree stage every branch ended within 661 to 688 ps at SS (aim
669 ps) by the placement estimate. Routed, the branches differ by more than
that estimate.

==========================  ==========================  ==========================
Registers                   a7144f7, ps at SS           This layout, ps at SS
==========================  ==========================  ==========================
Top                         95.8 to 826.3               96.9 to 762.8
Partitions 0 and 4          754.2 to 862.1              742.1 to 824.3
Partitions 2 and 6          724.0 to 823.9              659.8 to 748.5
Skew / insertion, SS        781.9 / 939.9               727.4 / 884.0
Skew / insertion, FF        474.6 / 580.6               467.9 / 575.6
==========================  ==========================  ==========================

Three causes remain. The far partitions' branches route about 80 ps slower
than the placement estimate that balanced them, and the picture of the clock
routes shows their wires jogging out of the spine near the pins. The column
registers, the latest branch, set the aim at 669 ps, so the partitions were
delayed to it. The capture controller's registers take clk_core from the
port, as the specification puts them, at 97 ps.

6 Flat timing
=============

The own flat timing script on both routed netlists with SPEF gives the
following.

=========================  ==================  ==================
Mode and corner            a7144f7             This layout
=========================  ==================  ==================
func setup, SS             -129.2 ps           -117.2 ps
func hold, SS              -49.2 ps            -31.0 ps
func hold, FF              -27.1 ps            -17.6 ps
shift setup, SS            -5,990 ps           +60.3 ps
shift hold, SS             -56.5 ps            -31.0 ps
=========================  ==================  ==================

7 Scan
======

The own scan simulation of both routed netlists flushes all 100 top chains and
the partition's 10 chains, and the captures after loads of zeros and of ones
follow the capture rule at all 102,788 clock pins. After the random load 281
pins differ: registers behind partition 4's inferred clock gates (first
clockgate$_463 and $_464) saw two rises where the check expects one. The
gates' enables were unknown at the launch rise in the simulation, and the
check counts an unknown enable as closed. The source of the unknown is not yet
traced; an SRAM output, which no scan load sets, is the likely one.

8 IR drop and power
===================

The own IR check, with each partition's current spread over its supply pin
crossings and the power of this layout's sign-off run, reads 1.08% on VDD and
1.48% on VSS against 1.8% (worst at M2 (368.8, 206.6) um and (17.6, 204.1) um).
At the partitions' supply pins the top's drop is 0.99% on VDD and 1.26% on
VSS, so with the partition's own 0.42% the two levels sum to 1.41% and 1.68%
against 2.5% per rail. Idle power is 1.6% of full load (1.833 of 116.952 mW
standard-cell power at TT with SPEF).

9 Sign-off
==========

The whole sign-off run with --record on this layout took 9,530 s and ended in
SIGNOFF FAIL with 24 checks passed, slack, clocks, electrical, ir and drc
open, and record failed on a stale pending row for the missing top figures,
which the run then wrote to runs/signoff.csv. Against the
a7144f7 run the open items changed as listed below.

==================  =====================================  =====================================
Check               a7144f7                                This layout
==================  =====================================  =====================================
slack, func setup   -45.5 ps at SS, 349 ends               -62.0 ps at SS, 69 ends
slack, shift setup  -5.56 ns on scan_en                    passes
slack, shift hold   -24.1 ps on 2 chain heads              -17.5 ps on 2 chain heads
clocks, port skew   193.6 ps at SS                         91.0 ps at SS
clocks, slew        137 ps at TT on 760 pins               passes
electrical          414 slew pins, 2 loads, 239 ports      23 slew pins
ir (tool)           6.88% / 7.25%                          6.89% / 7.26%
drc (tool)          7,651 M4.W.3                           7,439 M4.W.3
==================  =====================================  =====================================

Passing in both: routing, levels, goals (die area), exceptions, constraints, SDC, LVS, equivalence, gate simulation, mutants (29 of 30 in the
'all' draw), grid, power, macros, parasitics, corners, placement, bench and
coverage.

10 Next
=======

Balance the clock branches on routed parasitics, since the far branches come
80 ps later than their placement estimate, and bring the capture controller
into the window. Give the request links into partitions 3 and 7 room in the
spine, for example by moving the clock branches and the scan_en trunk to M4,
so that the M6 cut can be smaller. Repair hold at the two chain heads under
the shift constraints. Trace the unknown enable in the scan capture.
