.. ===========================================================================
.. top-fix-round4.rst  Last repair of the routed top, round 4
.. ===========================================================================

===============================================
Run Record: Top Last Repair (Fix Stage), Round 4
===============================================

All trials start from the round 3 repair layout (database 7_1_repair of the
flow of commit c3eac7a, unchanged) and its OpenROAD extraction
(repair/final.spef). Only the last repair stage (flow/top/fix.tcl, database
7_eco) changes; the flow of commit 015575d makes the final layout of this
record. Every trial ran at 4 threads on cores 0 to 3.

1 Failing lines before
======================

Sign-off of the round 3 layout (timing reports of the whole runs of both top
configurations, sign-off command 1.6d; runs/top-eco-round3.rst):

.. code-block:: text

   setup/func/SS     -0.013572 ns, u_ingress.main_beat[377] from in_key[249];
                     76 ends miss, all ingress registers behind in_key and in_row_id

The path: input external delay 0.45 ns after the reference register
u_crossbar.g_queue[2].u_queue.store_data[5][24] (clock at 758.7 ps), four
hold cells behind the port (hold66198, hold35587 to hold35589), the input
buffer, the AO32 and two more hold cells (hold65258, hold65708) into the
register, whose clock comes at 671.1 ps.

2 Causes
========

Reference register chosen without wires
---------------------------------------

The port budgets count from the register nearest the mean clock arrival
(the sign-off command's helper in the constraints), which the timer picks
when it reads the constraints. The last repair read the constraints before
the parasitics, so it picked that register from clock arrivals without
wires. On the round 3 final layout with OpenROAD's extraction, the same
session reads the ingress end at:

=================================================  =============
Order in the session                               main_beat[377]
=================================================  =============
Constraints, then parasitics (round 3 stage)       +4.8 ps
Parasitics, then constraints                       -14.6 ps
Sign-off (one corner a session)                    -13.6 ps
=================================================  =============

Worst setup at SS reads +3.2 ps in the first order and -14.7 ps in the
second. The round 3 stage therefore saw the ingress ends 19 ps better in
setup and worse in hold than sign-off does, and met a fast-corner hold miss
that sign-off does not have with the hold cells above.

Hold padding
------------

With the order corrected, the stage's first trial found no hold violation
before its hold repair (worst +5.0 ps at FF), and the repair still added
1,157 hold cells: at a hold margin of zero or more, the router's hold repair
also pads every end that meets hold narrowly (728 ends), and a margin just
under zero ends that padding (tools/README.rst, section 6).

Coupling buffers
----------------

The slew repair (repair_design) met the three slew misses (worst
rebuffer27080/A at 375.6 ps against 320) with 260 buffers, 259 of them on
nets into or over the partitions that the router buffers against coupling,
which no limit asks for. Their wires cross the spine, whose M6 is full.

3 Fixes and trials
==================

=========================================================  ==========  ========================
Last repair settings                                       Nets again  Detailed route
=========================================================  ==========  ========================
Order corrected, hold margin 3 ps, repair_design           2,703       stopped by hand at the
                                                                       first iteration (1,157
                                                                       padding cells)
Order corrected, hold margin -0.1 ps, repair_design        716         stopped, 20,359 (M6 of
                                                                       the spine)
Order corrected, hold margin -0.1 ps, drivers sized for    22          0 violations
the limits
=========================================================  ==========  ========================

The third setting is kept (commit 015575d): setup repair by sizing alone
(11 cells up), then each driver of a net over its slew or load limit takes
the next larger cell of its function until no pin is over (three buffers:
max_length20882 to BUFx6f, rebuffer1390 to BUFx6f, rebuffer1728 to BUFx10),
then hold repair, which found no violation and added no cell. Only cells of
a new size may move in the legalization.

4 Figures after
===============

Flow's timer on OpenROAD's extraction of the final layout (parasitics read
before the constraints, slow and fast corners in one session):

=====================================  ==========  ==========  ===========
Item                                   func        capture     shift
=====================================  ==========  ==========  ===========
Setup at SS                            +14.7 ps    +14.7 ps    +66.4 ps
Hold at FF                             +4.4 ps     +4.4 ps     -22.2 ps on
                                                               scan_out[64]
u_ingress.main_beat[377] setup         +142.8 ps
Slew and load misses                   none
=====================================  ==========  ==========  ===========

The shift hold on the scan outputs reads -18.3 ps on the round 3 layout in
the same kind of session, where sign-off's shift hold at FF passed (worst
+13.7 ps, a synchronizer stage): the flow's two-corner session reads the
scan outputs' hold about 30 ps lower than sign-off. The scan output paths
are not changed by this stage.

Sign-off's timing on the final layout (whole run of the base top with
``--record``, sign-off command 1.6d; its slack check passes, 54 of 54 items):

.. code-block:: text

   setup/func/SS   +0.0151 ns  g_link[7].u_request_link.type_n[0] to u_partition_7
   setup/func/SS   +0.0155 ns  spill_ready to g_merge[0].u_merge_queue.pending[3]
   hold/func/FF    +0.0042 ns  in_row_id[103] to u_ingress.skid_beat[103]
   hold/shift/FF   +0.0081 ns  u_reset.partition_rst_n[4] to u_partition_4
   setup/shift/SS  +0.0667 ns
   electrical      19 of 19 items passed

The flow's timer read setup +14.7 ps and hold +4.4 ps on the same layout:
within 0.4 ps of sign-off at both corners once the parasitics are read
before the constraints. The ingress ends (-13.6 ps on round 3) now pass
with 142.8 ps of setup on u_ingress.main_beat[377].

5 Sign-off
==========

See runs/top-signoff.txt for the whole run's check lines.

6 Open
======

- The repair ECO before this stage (flow/top/eco.tcl, database 7_1_repair)
  also reads its constraints before the router's parasitics, so its
  reference register was chosen without wires too. It is left unchanged:
  its result is timed again, in the right order, by this stage, and a change
  would rebuild both stages.
- The flow's two-corner session reads the scan outputs' hold in shift mode
  about 30 ps below sign-off (-22.2 ps against sign-off's pass); the reason
  was not traced.
- The clock tree through both levels and flat timing, as in the pending list.
