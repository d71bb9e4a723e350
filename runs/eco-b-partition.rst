.. ===========================================================================
.. eco-b-partition.rst  Stepping B layout ECO on the routed base partition
.. ===========================================================================

=====================================
Run Record: Stepping B Partition ECO
=====================================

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

2 Results
=========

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
