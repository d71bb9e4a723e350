.. ===========================================================================
.. top-first-place.rst  Top placement closure on the real partition views
.. ===========================================================================

=====================================
Run Record: Top First Placement
=====================================

1 Result
========

The top was placed around the routed partition's own views (LEF, SS and FF
Liberty, GDS) for the first time, and taken on through clock tree, global and
detailed route to GDS. Placed setup slack at SS went from -669 ps and
-445 ns TNS to -441 ps and -45.5 ns, with the failing ends now confined to
paths that the RTL makes cross the die twice in one cycle (section 4). The
layout is not closed: the clock tree misses the insertion target and setup
fails at every stage from placement on.

2 Cause
=======

The worst placed paths of the earlier run began at the hash register and at
the crossbar queues' pointers in the west column and ended at the crossbar's
clock gate enables, at ``g_link[k].u_request_link.hash_n`` and at
``u_gate_control.gate_enable``. Their cells were spread over the whole die,
for example ``u_hash.hash_need`` at x = 23 um, the queue-accept gates at
x = 412 to 521 um and the link register of partition 3 at x = 748 um. The
request link registers of the eastern partitions are drawn toward their
partitions' pins, which lie nearer the east column than the west one, since
the spine holds no logic. The queue's read side (read pointer, count, room)
follows its link register, and the accept decision that joins the room of all
eight queues then sits between the columns. Repair rebuilt that logic where it
stood, with buffer chains out and back.

The second cause is the event counters. ``u_counters.response_valid`` is the
crossbar's stall, and so feeds the accept decision in the west, while the
spill lane's arbitration, which takes the port's late ``spill_ready``, both
reads it and clears it in the east. Either column leaves one loop crossing
the die twice in a cycle.

Placement regions were no remedy: the placer treats every region as a fence
(GPL-0303 on the first try), so the gates and buffers that join no group have
only the spine and the edge strips left.

3 Fix
=====

The floorplan now fixes, by name, the registers whose logic spans the die:

* the request link registers and credit counts of all eight partitions at
  the spine's end of the west column, and the result input registers at the
  spine's end of the east column, so that each long link is a register to
  pin wire with a cycle of its own;
* every counter register but the egress event registers in the west, with
  the accept decision;
* the root clock mux, the capture gate and the eight partition clock gates
  in the spine centre, above the middle gap of the lower row.

The partitions' scan ports are placed on the south edge below their own scan
pins, and the nets at the partitions' request and result pins are routed and
priced on M6 and M7. Placing the link registers at the partition pins was not
run: it puts the crossbar queue's read multiplexer and the die-long wire in
one cycle, where the fix above gives the wire a cycle alone.

4 Figures
=========

The runs are listed below. All but the first use the routed partition's
views; the first is the earlier run on stand-in views.

==============================================  ===========  ==========  =======
Run                                             WNS (ps)     TNS (ns)    Ends
==============================================  ===========  ==========  =======
Earlier run, stand-in views, 777.6 x 388.8 um   -669         -445        n/a
Link registers fixed in their columns           -1,502       -765        2,553
Counters split, response in the east            -974         -514        3,473
Counters in the west, egress events east        -557         -47.3       369
Also gate control west, reset at the centre     -623         -149        953
Counters west, scan ports placed                -559         -70.0       529
Flow run: the above, links priced on M6/M7      -441         -45.5       419
==============================================  ===========  ==========  =======

The die is 807.84 x 403.92 um, with a west column of 26.35 um and an east
column of 31.10 um.

5 Remaining failures
====================

At placement the failing ends are grouped as follows.

* ``u_counters.response_valid`` to ``u_counters.index``, the spill lane's
  select registers and the merge queues' pointers (about 420 ends, worst
  -560 ps): the response loop through the east column.
* Partition ``scan_out`` to the ``scan_out`` ports and ``scan_in`` to the
  partitions in functional mode (about 40 ends, worst -340 ps): repair
  buffers cannot stand over the lower row and go round it.
* ``u_gate_control`` from the link credits and queue counts (about 20 ends,
  worst -90 ps).

The later stages are listed below, at SS for setup and over both corners
for hold, as the flow's own timer reads them.

==================  ==========  ==========  ==========  ============================
Stage               WNS (ps)    TNS (ns)    Hold (ps)   Other
==================  ==========  ==========  ==========  ============================
Placement           -441        -45.5       -8.8        419 failing ends
Clock tree          -511        -105        +1.0        11,270 hold buffers
Global route        -646        -362        -1.1        7,108 gcell edges over the
                                                        adjusted capacity
Detailed route      -530        -206        -41         162,952 router violations
==================  ==========  ==========  ==========  ============================

The clock tree has 27 levels. Its latency ran from 792 to 1,003 ps with
211 ps of skew when built, and reached 1,147 ps at a register after routing,
against targets of 600 ps and 100 ps. The tree builder spread the root over
1,918 buffers from the spine centre to both columns without a trunk.

The router's violations are shorts and cut spacing on M6 and V6 (76,362 and
20,256), packed round the request link bank at the spine's end of the west
column (``more nets than tracks`` at x = 20 to 29 um, y = 185 to 209 um). Every
link net there rises to M6 within one 22 by 26 um block, since the nets were
held to M6 and M7 there too. A first global route that repaired design rules
again took 27,716 buffers against coupling on the links over the partitions
and lost 2 ns, so the route stage repairs timing only.

6 Proposals for the RTL
=======================

* Counters: register the READ_COUNTERS and CLEAR decisions at the crossbar
  and send them to the counters' response logic in the east one cycle later,
  and keep a west copy of the busy flag, set when READ_COUNTERS leaves and
  cleared by a registered done pulse from the east. The stall then comes from
  a register beside the accept logic. It costs one or two cycles per
  READ_COUNTERS and none per row.
* Gate control: register ``credits_pending`` of each merge queue in the east
  before it reaches ``u_gate_control``, which delays the close of a root gate
  by one cycle.
* An extra link stage, the one cycle left of the latency budget, is not
  needed for the request and result links once their registers stand in
  their columns.

7 Not checked
=============

Placing the link registers at the partition pins was judged, not run. The
tree was built by the stock builder, without an own trunk to the columns.
The next run should spread each partition's link bank along its column, so
that the links leave it at many heights over the partitions, and hold only
the nets over the partitions to M6 and M7. Sign-off's timing group was run on
the routed DEF (``build/top/signoff-timing``). Its func reports read
-622 ps of setup at SS (``u_counters.response_valid`` to
``u_counters.index[1]``), -138 ps at FF, and -38 ps of hold at FF from
``scan_in`` to the partitions; ``rst_n`` misses its 1 ns bound by 423 ps.
Flat timing across the
hierarchy, scan shift through the chains, the power grid's drop, DRC and LVS
were not run. The top RTL was a copy with the top chains' scan outputs tied
low, pending that change in the repository's RTL.
