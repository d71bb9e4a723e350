.. ===========================================================================
.. top-fourth-route.rst  Top skew, pin drivers and GDS merge, to GDS
.. ===========================================================================

=====================================
Run Record: Top Fourth Route
=====================================

1 Result
========

The top's routed setup slack at SS went from -178.7 ps to -43.2 ps, with
hold at +7.2 ps at FF and no router violation, on the layout of commit
a7144f7 (build folder top-c). The LVS short and most of the M4 markers of
the whole sign-off run on the earlier layout came from the GDS merge, not
from the layout, and are gone (section 3). The whole sign-off run on this
layout is in section 5: 24 checks pass, LVS and routing among them.

2 Causes
========

Setup. The results of a partition cross up to 600 um of the die into the
east result input registers, after the partition's clock-to-output of about
440 ps at SS. That delay comes from the partition's small output cells,
which gave 330 ps edges into the 18 fF of wire to the first top repeater.
The request credits of the eastern partitions cross the die the other way
in the same way.

Port skew. The ungated registers of the east column, the counters among
them, hung on their own branch from the root with no delay cell, so they
were clocked 200 ps ahead of the gated registers behind the region and
register gates.

Shift mode. The capture controller's scan_en synchronizer was the last load
of the scan_en tree, behind 40 repeaters, and missed its 4 ns bound by
5.6 ns. The six chains that start at a top register take scan_in straight
from the port, while the register's clock comes late through the column
tree, and the func constraints that the flow repairs under cut these paths,
so their hold was never repaired (-109 ps at SS).

LVS and DRC. The GDS merge read the partition's GDS into one library with
the cells and replaced every cell of the DEF by name, the DEF's via cells
too. The partition's VIA45_1_2_58_58 lands on M4 with 120 x 96 nm over its
SRAM pins, the top's with 104 x 24 nm, so the 31,530 M2 to M5 stacks of the
top's grid took the larger landing. These shorted 344 signal nets to both
supplies and made all M4.AUX.3 and M4.S.1 markers and 82% of the M4.W.3
markers. The router and the layout database never held that metal.

3 Fixes
=======

* Each partition output of a link (res_* and req_credit) gets a BUFx6f at
  its pin, on the spine side, kept by repair (776 drivers).
* The east result input registers of every partition, and the west credit
  registers of the eastern partitions, take the clock one HB4xp67 later
  (52 delay cells). The registers behind them write the merge queue or the
  credit count beside them.
* The ungated column registers are balanced to the column aim like the
  partition gates, and a BUFx4f follows every delay chain of the balance,
  whose last HB4xp67 had given 240 ps edges into a partition gate.
* scan_en has its own branch from the port to the synchronizer, and each
  chain that starts at a top register gets two HB4xp67 at the register's
  scan input (12 cells).
* Repair at placement keeps 20% of the slew and load limits in hand.
* The GDS merge takes only the top cells of each GDS file, and
  flow/reports/gds_vias.py compares every via cell under the top cell with
  the DEF's VIAS section after each merge. It fails on the old top GDS
  (VIA45_1_2_58_58 on M4) and passes on both new ones.

4 Layout
========

The two rounds below ran from the same synthesized netlist (43,469 cells).
Round A had the scan_en branch, the scan input delays, the repair margins,
the column register balance and useful skew on the western partitions'
result input registers only. Round B (commit a7144f7) added the pin drivers,
the skew on every result input and on the eastern credit registers, and the
buffer after each delay chain. Slacks are from the flow's timer at SS
(setup) and FF (hold).

=============================  ==========  ==========  ==========
Stage                          f4dbaa0     Round A     Round B
=============================  ==========  ==========  ==========
Clock tree, setup ps           +3.6        -23.6       -110.6
Global route, setup ps         -107.2      -206.1      -96.2
Detailed route, setup ps       -178.7      -127.4      -43.2
Detailed route, TNS ns         -8.8        -11.7       -5.0
Detailed route, hold ps        +0.7        +3.1        +7.2
Router violations              0           0           0
=============================  ==========  ==========  ==========

In round A the worst ends moved to the request credits of partition 3
(-206 ps at global route) and to the eastern partitions' results. In round
B the result and credit crossings leave the worst list, and what remains
lies inside the east column: the spill lane's selection registers and the
merge queues' counts, up to -43.2 ps.

::

  u_spill_lane.select_hash[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1568.9 1612.1  -43.2 (VIOLATED)
  g_merge[4].u_merge_queue.pending[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1573.0 1614.4  -41.4 (VIOLATED)
  g_merge[7].u_merge_queue.count[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1573.7 1614.8  -41.1 (VIOLATED)

The router's own timing ECO (repair on extraction, routing again and
undoing rounds that lose) was tried on the f4dbaa0 layout. Its twelve
rounds kept setup at -178.7 ps, since the misses lay in the crossings'
wires, and left 279 pins over their slew limit.

5 Sign-off
==========

The whole sign-off run on this layout (7,219 s, excerpts in
top-signoff.txt) passes 24 checks, among them LVS, routing, crossings,
equivalence, gate simulation, mutants, power, grid, macros and SDC. Against
the run on the f4dbaa0 layout, LVS now passes, and DRC keeps only 7,651
M4.W.3 markers inside the partitions, on the partition's M4 landings over
the SRAM stand-ins' own 96 nm pins. Open are:

=============  ==============================================================
Check          Miss
=============  ==============================================================
slack          setup -45.5 ps at SS in the east column (349 ends); shift
               setup -5.56 ns on scan_en; shift hold -24 ps on 2 chain heads
clocks         port skew 193.6 ps at SS (counters at 0.49 ns, mean 0.68 ns);
               clock slew 137 ps at TT on 760 pins behind the skew cells
electrical     414 pins over the slew limit at SS, two loads over 23.04 fF
drc            7,651 M4.W.3 markers
ir             6.88% on VDD and 7.25% on VSS (see the pending list)
record         no row in runs/signoff.csv, since no run has passed
=============  ==============================================================

Two of these are new from this round's own changes. The scan_en branch was
one buffer at the port, which repair took out again, so the synchronizer
sat behind 88 repeaters and still missed by 5.56 ns; the flow now builds
a fixed chain of five buffers from the synchronizer back to the port
(laid out once, not yet signed off). Each useful-skew HB4xp67 drives its
leaf net alone, which gave 137 ps clock edges; a buffer after each one, as
after the balance chains, is the next fix. The counters hang behind their
own clock gate, which the column balance does not reach.

Hold at FF is +1.3 ps by sign-off (+7.2 ps by the flow's timer).

6 Own checks
============

On this layout, flat timing across both levels reads setup -129.2 ps and
hold -49.2 ps at SS, and hold -27.1 ps at FF, in func mode (was -280.7,
-153.1 and -72.8 ps). The clock check through both levels reads 781.9 ps
of skew and 939.9 ps of insertion at SS (was 855.9 and 1,020.1 ps). The
scan flush and capture simulations and the idle power check have not been
run on this layout.
