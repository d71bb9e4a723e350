.. ===========================================================================
.. top-views-margin.rst  Partition views with parasitics, top margin stage
.. ===========================================================================

==============================================================
Run Record: Partition Views With Parasitics and Top Margin Stage
==============================================================

Timing across both levels missed setup by 62.1 ps at SS on the top of
commit 0a421e7, where the top's own sign-off read +14.9 ps. This record
finds the cause in the partition's timing views, mends it there, lays the
top out again on the mended views and adds a stage that closes what the
top's last repair leaves. Every layout run below used 4 threads on four
pinned cores; the checks ran beside two sign-off runs.

1 Failing lines before
======================

Own flat timing script on the top of commit 0a421e7 with the partition of
commit fa22bc7, func and capture at SS (runs/partition-repair.rst,
section 7):

.. code-block:: text

   setup -62.1 ps  u_partition_0 res_valid to g_merge[0] input_valid
         -58.4 ps  u_partition_3 request_credit to g_link[3] credit_in
         41 ends, TNS -1,042.4 ps

2 Cause
=======

The same path in the top's own timing, with the partition's slow view and
the top's SPEF, and flat:

=======================================  ================  ================
Point on the path                        Top, old view     Flat
=======================================  ================  ================
Clock at u_partition_0/clk_core          532.4 ps          530.0 ps
Partition pin to res_valid at its pin    355.0 ps          454 ps
Slack                                    +37.6 ps          -62.1 ps
=======================================  ================  ================

The view's clock-to-output arc was about 100 ps short. The view session
extracted the routed partition, but the router's extraction hands the timer
no wires unless it is asked to (tools/README.rst, section 8), and the view
was then written from a layout without wires: its longest clock tree path
was 208.9 ps at SS and zero pin slew where the partition's own SPEF gives
286.7 ps, and its clock pin 2.3 fF where the wire to the first tree cell
makes it 8.5 fF. In the same session res_valid's output path read 385.8 ps
without wires and 484.4 ps with the partition's SPEF. The top was closed,
its tree balanced and its sign-off run against those views; the round 5
flat-timing ECO of commit 55a6489 made up for the same gap with clock
chains on named cells.

3 Mend
======

- The timing view stage reads the partition's handed-off SPEF, the file that
  timing across both levels reads, in the session of each corner (commit
  32a945a). It stops when a driven net with a load has no parasitics: on the
  old session it stops with 38,588 such nets (seen once, with the
  extraction command in place of the SPEF); on the new one 194 drivers have
  no parasitics, all unused macro and adder outputs. Both partition
  revisions' views were written again; the abstract and the partition
  layouts are unchanged, so the partitions' sign-off runs stand.
- With the new slow view the old top layout reads -64.9 ps on the same path
  and -60.9 ps on the credit path, against -62.1 and -58.4 ps flat.

New views at SS and zero pin slew, the stepping B view alike:

=============================  ===========  ===========
Figure                         Old view     New view
=============================  ===========  ===========
Shortest clock tree path       144.1 ps     204.5 ps
Longest clock tree path        208.9 ps     286.7 ps
Clock pin capacitance          2.27 fF      8.55 fF
Longest path at FF             125.3 ps     185.5 ps
=============================  ===========  ===========

4 Top layout
============

The top was laid out again from synthesis on the new views (commit
2b746e0). Its tree now aims every branch at 668 ps, the far partitions'
pins plus their view's insertion. The last repair left these ends, read by
the router's extraction and by OpenROAD's (extract.tcl), which reads the
clock trunk and the links as sign-off does:

- g_merge[4] and g_merge[0] input banks from partition 4's and 0's results,
  -27.5 ps (router) and in_ready -5.1 ps;
- the request links into partitions 7, 3, 2 and 6, -27.1, -22.3, -18.0 and
  -6.1 ps (OpenROAD's); the router's extraction read the same links +0.1 to
  +10 ps;
- flat timing -26.6 ps at SS and hold -6.1 ps at FF (spill_ready and
  in_valid ports).

A sign-off run of slack alone on that layout (sign-off 1.6d, 4 jobs, 2,345
s) read -26.8 ps at SS in func and capture on partition 7's request link
(72 ends), -1,492.5 ps in shift on the scan_en bound (was -1,215.3 ps) and
+0.3 ps of hold, so OpenROAD's extraction stood within 0.3 ps of sign-off
on that link.

A new stage after the last repair, flow/top/margin.tcl (commits 8b9430e
and 2002841), times the layout on both extractions, takes the worse at each
end and mends what is left by edits that it chooses from that timing, so
that no cell name or delay target of one layout is written into it. The
trials, each the whole stage on the same last repair:

================================================  ==============================  ================  ==========
Stage as tried                                    Flow's figure                   Flat, SS / FF     OpenROAD
================================================  ==============================  ================  ==========
Router's extraction, 20 ps margin, clock chains   setup 0.0 ps                    -1.0 / +0.3 ps    not read
on late register banks, output-port hold cells,
port hold floor
OpenROAD's extraction, 5 ps margin, chains in     +1.2 / +0.7 ps (OpenROAD's)     -15.7 / +0.1 ps   +1.2 ps
front of the late partitions' pin drivers
Worse of both extractions (kept)                  partition 7 held to 18.9 ps     +1.7 / +7.4 ps    -15.1 ps
                                                  of 32.1 by its credit link
Same, and link buffers one size up                route left 15,080 violations    +1.7 / +5.3 ps    -10.8 ps
================================================  ==============================  ================  ==========

A variant that set each partition's chain to leave its inputs and outputs
the same slack asked for 99 ps on partition 6 and was dropped; its run
overlapped the next trial's in the same build folder, so its layout was
discarded and the next trial run again alone.

The last trial sized 183 buffers on the partition links one size up, which
let partition 7 take its whole chain. The larger buffers moved under the
links held to M6 and M7, and the stage's detailed route ended at 15,080
violations without the stage stopping; sign-off's lvs read 165
shorts on that layout before its runs were stopped. The sizing was taken
out, and the stage now stops when a route report holds a violation (commit
05ff530).

The kept stage puts 2, 2, 1 and 1 chain cells in front of the pin drivers of
partitions 2, 3, 6 and 7 (routed +33.7, +39.8, +15.6 and +17.5 ps at SS on
the router's extraction, against 23.0, 27.3, 11.1 and 18.9 ps asked) with
as many hold cells on each of their ten scan inputs, 1 or 2 chain cells in
front of seven g_merge input banks' clock nets (+25.7 to +45.6 ps on the
placement estimate), takes in_ready's path through a smaller hold cell
(HB3xp67 to HB2xp67), and adds 9 hold cells at input port ends; 147 nets are
routed again and the route ends at 0 violations. Clock nets that also clock
port registers keep their clock: g_merge[0]'s and g_merge[4]'s input_valid
registers, g_link[7]'s credit register and six clock gates' enables are left
as they are.

5 Figures of the kept layout
============================

Layout of commit 05ff530 (top) on the partition of commit fa22bc7 with the
views of commit 32a945a:

==============================================  ===============  ===============
Figure                                          Setup at SS      Hold at FF
==============================================  ===============  ===============
Flow's timer, router's extraction               +1.7 ps          +10.8 ps
Timer on OpenROAD's extraction, own session   -15.1 ps         +0.6 ps
Flat timing, func and capture                   +1.7 ps          +7.4 ps
Flat timing, shift                              see below        +5.9 ps
==============================================  ===============  ===============

Flat timing with the stepping B partition: setup +1.7 ps at SS, hold +4.3 ps
at FF in func, shift hold +5.6 ps at FF. The scan_en fall across
both levels reads -456.4 ps at SS against 2.5 ns (was -254.0 ps on the
layout of commit 0a421e7): worse, since the top's tree now aims at 668 ps
and the bound counts from the mean clock arrival; it stays open with the
scan_en buffer tree (not part of this round).

6 Sign-off
==========

Whole runs with ``--record`` of both tops on the kept layout (sign-off 1.6d,
7 jobs each, side by side, 8,523 and 8,592 s; runs/top-signoff.txt,
runs/top-b-signoff.txt):

.. code-block:: text

   setup/func/SS     -0.014768 ns  g_link[7].u_request_link.row_id_n[27] to
                                   u_partition_7/req_row_id[27]; 12 ends miss
   setup/shift/SS    -1.4895 ns    scan_en to clockgate$_622/SE (-0.736 TT, -0.320 FF)
   hold/func/FF      +0.000578 ns
   port_skew         0.031462 ns (at most 0.05)
   drc               6,959 M4.W.3 markers (was 7,071)
   ir                6.8887% / 7.2677%
   SIGNOFF OPEN izoard: 26 passed; open: ir, drc, slack
   SIGNOFF OPEN izoard_b: 26 passed; open: frozen, ir, drc, slack

Figures that got worse against the runs on the top of commit 0a421e7: setup
in func and capture (+14.9 ps there, read against the views without wires;
-14.8 ps now on partition 7's request links), hold at FF (+2.4 to +0.6 ps),
shift setup on the scan_en bound (-1,215.3 to -1,489.5 ps at SS) and port
skew (23.8 to 31.5 ps, within 50). Mutants 29 of 30 and 20 of 20 (stepping
B 28 of 30), synthesized cells 43,393.

The first runs on the layout whose route had been left with violations were
stopped after lvs read 165 shorts; the stepping B one had been ended by the
kernel for want of memory while the own checks and CI ran beside it.

7 Own checks
============

On the kept layout, with the base partition unless stated:

========================================  ==============================================  ========
Check                                     Figure                                          Verdict
========================================  ==============================================  ========
Flat timing, func and capture             setup +1.7 ps at SS, hold +7.4 ps at FF         PASS
Flat timing, shift hold at FF             +5.9 ps                                         PASS
Flat scan_en fall, SS                     -456.4 ps against 2.5 ns                        FAIL
Clock tree, SS                            649.5 ps skew, 798.9 ps insertion               FAIL
Clock tree, FF                            420.9 ps skew, 523.6 ps insertion               FAIL
Scan flush and three captures             100 chains, 102,788 clock pins, 0 differ        PASS
SLVT share, top                           0%                                              PASS
Idle power                                1.6% (1.902 of 116.987 mW)                      PASS
Own IR, VDD / VSS                         0.99% / 1.38% against 1.8%                      PASS
========================================  ==============================================  ========

With the stepping B partition: flat setup +1.7 ps at SS, hold +4.3 ps at FF,
shift hold +5.6 ps, clock tree 651.9 / 801.3 ps at SS; scan flush of 100
chains of up to 979 flops and the three captures (102,852 clock pins) pass.

8 Not done
==========

- The request links into partition 7 read -15.1 ps on OpenROAD's
  extraction after the kept stage (13 ends): the partition's chain is held
  to 18.9 ps by its credit link to g_link[7], which the router's extraction
  reads 16 ps worse than OpenROAD's, and the credit register shares its
  clock net with port registers. Faster link buffers that the router can
  place were not found this round.
- The two extractions disagree by up to 30 ps on the same link (partition
  7's credit read 40.1 ps by OpenROAD's, 23.9 ps by the router's): flat
  timing reads the router's, sign-off its own.
- The partition's own flow reports after extraction (detail and final
  stages of the partition and of the stepping B ECO) come from the same
  extraction without wires; they do not steer the layout, and the
  partitions' sign-off runs extract for themselves. Left unchanged, since
  changing those scripts renews the partition layouts' stamps.
- The partition's shift constraints describe their scan_en share as 1 ns
  "after its pin" while the bound, like the top's, counts from the mean
  clock arrival; left unchanged for the same reason.
