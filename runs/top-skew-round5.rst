.. ===========================================================================
.. top-skew-round5.rst  Flat-timing ECO on the routed top, round 5
.. ===========================================================================

===============================================
Run Record: Top Flat-Timing ECO (Skew Stage), Round 5
===============================================

Round 5 keeps the round 4 layout up to its last repair (flow/top/fix.tcl,
unchanged in what it does; it now writes database 7_2_fix, the same layout
as round 4's 7_eco) and adds one stage after it, flow/top/skew.tcl, which
writes 7_eco and the final DEF, netlist and SPEF. Every trial ran at 4
threads on four pinned cores; the flow of commit 55a6489 makes the final
layout.

1 Failing lines before
======================

Own flat timing script on the round 4 layout (commit 015575d), both
netlists with their SPEF, every mode at SS and FF:

.. code-block:: text

   func/capture SS setup  -103.6 ps  u_partition_3 request_credit to g_link[3] credit_in
                          -48.1 ps   u_partition_0 res_hash[27] to g_merge[0] input_data[59]
                          -41.9 ps   u_partition_4 res_hash[21] to g_merge[4] input_data[53]
                          -13.7 ps   in_type[0] to u_ingress.in_ready
                          -10.2 ps   spill_ready to g_merge[0] pending[3]
                          63 ends, -1.29 ns in all
   shift FF hold          -3.8 ps    scan_in[40] to u_partition_4 request_hash[58] (1 end)

The top's own sign-off on the same layout met all of these (setup +15.1 ps,
hold +4.2 ps, shift hold +8.1 ps; runs/top-signoff.txt).

2 Causes
========

- Partition to top links. The top times a partition through its view, whose
  clock-to-output arcs come from the partition's tree at the pin slew the
  top delivers; in the flat netlist the far partitions' registers are
  clocked 35 to 70 ps later than the views give (clock_tree row of the
  pending list). The capture registers in the top were clocked at 564 to
  648 ps, the launching partition registers at 778 to 843 ps. The paths
  that these top registers launch had +109.6 ps (g_merge[0]), +105.2 ps
  (g_merge[4]) and +351.3 ps (credit_in) of setup at SS, all within the top.
- Port paths. Flat timing reads the port budgets from the register nearest
  the mean clock arrival of both levels' 97,081 registers (766.9 ps at SS),
  later than the reference of the top's own timing. Each of the two paths
  passes a four-stage hold cell (HB4xp67: 86.4 and 93.0 ps at SS) on a net
  of two loads; their ends had 55.0 and 35.8 ps of hold at FF in the top's
  timing.
- Scan input. The partition's view reads hold at its scan input about 12 ps
  better than the flat netlist does.

3 Fixes and trials
==================

======================================================  =============================================
Trial                                                   Result
======================================================  =============================================
Clock chains of 60, 55, 116 ps (placement estimate),    flat setup: links met (+4.3 ps on g_merge[0]),
scan_in[40] padded by two HB1xp67                       credit_in -9.2 ps, ports -17.4 and -14.0 ps;
                                                        flat hold -4.7 ps at FF on four scan inputs of
                                                        the g_merge[4] bank fed from the counters
Chains of 75, 68, 145 ps, routed hold round             flat setup: all links met, ports -17.2 and
                                                        -14.1 ps; flat hold +3.3 ps at FF in every mode
Same, with the two port hold cells one stage each       see section 4
======================================================  =============================================

Each register bank is delayed as a whole, one chain for each of its clock
nets (six gated nets of 16 registers and the valid register's leaf for each
g_merge bank, one leaf for credit_in): a BUFx6f driving the bank's clock
pins and BUFx4f cells in front of it until the clock arrives the target
later on the placement estimate. The routed chains gave about 80% of their
estimate in the first trial, so the targets are the miss plus 12 ps,
divided by 0.8. The first trial's hold misses came from the estimate too:
the stage now extracts the routed layout, pads with HB1xp67 every data or
scan input of a delayed register under min(its slack before, 10 ps) at FF,
and routes those nets again (8 inputs, 14 cells). Partition 4's scan_in[0]
pin takes two HB1xp67 (9.2 and 9.3 ps of hold each at FF, measured in a
trial session on the shift constraints, since the scan inputs are false
paths in func).

4 Figures after
===============

The kept stage adds 103 cells and resizes 2: 15 BUFx6f chain drivers and
49 BUFx4f chain cells (four cells for each g_merge clock net, eight for
credit_in), 37 HB1xp67 hold cells (20 on the placement estimate, 17 in the
routed round on 11 inputs) and 2 HB1xp67 at partition 4's scan_in[0] pin;
hold62955 and rebuffer28916 become HB1xp67. 118 nets are routed again in the
first round and 34 in the second, each route ending at 0 violations.

Chains on the placement estimate: +82.1 to +84.7 ps at SS (+36.8 to +37.7 ps
at FF) for the g_merge clock nets, +77.6 ps on each valid register's leaf,
+160.6 ps (+71.2 ps) for credit_in.

Flow's timer on the router's extraction of the final layout: setup +20.3 ps
at SS, hold +10.0 ps at FF, no slew or load miss.

Own flat timing script (make report-flat-timing, both netlists with SPEF):

=====================  ==============  ==============  ==============
Item                   func            capture         shift
=====================  ==============  ==============  ==============
Setup at SS            +4.6 ps         +4.6 ps         +69.5 ps
Hold at SS             +11.4 ps        +11.4 ps        +11.4 ps
Setup at FF            +229.7 ps       +229.7 ps       +418.0 ps
Hold at FF             +3.3 ps         +3.3 ps         +3.3 ps
=====================  ==============  ==============  ==============

Every item passes. The worst setup end is now partition 0's res_valid into
the g_merge[0] input bank's clock gates (+4.6 ps, unchanged by the stage);
the former misses read g_merge[0] input_data[59] +19.7 ps, and credit_in
of g_link[7] +15.6 ps as the worst credit register; the two port paths are
no longer within 20 ps, and the worst port path left is spill_ready into
g_merge[7]'s pending[3] (+9.9 ps). The worst hold end at FF is g_link[4]'s hash_n[5]
into partition 4's request_hash[5] (+3.3 ps, unchanged). The stepping B top
on the same layout passes all twelve items too.

Own clock tree script: 736.5 ps skew and 892.1 ps insertion at SS, 479.9 and
587.3 ps at FF, as on round 4 (the delayed banks stay inside the spread;
the top's registers now reach 781.3 ps); stepping B 737.1 / 892.6 ps and
480.1 / 587.5 ps.

Scan simulation of the routed netlists (make scan-sim-top, seed 1, one CPU
each, about 11 minutes): with the base partition, the flush of 100 chains of
up to 971 flops compares 6,400 bits with no chain failing, and the captures
after zeros, ones and a random load pass, 102,788 clock pins agreeing with
the capture rule; with the stepping B partition, 100 chains of up to 979
flops, the same result.

5 Sign-off
==========

Whole runs with ``--record`` of both top configurations on this layout
(sign-off command 1.6d, 8 and 7 jobs side by side, about 9,900 s each;
runs/top-signoff.txt, runs/top-b-signoff.txt):

.. code-block:: text

   setup/func/SS   +0.014938 ns  g_link[7].u_request_link.type_n[0] to u_partition_7
   hold/func/FF    +0.001094 ns  u_counters.counter[4][31] to g_merge[0] input_data[23] SI
   hold/shift/FF   +0.001094 ns  the same end
   port_skew       0.046087 ns (at most 0.05), 0 of 1399 port registers over
   electrical      19 of 19 items passed
   SIGNOFF FAIL izoard: 26 passed; failed: levels; open: ir, drc
   SIGNOFF FAIL izoard_b: 26 passed; failed: levels; open: frozen, ir, drc

Both fail on levels alone: the check reads each partition's own sign-off
report, and both partitions' folders held the reports of their release runs
(SIGNOFF FAIL on mutants) rather than of recorded passes. The hold end at
+1.1 ps is an input that the stage padded with one cell in its routed round,
where the router's extraction read 1.4 ps before the cell and the floor was
10 ps; sign-off's extraction reads it lower.

The base top's whole run was repeated at commit 4f510f1, after both
partitions' recorded runs had passed again, with 7 jobs beside the stepping B
top's run at 6 (10,240 s). It gives the same slack, port skew and electrical
items, and levels now passes:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 4477 s
   OPEN  drc          3 of 4 items passed, 8913 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN izoard (not signed off): 27 passed; open: ir, drc

Both open checks are 'tool:' rows of the pending list. The stepping B top's
repeat beside it was ended by the machine's memory limit in its drc check,
after 28 checks had the same verdicts as before. Started again at commit
005300d with 9 jobs (8,172 s), it ends in SIGNOFF OPEN as well: 27 checks
pass, levels included, and frozen, ir and drc stay on their 'tool:' rows
(runs/top-b-signoff.txt).

6 Open
======

- The clock tree through both levels, as in the pending list; this stage
  moves no clock but the three banks'.
- The stage's targets and the two resized cells are set from the flat run of
  round 4 and name cells of this layout: a rebuilt layout with other misses
  or other cell names stops the stage ("no register matches", "is not a"),
  and its targets must then be set again from a flat run.
- The flow's timer has no flat view, so the stage judges its setup targets
  by the placement estimate and a margin; only the own flat script, run
  after the stage, shows that they were met.
- The repair ECO (flow/top/eco.tcl) still reads its constraints before the
  router's parasitics (runs/top-fix-round4.rst, Open).
