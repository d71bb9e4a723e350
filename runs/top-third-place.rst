.. ===========================================================================
.. top-third-place.rst  Top placement with column fences, to GDS
.. ===========================================================================

=====================================
Run Record: Top Third Placement
=====================================

1 Result
========

With each column's logic fenced by the registers it loads, the top's placed
setup slack at SS went from -1,335 ps to +64 ps, with no failing end. This
meets the trial netlist's bar of 50 ps at placement at the top, as the
partition did (+55.7 ps). The layout was then taken on through clock tree,
global and detailed route to GDS (section 4), where setup misses by
178.7 ps on the result links.

2 Cause
=======

Synthesis flattens the top, so only registers keep their module's name. The
second round's worst paths ran from ``u_hash.hash_valid`` and from a request
link's credit count to the crossbar queues' pointers, and crossed the die
twice: the placer had put queue registers into the spine at x = 190 um and
their gates into the east column at x = 776 um. Two pulls caused it. The
crossbar's event registers, which only the east counters read, had gone east
and drawn the logic that loads them after them. The reset register
``u_reset.top_rst_n``, left free, stood at x = 719 to 787 um, and the gates
that merge the reset into each register's next state followed it.

Anchoring the event registers in the west brought the worst slack to
-1,404 ps, still with each queue spread over the column's full height of
400 um, since the column is only 24.6 um wide.

3 Fix
=====

* The counters stand wholly in the east column, fixed above its link bands,
  with the counter clock gate beside the east region gate. The crossbar's
  event registers and its response busy flag are fixed in the west.
* Each gate is given the fence of the registers it loads through other gates
  (flow/top/columns.tcl). Each column has a front end at the spine's level
  and one fence for each partition's queue and link, stacked above and below
  it in the order of the link bands, sized by cell area. A gate that loads
  several fences of one column goes to its front end, and gates that load
  both columns or neither (reset, gate control, capture controller) to a
  window 80 um wide at the spine's centre. The fences are inclusive regions
  and hold only for global placement; they are removed before repair and
  legalization.
* The data ports stand within 100 um of the spine's level on the west and
  east edges, next to the front ends.

The fences that the run reported are below.

::

  [INFO FLW-0031] fences: west_0      2114 cells,   461.5 um2, x   1.1 to  23.5, y 360.6 to 402.8 um
  [INFO FLW-0031] fences: west_3      2115 cells,   461.7 um2, x   1.1 to  23.5, y 233.3 to 275.6 um
  [INFO FLW-0031] fences: west_front  3540 cells,   683.2 um2, x   1.1 to  23.5, y 170.6 to 233.3 um
  [INFO FLW-0031] fences: east_front  8907 cells,  1188.3 um2, x 776.0 to 806.8, y 153.1 to 250.8 um
  [INFO FLW-0031] fences: centre       258 cells,    24.0 um2, x 355.4 to 435.4, y 196.0 to 208.0 um

4 Route and detailed route
==========================

Two more changes came from global route. The counters, still fixed in rows
above the east link bands, stood 60 to 90 um from their logic in the east
front end, and their paths missed by 803 ps on the global routes; they now
sit in the front end's fence like any other register. The hold delay cells
had been freed for every repair once the tree was built, and repair had
picked them to mend slew on the links; they now serve hold repair alone.
Long wires also get repeaters every 80 um at placement.

The last layout was built from commit f4dbaa0. Global route had no overflow.
Detailed routing took 25 minutes (64 iterations at 4 threads): it left
151,315 violations after its first pass, almost all shorts on M6 within
y = 190 to 212 um, where the links run along the spine between their
repeaters, and ended with none.

5 Figures
=========

The figures below are from the flow's own timer, setup at SS and hold at FF,
on extracted parasitics for the detailed route.

==============================  ==========  ==========  ==========
Stage                           Second run  Events      This run
                                            anchored
==============================  ==========  ==========  ==========
Placement WNS (ps)              -1,335      -1,404      +64, later +86
Placement TNS (ns)              n/a         -1,181      0
Clock tree WNS (ps)             -1,427      n/a         +3.6
Clock tree hold (ps)            +6.5        n/a         +9.6
Global route WNS (ps)           n/a         n/a         -107.2
Global route hold (ps)          n/a         n/a         +1.2
Detailed route WNS (ps)         n/a         n/a         -178.7
Detailed route TNS (ns)         n/a         n/a         -8.8
Detailed route hold (ps)        n/a         n/a         +0.7
Router violations               n/a         n/a         0
==============================  ==========  ==========  ==========

The balance step put the column registers at 590 to 709 ps and the partition
clock pins at 654 to 698 ps with the partitions' own insertion. The failing
ends after detailed routing are the result links from the partitions into
the east merge queues (g_merge[4] input_data at -178.7 ps): the partitions'
outputs drive the first link segment weakly, and the spine's repeaters are
small cells.

6 Timing ECO
============

The ECO stage (flow/top/eco.tcl, make top-eco) repairs the routed top on its
own extraction and routes again only the nets whose pins changed. Its detailed
route did not close in either try, so the GDS and sign-off take the routed
stage.

=============================  ============  ============
Figure                         Hold margin   Hold margin
                               10 ps         0 ps
=============================  ============  ============
Setup WNS (ps)                 -10.0         -4.5
Hold WNS (ps)                  +10.6         +8.2
Setup buffers added            1,199         1,199
Hold cells added               8,055         993
Nets routed again              19,450        5,456
Router violations at the end   54,631        54,504
=============================  ============  ============

The slacks above come from extraction of routes that still hold those
violations. The router stopped each time after two passes, as it judged the
rest out of reach. A further call with another seed gave up at 36,575 violations within
a minute.

7 Not done
==========

Removing the inferred clock gates of the top, which add about 90 ps to the
column trees, was tried and dropped: synthesis then gave 72,704 cells,
against the size bar of 54,000 (43,469 with the gates). Upsizing every link
repeater to BUFx12f after each repair (13,701 cells) left every global route
figure unchanged, so it was dropped too.
