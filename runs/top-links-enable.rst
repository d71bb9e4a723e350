.. ===========================================================================
.. top-links-enable.rst  Early request links and the scan_en tree at the top
.. ===========================================================================

==============================================================
Run Record: Early Request Links and the scan_en Tree at the Top
==============================================================

The top of commit 05ff530 missed setup in its sign-off by 14.8 ps at SS on
partition 7's request links, and its scan_en figures had got worse than
those stated for the listed shift miss. This record finds the cause of
both on that layout, mends them in the top's stages after its last repair
and gives the figures of the new layout (flow of commit 26162f2). Every
layout run below used 4 threads on four pinned cores; the partition layouts
and views are those of commits fa22bc7 and 32a945a, unchanged.

1 Failing lines before
======================

Whole sign-off runs with ``--record`` of both tops on the layout of commit
05ff530 (runs/top-signoff.txt, runs/top-b-signoff.txt):

.. code-block:: text

   setup/func/SS   -0.014768 ns  g_link[7].u_request_link.row_id_n[27] to
                                 u_partition_7/req_row_id[27]; 12 ends
   setup/shift/SS  -1.4895 ns    scan_en to clockgate$_622/SE

Own flat timing script on the same layout: scan_en fall -456.4 ps at SS
against 2.5 ns (stepping B -458.9 ps).

2 Cause
=======

Request links. Sign-off's path to u_partition_7/req_row_id[27]:

=============================================  ===========
Point on the path                              Time at SS
=============================================  ===========
West column gate (u_west_gate) output          517.3 ps
Register-level clock gate clockgate$_630       712.9 ps
Link register clock pin                        776.9 ps
Partition pin, after 11 repeaters              1,457.4 ps
Partition 7's clock pin, next edge             1,391.6 ps
Slack                                          -14.8 ps
=============================================  ===========

The request-link registers sit behind register-level clock gates (16
registers each), which the column's tree clocks four buffers below the
column gate, and which drive their registers through two buffers more: the
registers launched 68 ps after the reference register of the port budgets
(708.5 ps) and about 110 ps after the 668 ps that the tree aims the
partitions' registers at. Their data then crosses the die, 620 ps of
repeated wire to partition 7. The margin stage made up for it by clocking
partitions 2, 3, 6 and 7 later, which their result and credit links limit.
OpenROAD's extraction of that layout gave the clock gates' enables 500 to
627 ps of setup to spare, and sign-off gave the paths into the link
registers about 640 ps, so the registers can launch earlier.

scan_en. The load repair after placement fans each column's scan enables
out below the column's tap buffer as trees up to 14 buffers deep (west 201
buffers over 8,764 loads, east 277 over 11,694): chains of buffers that each
drive up to 65 scan enables and the next buffer, 1.5 ns from the east tap to
clockgate$_622/SE at SS.

3 Mend
======

- The last repair stage (flow/top/fix.tcl) finds the partition inputs with
  less than 30 ps of setup at SS on OpenROAD's extraction, the registers
  that launch into them and the clock gate of each, and moves the gate's
  clock pin one or two buffers up the column's tree, as far as the paths
  into its registers, its enable and the hold at FF of its registers'
  functional launches allow. The scan successors of the moved registers take
  hold cells for the launch gained at FF. On this layout 23 gates of links
  2, 3, 6 and 7 moved: 8 by one level (39.1 to 44.9 ps earlier at SS, 18.3
  to 21.1 ps at FF) and 15 by two (83.1 to 93.0 ps, 40.1 to 47.0 ps at FF),
  with 135 hold cells on 42 scan inputs.
- The margin stage (flow/top/margin.tcl) now stops when a partition needs a
  later clock that its outputs or hold refuse, or when an end is left below
  zero on the worse extraction. Where a late register's clock net also
  clocks port registers, the register alone takes the chain. The floor of
  hold at FF on the top's data-port ends is 22 ps and is taken on the worse
  of OpenROAD's and the router's extraction; where the placement estimate
  or the router's extraction reads an end better, its floor in their terms
  is raised by the difference. On this layout: no partition chain, a chain
  of one cell on g_merge[4]'s bank clock net (+23.4 ps at SS) and one on
  g_merge[0]'s input_valid register alone (+19.8 ps), 440 hold cells on 411
  port ends and 3 more after the route.
- A new stage after the margin stage (flow/top/enable.tcl, make stage
  7_4_enable) keeps every load-repair buffer below a column's tap with the
  scan enables that it drives, hangs it on a tree of branch buffers of its
  own (groups of ten sorted along the column, two levels) and removes the
  13 buffers that drove only buffers: 52 branch buffers, 269 nets routed
  again, 0 violations. The trunk from the port to the taps is unchanged.
- A last stage (flow/top/limits.tcl, make stage 7_5_limits) sizes the
  driver of every net with a pin within 304 ps of slew on the router's
  extraction (the limit is 320 ps at SS), held pin drivers included, and
  stops if one stays there once routed: added after sign-off's electrical
  check failed on the layout of commit d32eb6f (section 6). On this layout
  it sized two drivers (a partition output's pin driver from BUFx6f to
  BUFx10 and a link buffer from BUFx5 to BUFx6f), 4 nets routed again,
  worst slew 282.0 ps after.

4 Trials
========

Each trial ran the named stages on the same input database.

=================================================  ==============================================  ==========
Trial                                              Result                                          Kept
=================================================  ==============================================  ==========
Early launch, launch hold read at the registers'   no gate moved: the output pins' hold (16 to     no
output pins                                        28 ps) counts scan paths behind them
Early launch, launch hold from the registers'      23 gates moved, as above                        yes
paths to ends other than scan inputs
scan_en tree, fanout 10                            -342.0 ps at SS (router), 0 violations          yes
Same, leaf buffers sized to BUFx12f and trunk      route left 9,193 violations                     no
repair buffers to BUFx16f
Same, trunk repair buffers alone sized             route left 8,297 violations on the spine's M6   no
Fanout 8, branch wires held to M4 and M5           -442.0 ps at SS (router), 0 violations          no
Port hold floor 15 ps on the estimate              flat hold -7.7 ps at FF (spill_ready)           no
Port hold floor 22 ps on the estimate              flat hold -1.3 ps at FF (spill_ready)           no
Port hold floor 22 ps on the worse extraction      flat hold +5.7 ps at FF                         yes
scan_en trunk buffers every 75 um from the port    port to west tap 716 ps at SS against 828 ps    no
(new top layout from synthesis)                    (router), routed, before the later stages
=================================================  ==============================================  ==========

The figures of the first six rows were read on the layout of commit 05ff530
(enable stage) or on its last repair (early launch). The first port floor
trial stopped the margin stage once on g_merge[0]'s input_valid register,
left at -0.3 ps because its clock net also clocks port registers; the stage
then moved that register alone. With the tree's 270 ps below the tap, the
trunk trial would leave the west column's scan enables about 176 ps short of
the bound (an estimate); it needs a new top layout and was stopped at its
last repair, since the bound stays unmet either way.

5 Figures of the kept layout
============================

Layout of commit 26162f2 on the partition of commit fa22bc7 with the views
of commit 32a945a:

=================================================  ===============  ===============
Figure                                             Setup at SS      Hold at FF
=================================================  ===============  ===============
Timer on the router's extraction (margin stage)    +6.1 ps          +9.1 ps
Flat timing, func and capture                      +8.2 ps          +5.6 ps
Flat timing, shift                                 +129.7 ps        +5.9 ps
Flat scan_en fall, against 2.5 ns                  +671.4 ps        n/a
=================================================  ===============  ===============

With the stepping B partition, flat timing reads setup +8.2 ps at SS, hold
+8.5 ps at FF, shift hold +5.3 ps and the scan_en fall +670.9 ps. Every
check of the flat timing script passes at SS and FF with either partition
(14 of 14 each).

Sign-off's timing of the same layout (section 6) gives each partition's
links, the worst end of its functional inputs and of its outputs in func:

==========  ==================  ==================  ==================  ==================
Partition   Inputs, SS setup    Outputs, SS setup   Inputs, FF hold     Outputs, FF hold
==========  ==================  ==================  ==================  ==================
0           +153.8 ps           +21.0 ps            +57.8 ps            +155.8 ps
1           +119.9 ps           +127.5 ps           +54.5 ps            +80.1 ps
2           +36.4 ps            +128.2 ps           +45.7 ps            +59.3 ps
3           +25.3 ps            +76.5 ps            +100.4 ps           +17.3 ps
4           +123.3 ps           +12.3 ps            +53.7 ps            +189.8 ps
5           +114.6 ps           +148.7 ps           +55.9 ps            +86.6 ps
6           +35.1 ps            +219.5 ps           +58.2 ps            +53.6 ps
7           +22.4 ps            +49.4 ps            +92.9 ps            +14.0 ps
==========  ==================  ==================  ==================  ==================

Partition 7's request links read +22.4 ps (-14.8 ps on the layout of commit
05ff530). On the layout of commit d32eb6f, before the limits stage,
OpenROAD's extraction in the flow's timer had read +21.8 ps on the same
links and +12.0 ps at worst, and sign-off +12.7 ps.

6 Sign-off
==========

The first whole runs with ``--record`` of both tops, on the layout of commit
d32eb6f (sign-off 1.6d, 7 jobs each, side by side), were stopped about
4,000 s in, once these had ended in the base top's run:

.. code-block:: text

   FAIL  electrical  16 of 19: slew 0.3218 ns at load_slew65627/A (at most
                     0.32) at SS in func, shift and capture
   OPEN  slack       setup/func/SS +12.7 ps, hold/FF +9.2 ps,
                     setup/shift/SS -382.4 ps (scan_en bound, 20,460 ends)
   OPEN  ir          6.8887% / 7.2679% (tool)

The electrical check had passed on the layout of commit 05ff530. The limits
stage was added (commit 50bb683) and both runs started again on the layout
of commit 26162f2. The stepping B top's run of that pair was ended by the
kernel for want of memory about 1,400 s in, while the base run and the own
checks ran beside it, and was started again alone beside the base run.

Whole run with ``--record`` of the base top on the layout of commit 26162f2
(sign-off 1.6d, 7 jobs, 9,839 s; runs/top-signoff.txt):

.. code-block:: text

   setup/func/SS     +0.012274 ns  (capture the same)
   hold/func/FF      +0.009231 ns
   setup/shift/SS    -0.380806 ns  scan_en to u_crossbar.g_queue[1].u_queue.
                                   store_data[6][81]/SE; +0.0257 TT, +0.2612 FF
   electrical        19 of 19 pass, worst slew 285.1 ps at SS
   port_skew         0.054814 ns (at most 0.05): u_ingress.skid_beat[319] at
                     757.4 ps against the mean 702.6 ps, 30 of 1,399 over
   drc               6,945 M4.W.3 markers (tool)
   ir                6.8887% / 7.2679% (tool)
   SIGNOFF FAIL izoard: 25 passed; failed: clocks; open: ir, drc, slack

Against the run on the layout of commit 05ff530: setup in func and capture
from -14.8 to +12.3 ps, hold at FF from +0.6 to +9.2 ps, the scan_en bound
from -1,489.5 to -380.8 ps at SS, mutants 29 of 30 and 20 of 20 as before.
Worse: the port registers' clock skew, from 31.5 ps (pass) to 54.8 ps
(fail). On the router's extraction, against the layout of commit 05ff530,
the reported clock path of u_ingress.skid_beat[319] (east column) reads 3.8
ps later at its leaf (718.7 against 714.9 ps), the timer's latest clock
arrival at its pin 23.9 ps later, and the mean of the top's 20,539 register
clock pins 6.5 ps later. The early launch clocks 364 link registers 39 to 93
ps earlier, and no partition is clocked later any more; the repair ECO,
which balances the port registers against the mean, runs before both. The
cause of the 23.9 ps was not found, and the skew is not mended in this
round: a new layout needs a new pair of whole runs.

The stepping B top's second whole run with ``--record`` on the same layout
(7 jobs, 9,323 s; runs/top-b-signoff.txt) reads the same timing: setup
+12.3 ps at SS in func and capture, hold +9.2 ps at FF, shift -380.8 ps at
SS; port skew 54.8 ps; mutants 28 of 30 and 20 of 20; drc 6,945 M4.W.3
markers. ``SIGNOFF FAIL izoard_b (not signed off): 25 passed; failed: clocks; open: frozen, ir, drc, slack; not applicable: antenna, rebuilt, faults, record``

7 Own checks
============

On the layout of commit 26162f2, with the base partition unless stated:

========================================  ==============================================  ========
Check                                     Figure                                          Verdict
========================================  ==============================================  ========
Flat timing, func and capture             setup +8.2 ps at SS, hold +5.6 ps at FF         PASS
Flat timing, shift                        setup +129.7 ps at SS, hold +5.9 ps at FF       PASS
Flat scan_en fall, SS and FF              +671.4 ps and +1,317.2 ps against 2.5 ns        PASS
Clock tree, SS                            646.4 ps skew, 797.0 ps insertion               FAIL
Clock tree, FF                            415.9 ps skew, 518.8 ps insertion               FAIL
Scan flush and three captures             100 chains, 102,788 clock pins, 0 differ        PASS
SLVT share, top                           0%                                              PASS
Idle power                                1.6% (1.903 of 117.063 mW)                      PASS
Own IR, VDD / VSS                         0.99% / 1.39% against 1.8%                      PASS
========================================  ==============================================  ========

With the stepping B partition: flat timing 14 of 14 checks pass (setup +8.2
ps at SS, hold +8.5 ps at FF, shift hold +5.3 ps, scan_en fall +670.9 ps);
clock tree 646.4 / 797.0 ps at SS and 417.8 / 520.7 ps at FF; scan flush of
100 chains of up to 979 flops and the three captures (102,852 clock pins)
pass. The clock tree is better than on the layout of commit 05ff530 (649.5 /
798.9 ps at SS) and still misses.

8 Not done
==========

- The scan_en bound to the top's own SE pins stays unmet: the trunk from
  the port to the column taps takes about 830 ps at SS to the west tap, with
  the load repair's BUFx4 buffers between the trunk's cells, and the tree
  below a tap about 270 ps. Sizing the trunk's buffers on the routed top
  broke the spine's route; a trunk with closer buffers needs a new layout.
- The scan successors of the early-launched registers take hold cells
  counted from the launch gained at FF; this functional session does not
  time shift, and sign-off's shift hold is the check of them.
