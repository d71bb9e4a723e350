.. ===========================================================================
.. top-sixth-route.rst  Top round F: repair ECO on the routed top
.. ===========================================================================

==========================================
Run Record: Top Round F, Routed Repair ECO
==========================================

1 Starting point
================

The whole sign-off run on the round E layout (commit 99e5674) left setup on
69 request-link ends, shift hold on two chain heads, 23 slew pins and the
port registers' skew open, with the ir and drc rows on the tool. The build
machine was replaced before this round, so every result was rebuilt from the
repository: the partition from the flow of commit 5b43123, which signed off
again unchanged (runs/partition-signoff.txt), and the top from the flow below.

.. code-block:: text

   fail setup/func/SS: -0.061988 ns, g_link[7].u_request_link.hash_n[8]/QN to u_partition_7/req_hash[8]; 69 of 40654 endpoints miss
   fail hold/shift/SS: -0.017537 ns, scan_in[80] to u_ingress.skid_beat[248]/SI; 2 of 61293 endpoints miss
   fail slew/func/SS: 23 pins over; worst max_length19201/A 0.4232 ns (at most 0.32)
   fail port_skew/func/SS/clk_core: 0.091025 ns (at most 0.05), 616 of 1399 port registers over

2 Changes
=========

The top flow gained a repair stage on the routed database. It reads the
routed stage's own extraction, repairs slew and capacitance with a 15%
margin and setup with a 30 ps margin (sign-off had read the round E layout
26 ps worse than the flow's extraction), mends hold with a 5 ps margin,
legalizes only the new and resized cells, routes the changed nets again and
writes the final DEF, netlist and SPEF. The chain heads that start at a top
register take five delay cells instead of three.

3 Runs
======

The figures below are the flow's own timer, setup at SS and hold at FF, on
the stage's own extraction.

===================================  ==========  ========  ==========  ===================
Stage, commit 84e3f7d                WNS ps      Hold ps   Slew pins   Router violations
===================================  ==========  ========  ==========  ===================
Placement (timed)                    +12.1       +9.9      n/a         n/a
Global route, after repair           +1.7        -2.9      n/a         n/a
Detailed route                       +36.5       +7.0      20          0
Repair ECO, routed again             +27.5       +10.8     2           0
===================================  ==========  ========  ==========  ===================

The ECO inserted 440 buffers and resized 241 cells for slew, resized 48 cells
for setup (16 ends, worst -59.8 ps once the slew buffers were in) and put in
1,612 hold cells, most of them on scan inputs whose hold had fallen under the
5 ps margin on the routed extraction. It routed 4,067 nets again. The
detailed route started from 160,152 violations and reached none in 21
minutes.

The routed setup of the top is 72 ps better than round E's (-35.9 ps) with
only 40 more delay cells in the netlist. The placement differs from round E's
from the scan step on, and the request links into partitions 3 and 7, which
bound round E, no longer limit. The spread between the two rounds is larger
than the change, so the result is taken from this layout as it stands.

4 Own checks
============

============================  ===============================  ===============================
Check                         Round E (commit 99e5674)         Round F (commit 84e3f7d)
============================  ===============================  ===============================
Clock tree, SS                727.4 ps skew, 884.0 insertion   736.1 ps skew, 892.2 insertion
Clock tree, FF                467.9 ps skew, 575.6 insertion   479.9 ps skew, 587.6 insertion
Flat func setup, SS           -117.2 ps                        -80.5 ps
Flat func hold, SS / FF       -31.0 / -17.6 ps                 -27.4 / +5.9 ps
Flat shift setup, SS          +60.3 ps                         +67.4 ps
Flat shift hold, SS / FF      -31.0 / -17.4 ps                 -28.7 / -14.2 ps
Scan flush and captures       random capture, 281 pins differ  pass, none differ
============================  ===============================  ===============================

The worst flat setup path runs from u_partition_3/u_control.request_credit,
clocked at 778 ps, to g_link[3].u_request_link.credit_in in the west column,
clocked at 564 ps (early, derated). The top's own sign-off sees the
partition through its view and does not see this skew.

The scan capture check now starts its patterns after the clear sweep, as the
specification (6.4) and the integration notes ask. On this layout's netlists
the old sequence, which entered scan mode 8 cycles after reset, still gives
281 differing pins and the new one none, so the unknown enables came from SRAM
words that no sweep had written.

5 Clock through both levels
===========================

The clock tree stage balanced every branch to an aim of 652 ps by the
placement estimate. The routed arrivals, taken at the partition pins with the
middle of the view's tree paths added, differ from that estimate by branch.

================  ================  =============  ==============
Branch            Delay cells       Estimate, ps   Routed, ps
================  ================  =============  ==============
Partitions 0, 4   1 each            652, 648       721, 727
Partitions 3, 7   2 each            655, 650       671, 674
Partitions 1, 5   3 each            662, 657       650, 655
Partitions 2, 6   3 each            652, 662       622, 640
================  ================  =============  ==============

The far branches route up to 79 ps later than their estimate and the near
ones, which carry the most delay cells, up to 30 ps earlier, so the delay
cells are priced too high and the long branch wires too low by the estimate.
The flat script puts each partition's registers a further 35 to 70 ps later
than the view's tree paths say (partition 4: 763 to 832 ps by the flat
script, against a pin arrival of 561 ps read in a scratch timing session on
the same files and view paths of 139 to 194 ps), which is not yet explained. The top's own registers sit at 602 to 742 ps apart from the
capture controller's seven at 96 ps.

A balance of every branch and leaf on the routed wires was tried in a scratch
folder on this layout: 1,431 delay cells ahead of 8 partition pin drivers and
1,266 top leaves, to the latest branch at 778 ps. The delay cells were chosen
from their estimated delays in one step, not measured after each, and gave up
to 100 ps more than asked on some leaves. Hold then failed by 160 ps on scan
inputs between leaves, hold repair put in 14,440 cells and legalization
failed on overlaps. The attempt was dropped and its script is not kept. A
balance on routed wires must measure after each cell, as the tree stage does,
and hold the delay cells' FF to SS ratio in view.

6 Sign-off
==========

The whole sign-off run with --record on this layout (sign-off command 1.6d,
8 jobs, 10,266 s) ends in SIGNOFF OPEN: 24 checks pass and the failing items
all stand on the pending list. Against round E the open items changed as
listed below (runs/top-signoff.txt).

==================  =====================================  =====================================
Check               Round E                                Round F
==================  =====================================  =====================================
slack, func setup   -62.0 ps at SS, 69 ends                -19.6 ps at SS, 1 end
slack, shift hold   -17.5 ps at SS on 2 chain heads        -9.6 ps at SS on 1 chain head
electrical          23 slew pins, worst 0.423 ns           2 slew pins, worst 0.329 ns
clocks, port skew   91.0 ps at SS                          92.1 ps at SS
ir (tool)           6.89% / 7.26%                          6.88% / 7.26%
drc (tool)          7,439 M4.W.3                           7,439 M4.W.3
==================  =====================================  =====================================

The ir and drc rows were run again with the installed sign-off command 1.6d
and give the same figures. The own IR check on this run's power reads 1.05%
on VDD and 1.48% on VSS and passes, and idle power is 1.6% of full load
(1.853 of 117.377 mW at TT with SPEF).

The failing setup end, g_link[2] to partition 2's req_hash[44], reads +27.5
ps in the flow's timer after the ECO, 47 ps better than sign-off. The two
slew pins lie on nets that the ECO buffered, which the flow read 5 ps over.

A second repair round on a copy of this layout (margins of 50 ps for setup and
20% for slew, one more delay cell at each of the 20 top chain heads, and the
route stage's capacities with the spine's M6 cut applied again before the
incremental route) routed clean after the router's first start stopped at
68,841 violations without the capacities. The flow's timer gives -10.0 ps
setup on one result link into the east merge queues, +10.8 ps hold and one
slew pin at 0.328 ns. Sign-off's slack and electrical checks on it (a run with
--only, 4 jobs) pass every hold item, shift included, and leave setup at
-25.5 ps on 3 ends (g_link[2] to partition 2's req_hash[44] again) and one
slew pin at 0.332 ns, and its clocks check reads the port registers' skew at
89.3 ps at SS (613 of 1,399 over). This second round is the committed repair
stage; no whole run has been made on it.

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 2636 s
           fail slew/func/SS: 1 pins over; worst rebuffer2680/A 0.3315 ns (at most 0.32)
   OPEN  slack        52 of 54 items passed, 2640 s
           fail setup/func/SS: -0.025503 ns (at least 0), g_link[2].u_request_link.hash_n[44]$_DFFE_PP_/QN to u_partition_2/req_hash[44]; 3 of 40654 endpoints miss, by 0.04127 ns in all
   OPEN  clocks       9 of 15 items passed, 6862 s
           fail port_skew/func/SS/clk_core: 0.089339 ns (at most 0.05), u_counters.index[1]$_DFFE_PP_/CLK at 0.6185, mean 0.7078; 613 of 1399 port registers over

7 Next
======

Balance the partition branches on the routed wires, one measured cell at a
time, toward the top's routed median, and find the 35 to 70 ps between the
partition views' tree paths and the flat arrival. Bring the capture
controller's registers into the window. The insertion target of 600 ps needs
a shorter path from the port to the partition pins than the present 459 to
561 ps (scratch session), for example a trunk on wider wires.
