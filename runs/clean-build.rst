.. ===========================================================================
.. clean-build.rst  Both levels rebuilt from an empty build folder
.. ===========================================================================

===================================================
Run Record: Both Levels from an Empty Build Folder
===================================================

make signoff, run from a clean checkout of commit 8d9a162, stopped at the
top. The top's synthesis read the partition's slow timing view, which no rule
before it had built, and the scan simulation and the reports then found no
top layout. This record gives the fix and the rebuild of both levels of both
revisions from an empty build folder on a new machine, flow of commit
472d3d9.

1 Failing lines before
======================

From make signoff on a clean checkout of commit 8d9a162:

.. code-block:: text

   sha256sum: build/partition/views/izoard_partition_ss.lib: No such file or directory
   make[1]: *** [tools/top.mk:111: build/top/synth.v] Error 1
   make[1]: *** [tools/scan_sim.mk:62: scan-sim-top] Error 1
   FAIL  slvt_share: can't read build/top/final.def: No such file or directory
   make signoff: failed: top-signoff top-b-signoff scan-sim reports

2 Cause and fix
===============

The stamps of the top's stages hashed the partition's LEF and timing views
but did not depend on them. On a build folder that already held the views
this was unseen. A stamp also hashed whatever files existed and went on past
a missing one, so the stage ran and failed later, in synthesis. The scan
simulations and the reports named the final netlists, DEFs and parasitics
they read only in their recipes.

The stamps of the top's stages now depend on the views they hash (the
synthesis stamp only when the partition is not a black box), the top's
sign-off on every partition view, and the scan simulations and the reports
on the files they read. The files that a stage writes beside its database
(final DEF, netlist and SPEF, scan chain list, bump list) have rules naming
that stage. A stamp stops when one of its files is missing. A dry run of
make signoff in an empty copy of the repository lists the partition's views
before the top's synthesis and the top's layout before the scan simulation
and the reports. The hash of an existing stamp is unchanged, so no stage was
redone by the change itself.

3 Rebuild
=========

The steps of make signoff were run from an empty build folder as their own
make targets, partly side by side, in the order that their inputs need:
partition views, top (synthesis to GDS, then sign-off), partition sign-off,
stepping B partition (ECO to views, sign-off, ECO checks, equivalence, scan),
stepping B top sign-off, then scan simulation, reset check and reports in one
make call. Every sign-off run used ``--record`` (partitions 4 jobs, tops 7
jobs). make signoff itself, which runs the same steps one after another, was
not run as one command.

The table below gives the wall time and the outcome of each step.

======================================  ==========  =========================
Step                                    Wall time   Result
======================================  ==========  =========================
Partition, synthesis to views           3.5 min     built
Top, synthesis to GDS                   58 min      built
Stepping B partition, ECO to views      4 min       built
Partition sign-off                      2,888 s     SIGNOFF PASS, 28 checks
Stepping B partition sign-off           2,675 s     SIGNOFF PASS, 29 checks
Stepping B checks and scan              1 min       pass
Base top sign-off                       6,390 s     SIGNOFF OPEN, 25 checks
Stepping B top sign-off                 5,592 s     SIGNOFF OPEN, 25 checks
Scan simulation, reset check, reports   21 min      as in section 4
======================================  ==========  =========================

4 Figures against the record
============================

Every figure that the sign-off runs wrote to runs/signoff.csv equals the
recorded one, at both levels and both revisions, so the layouts of commits
fa22bc7, 32a945a and 26162f2 were rebuilt alike. The own checks give the
figures of the previous record too, as the table below shows. The reset check
now also reads the counters, and its seven runs pass (in_ready 282 cycles
after rst_n rose, 88 counter response beats).

=====================================  =================  =================
Figure                                 Recorded           Rebuilt
=====================================  =================  =================
Partition setup / hold                 +83.2 / +9.8 ps    +83.2 / +9.8 ps
Stepping B partition setup / hold      +27.1 / +8.6 ps    +27.1 / +8.6 ps
Top setup (func, capture) / hold       +12.3 / +9.2 ps    +12.3 / +9.2 ps
Top scan_en bound (shift, SS)          -380.8 ps          -380.8 ps
Port registers' clock skew             54.8 ps            54.8 ps
Top IR drop, VDD / VSS                 6.89% / 7.27%      6.89% / 7.27%
Top DRC markers                        6,945              6,945
Mutants, top                           29 of 30, 20 of    29 of 30, 20 of
                                       20                 20
Flat timing setup / hold / shift hold  +8.2 / +5.6 /      +8.2 / +5.6 /
                                       +5.9 ps            +5.9 ps
Scan enable fall, both levels          +671.4 ps          +671.4 ps
Clock tree skew / insertion, SS        646.4 / 797.0 ps   646.4 / 797.0 ps
Own IR check, VDD / VSS                0.99% / 1.39%      0.99% / 1.39%
Idle power                             1.6%               1.6%
Scan flush and captures                pass               pass
=====================================  =================  =================

5 Not run or still open
=======================

make signoff was not run as one command, and make release was not run. The
own IR check reads the top's sign-off outputs, so it ran again after that
run. The open items are those of runs/top-links-enable.rst, unchanged:
the port registers' clock skew, the scan_en bound at SS, the clock tree
through both levels and the 'tool:' rows.
