.. ===========================================================================
.. eco-b-partition.rst  Stepping B layout ECO on the routed base partition
.. ===========================================================================

=====================================
Run Record: Stepping B Partition ECO
=====================================

The first patch (commit 8123e37) is described in sections 1 and 2; the
patch that replaced it (commit 3bd706e) in
section 3.

1 Method
========

Flat synthesis of the stepping B RTL restructures far more than the change,
and copying every changed register's cone from it came to about 2,400 cells.
The patch is therefore found where the change enters the base logic: the base
and stepping B partitions are synthesized again with the bank and arbiter
modules kept whole, nets are matched by their values on random patterns at
the registers, macro outputs and inputs, and the loads of each changed module
port move to logic built from kept stepping B gates. Inputs that still differ
on fresh patterns get their cones copied. The eight flags join an ungated
clock leaf beside them and an existing scan chain. The patch is placed in the
free rows, routed, and repaired with a 5 ps hold margin (the base stage's
15 ps padded every base end and added 2,108 hold cells).

2 Results of the first patch
============================

The figures below are from the final layout, the flow's timer reading the
final extraction back, and sign-off with --only timing,layout,frozen.

==================================  ===========================  ===========
Item                                Figure                       Limit
==================================  ===========================  ===========
Patch                               345 cells, 8 flops
Added / removed / resized / moved   402 / 335 / 486 / 146
Added and moved                     548                          400 (open)
Setup at SS, flow's timer           -9.9 ps
Setup / hold, sign-off              +2.3 / +1.8 ps               >= 0
Router violations                   0                            0
Longest chain                       976 flops                    990
Equivalence with the patched RTL    equivalent
Scan flush, 10 chains               pass
==================================  ===========================  ===========

Three repair settings were tried on the patch.

==================================  ===============  ===================
Repair                              Added and moved  Setup at SS
==================================  ===============  ===================
Base cells locked                   about 340        about -180 ps
Free, with buffering                about 860        about 0
Free, no buffering (committed)      548              -9.9 ps
==================================  ===============  ===================

The patch puts the new grant logic in series with the old on the address paths
into the SRAMs, which came out 450 to 600 ps late before repair, so the cell
limit and setup pull against each other. A patch built with the paths' slack
in view is the next step. Some flags stand away from their own bank. The
whole stepping B sign-off runs of both levels, the stepping B top views and
the release run were not made.

3 Third repair: the change where it enters the bank
===================================================

The first patch matched the ports of the bank and arbiter modules one round at
a time and copied the cones that still differed from the flat stepping B
netlist. Of its 345 cells most rebuilt base logic: the address multiplexers of
18 macro pins, the insert counters and the flag inputs were copied whole, and
335 base cells fell out. The new grant logic stood in series with the old on
the address paths, which came out 450 to 600 ps late before repair.

The patch now makes the change of the specification's stepping B section
itself. Every base net that carries the base insert room (reservation below 3)
takes the new one (below 2), one AO33 gate per bank on the carry of the
existing adder. The flag is set and a right-set read is requested
(right_first) only with the right choice, which arrives late, so every
correction takes the choice at the last input of one AO21 or OA21 gate, beside
the flag and the head's skip bit, which are ready early. The nets that carry
the distinct grant, the right grant, right_taken and the address selects take
right_first in that gate, and the other loads of the insert request take it
withdrawn, but for the logic of the choice itself. The insert count bit that
the base pops on the count alone takes count plus push under right_first.
Every formula is checked against the kept stepping B synthesis before use.

The final stage repairs setup by sizing first and then, where ends still
miss, with buffers, both aiming 10 ps past zero because the repair's estimates
came out about 5 ps kinder than the extraction of the routes.

==================================  ===========================  ===========
Item                                Figure                       Limit
==================================  ===========================  ===========
Patch                               170 cells, 8 flops
Copied cones                        0 (was 34 and 7)
Added / removed / resized / moved   174 / 29 / 165 / 22
Added and moved                     196                          400
Setup at SS before repair           -224.5 ps (was -592.4 ps)
Setup / hold at SS, flow's timer    +5.7 / +7.5 ps
Setup / hold, sign-off              +23.1 / +2.2 ps              >= 0
Router violations                   0                            0
Longest chain                       979 flops                    990
Equivalence with the patched RTL    equivalent
Scan flush, 10 chains               pass
==================================  ===========================  ===========

Sign-off with --only timing,layout,frozen,goals on this layout passed every
check but goals, which failed only because the pending row
izoard_partition_b:goals no longer covered a failure; the row is removed. The
whole run is in partition-b-signoff.txt. Open: three flags (banks 0 to 2) sit
beside bank 4's queue flops and join chain 2, and hold at FF is thin
(+2.2 ps at sign-off).
