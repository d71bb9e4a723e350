.. ===========================================================================
.. partition-first-route.rst  Partition from global route to routed GDS
.. ===========================================================================

=====================================
Partition First Route to GDS
=====================================

1 Result
========

The partition was taken from the reworked compare RTL through synthesis,
floorplan, placement, clock tree, global and detailed route, an ECO round,
GDS and the hand-off views. Every sign-off check of the layout, timing,
power and decks passed on the final DEF and GDS (``build/partition/signoff``).
The run is not signed off: the mutant score is 80% against 85%, and
``runs/signoff.csv`` has no row for the partition yet. Both stand in
``signoff/pending``.

The figures before and after are listed below. Before is the first global
route of the earlier netlist, with one corner loaded and no hold repair.
Sign-off figures are from its own extraction, one corner at a time.

============================  ====================  ====================
Figure                        First route           This run
============================  ====================  ====================
Cells after synthesis         24,181                24,455
Clock gates                   1,249                 576
Core                          182.14 x 182.25 um    182.20 x 182.25 um
Placed setup WNS (SS)         +47.6 ps              +42.3 ps
Clock buffers                 195                   409, and 9 SRAM leaves
Tree latency, skew (est.)     271-292 ps, 20.6 ps   273-305 ps, 32.4 ps
Hold buffers                  none                  7,531
Global route setup WNS (SS)   -35.9 ps              +30.9 ps
Global route hold WNS (FF)    not loaded            +10.0 ps
Worst bank gap track use      57.2%                 57.9%
Router violations             not routed            0
Sign-off setup WNS (SS)       not routed            +80.3 ps
Sign-off hold WNS (FF)        not routed            +10.2 ps
Sign-off latency, skew        not routed            262 ps, 51.9 ps
Static IR drop                not routed            0.44% (3.06 mV)
Placed cells, utilization     not routed            36,475, 55.4%
============================  ====================  ====================

2 Clock tree
============

The tree builder gave the nine SRAMs a macro tree of their own. Their clock
pins now leave the clock net before the tree is built, and each SRAM then
gets its own leaf buffer at its clock pin, fed from the nearest net that
feeds ungated register leaves. A first attempt hung the SRAMs on the nearest
register leaf instead. Few ungated leaves reach the far band, so four banks
shared one leaf through stubs of up to 85 um, their clocks arrived at
450-490 ps against 270-300 ps at the registers, and hold repair left
-135 ps with 6,000 buffers. A leaf behind a clock gate was also taken once,
which would stop the SRAM clock with the gate, so only leaves whose path to
the clock port holds buffers alone now qualify.

.. code-block:: text

   [INFO FLW-0302] cts: g_bank\[1\].u_sram.u_macro clock from clknet_5_9__f_clk_core by its own leaf buffer

Clock wires are priced on M5 and the skew bound stays at 50 ps. After the
tree the constraints are read again with the tree built, so the port budgets
count from the mean arrival, and setup and hold are repaired with the SS and
FF libraries loaded as two corners.

3 Hold
======

Hold repair takes most of the added cells. The fakeram views ask 50 ps of
hold at every input, and the SRAM clocks arrive up to 60 ps after the mean
register arrival at SS, so each of the about 1,300 SRAM inputs needs several
delay cells. The platform's bar on ``*xp*`` cells also took the HB delay
cells, which were freed for hold repair from the clock tree on. The final
netlist holds 7,531 hold buffers and 8,204 HB cells, 6,655 of them
HB1xp67. Shift paths (QN to SI) make up most of the rest, and they are
also the worst hold ends after the ECO, in the flow's extraction at FF and
in sign-off's:

.. code-block:: text

   g_bank[2].u_bank.u_right_queue.store[1][85]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  159.2  172.3   13.1 (MET)
   Endpoint: u_right_compare.write_hash[57]$_DFFE_PP_        0.0102   slack (MET)

4 Route, ECO, grid and views
============================

Global route repair now runs two rounds, each followed by legalization and
an incremental route of the changed nets. A single round inside one
incremental session had made setup worse (-39.5 ps to -85.8 ps) because the
repaired nets were timed on estimates and rerouted afterwards.

The ECO stage reads the detailed route's extraction. It found hold at
-2.5 ps, repaired it with the unchanged cells locked, routed the 3,790
touched nets again with no violation and refilled the rows.

An M5 supply strap pair over the seam between banks 0 and 1 gave 109
missing M4-M5 vias (PDN-0110). The floorplan now picks the M5 strap offset
that stays farthest from every bank seam (1.02 um). The first routed layout
then failed static IR drop with M3 and M4 straps at 10.8 um:

.. code-block:: text

   fail drop/VDD: 1.0199 % (at most 0.7), 7.14 mV at clkbuf_leaf_30_clk_core (85.536, 20.25)
   fail drop/VSS: 0.90286 % (at most 0.7), 6.32 mV at clkbuf_leaf_30_clk_core (85.536, 20.52)

The drop lay in the near and far bands, between straps on the 18 nm rails.
With both strap pitches at 5.4 um it is 0.44%, and the bank gap track use
stayed at 57.9%. The timing views were written one corner a session from
constraints without set_driving_cell.

5 Sign-off
==========

The whole run gave the lines below (``runs/partition-signoff.txt`` holds
every check).

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL izoard_partition (not signed off): 26 passed; failed: mutants, record

6 Not done or unchecked
=======================

SRAM paths are timed on the typical-only fakeram views, so their slacks, the
power and the IR drop are estimates. The hold cell count is high. Feeding
the SRAM leaf buffers one level higher in the tree would clock the SRAMs
near the mean arrival and should save most of the SRAM hold cells, at the
cost of setup margin on the address and write data paths. That has not
been tried. The mutant survivors (bank reservation counts, the insert-queue
address match for forwarding, stat_idle) need bench runs, and the record
row needs a run with ``--record``. The views were not read back by the top
in this run.
