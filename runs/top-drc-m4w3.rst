.. ===========================================================================
.. top-drc-m4w3.rst  M4.W.3 markers over the SRAM rails at the top
.. ===========================================================================

==========================================
M4.W.3 Markers Over the SRAM Supply Rails
==========================================

1 Finding
=========

The top's whole sign-off run on the layout of commit a7144f7 reported 7,651
M4.W.3 markers on 665 of 3,321 windows, all inside the partitions, while the
partition's own run on the same partition layout reports none. Each marker is a
96 nm vertical edge of one of the partition's VIA45_1_2_58_58 landings
(120 x 96 nm) that stand on the supply rails of the SRAM stand-ins. The same
landings stand in both runs. The rails under them do not: the partition's run
draws the black-box macros' LEF pins into its DRC input, the top's run does not
draw them for the same macros one level down inside the partition's GDS. At
the top a landing then stands alone and is flagged; at the partition it merges
into the 16.624 um rail and is not. The merged metal is legal, so no change of
the landings is made, and the miss stands as a 'tool:' row.

2 Shapes at the first marker
============================

The first marker is the edge (38.196, 187.140) to (38.196, 187.236) um inside
u_partition_4. The M4 within 1 um of it in the top's GDS is the following.

=================================  ==========  =====================================
Shape, um                          Size, nm    Source
=================================  ==========  =====================================
(38.196, 187.140)-(38.316, 187.236)  120 x 96  partition via VIA45_1_2_58_58
(38.388, 186.756)-(38.508, 186.852)  120 x 96  partition via VIA45_1_2_58_58
(38.388, 187.524)-(38.508, 187.620)  120 x 96  partition via VIA45_1_2_58_58
(38.196, 187.908)-(38.316, 188.004)  120 x 96  partition via VIA45_1_2_58_58
=================================  ==========  =====================================

In the partition's coordinates (u_partition_4 at (27.216, 11.610), FS) the
first landing lies on the VSS rail of the Bloom filter's fakeram_256x64, LEF
rectangle (0.048, 2.304)-(16.672, 2.400), placed at x 7.176 to 23.800 um and
y 8.784 to 8.880 um. All 7,651 markers, mapped into their partitions, lie
inside a placed macro supply rail. The SRAM stand-ins are empty cells in the
GDS of both levels, since their LEF declares a foreign cell.

3 Both runs
===========

The deck is the same file at both levels, and both runs cut flat single-cell
windows with the same options apart from the top cell. The runs differ in what
they draw for the macros, as their logs state.

=========  ====================================================================
Run        Lines of its log
=========  ====================================================================
Partition  ``PASS drc 3 of 3 items passed``, ``note: black boxes with no
           layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64``
Top        ``OPEN drc 3 of 4 items passed``, ``fail rule/M4.W.3: 7651 of 'M4
           vertical width may not be an even integer multiple of its minimum
           width' at (38.20, 187.19) in izoard``; ``note: fakeram_256x128 is not
           placed at this level, so its views were not compared``
=========  ====================================================================

4 Deck on single shapes
=======================

The deck was run unchanged on shapes cut from the two runs' windows.

==================================================  =================
Input                                               M4.W.3 markers
==================================================  =================
One landing alone                                   2
The landing on its 16.624 um rail                   0
The rail alone                                      0
Top window 307 as the top's run checked it          16
The same window with its 8 placed macro rails       0
==================================================  =================

Adding the rails removes every M4.W.3 marker of the window and adds no marker
of any rule. The window's other 182 markers (M4.S.5 and via enclosures at the
partition edge) are unchanged.

5 Open
======

The top's drc check stays open on the row 'izoard:drc', whose reason starts
with 'tool:'. A landing that is not 96 nm tall would overhang the rail and make
a step, and no landing would cut the macro's supply, so the partition's grid is
left as it is. Drawing the LEF pins into the stand-ins' GDS cells would change
what the partition's own DRC and LVS take as the macro, and was not tried.
