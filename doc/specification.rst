.. ===========================================================================
.. specification.rst  Izoard-AJF block specification
.. ===========================================================================

=====================================
Izoard-AJF EXCEPT DISTINCT Filter
=====================================

1 Design
========

Izoard-AJF is the EXCEPT DISTINCT filter of the data-warehouse accelerator.
Right-side rows build a set of 64-bit normalized keys. Left-side rows are then
probed against that set, and the row ID of every left key that is absent from
the right set is returned once. The block runs on one functional clock,
clk_core, at 1.0 GHz in ASAP7 (SS, 0.63 V, 100 C).

The block has two levels. The top level ``izoard`` holds ingress, hash,
crossbar, egress merge, key recovery, configuration decoder, counters, the
reset synchronizer and the clock root. It instantiates eight copies of one
hardened partition ``izoard_partition`` (``u_partition_0`` to
``u_partition_7``). Each partition owns one eighth of the hash space and holds
one Bloom filter macro and NB table bank macros.

The levels and their sizes are listed below. The top's planned count was
18,000 cells and is corrected to the 45,000 of the first synthesis, most of
which is the queue storage of section 4. The measured counts are in the README.

============  ==================  =============  ========================================
Level         Module              Planned cells  Macros
============  ==================  =============  ========================================
Partition     izoard_partition    26,000         NB fakeram_256x128, 1 fakeram_256x64
Top           izoard              45,000         8 izoard_partition
============  ==================  =============  ========================================

NB is the number of table banks in a partition. It may be 6 to 10. It is 8 in
this revision, the count whose first synthesis (24,706 cells) came nearest
26,000, which gives 72 SRAM macros in the block.

2 Operation
===========

2.1 Beats and rows
------------------

Every ingress beat carries a type (in_type) and up to four rows, one per lane.
Lane i is valid when in_lane_valid[i] is set. A row is a 64-bit key and a
32-bit row ID. The side of a row is the type of its beat. The beat types are
listed below.

=======  ================  ==================================================
in_type  Name              Action
=======  ================  ==================================================
0        RIGHT             Rows of the right side (build)
1        LEFT              Rows of the left side (probe)
2        CONFIG            One command in lane 0 (in_key[7:0]); lane valid bits are ignored
3        reserved          Dropped and counted
=======  ================  ==================================================

Rows are processed in ingress order: beat by beat, and lane 0 first within a
beat. All rows of one key take the same path, so the outcome of every row is
the outcome of processing the rows one at a time in ingress order. Emission
order across partitions and banks is free.

2.2 Outcome of a row
--------------------

A right row is first added to the Bloom filter. It is then looked up in its
right bucket.

* A key already in the bucket is a duplicate and is dropped.
* Otherwise the key is stored in a free slot.
* With both slots full, the row is sent to the spill lane (type RIGHT_SPILL)
  and the bucket's overflow flag is set.

A left row is first tested against the Bloom filter.

* A sure miss (any of its three bits clear) skips the right-set read. Because
  every right row sets its bits, including spilled ones, the key is absent from
  the right set.
* Otherwise the right bucket is read. A match drops the row. A flagged bucket
  without a match spills the row (type LEFT_SPILL), because its key may be among
  the right spills.
* A row that is neither dropped nor spilled goes to the distinct set. A key
  already in the distinct bucket is a duplicate and is dropped. Otherwise the
  key is stored in a free slot and the row ID is emitted. With both slots full
  the row is spilled (type LEFT_SPILL).

Spilled rows carry their full key, which the top recovers from the hash.
Spills are not an error. The host resolves them against the spilled right keys.

2.3 Commands
------------

A CONFIG beat carries one command code in in_key[7:0] of lane 0. The other
key and row ID bits of the beat are ignored.

=====  ==============  ======================================================
Code   Command         Action
=====  ==============  ======================================================
0x01   CLEAR           Clears every table word and Bloom word, and every counter
0x02   READ_COUNTERS   Returns every counter as response beats on the spill lane
other  unknown         Dropped and counted
=====  ==============  ======================================================

Commands travel in band with the rows to every partition. A partition finishes
every earlier row, including the writes of its inserts, before it acts on a
command. It does the same before the first row of the other side, so build and
probe never overlap inside a partition. This costs one partition drain per
change of side.

CLEAR runs the table-clear sweep in every partition. The sweep writes zero to
every word of every macro in 256 cycles. The top counters are cleared when the
command is decoded. in_ready stays low from the CONFIG beat that carries CLEAR
until every partition has finished its sweep.

READ_COUNTERS makes each partition send its counters after its earlier results,
on its own result link. The top samples its own counters two cycles after the
command leaves the hash register (section 5). All response beats leave on the
spill lane. A second READ_COUNTERS waits in the hash register until the spill
lane's first register has taken the last top response beat of the first one,
which can be several cycles before that beat transfers at the spill port, and
for two cycles more. The response beat format is given in the interface document.

2.4 Clear sweep after reset
---------------------------

After reset every partition runs the clear sweep before it returns its request
credits. in_ready stays low until every partition has returned all its credits,
so no row is accepted while the logic behind the port is not ready.

2.5 Rated fragment size
-----------------------

A bucket holds two keys, so the tables spill long before they are full. The
rated fragment size is the number of keys per set and partition up to which the
spill lane (one beat per cycle) keeps up with four probe rows per cycle.

The worst probe mix is a stream of keys that are all absent from the right set
and all distinct. Such a row skips the right-set read on a Bloom miss, so it
spills when its distinct bucket already holds two keys. With n distinct keys in
the 128 x NB buckets of a partition, the bucket load is Poisson with mean
lambda = n / (128 NB), and the spill probability is
P2 = 1 - exp(-lambda) (1 + lambda). Four rows per cycle give 4 P2 spills per
cycle. Rows that are present on the right side spill only when the key itself
was spilled during build, which is a smaller share at the same load (7.0% at
lambda = 0.78).

The rated size is set where the all-distinct mix spills 0.74 beats per cycle
at final occupancy, which leaves a quarter of the spill lane for variance and
for responses.

=====================================  =========  =================
Figure at NB = 8                       Value      Spills per cycle
=====================================  =========  =================
Rated keys per set and partition       800        0.74
Rated keys per set, block              6,400
Table capacity per set and partition   2,048      2.38 (saturated)
=====================================  =========  =================

Beyond the rated size the block stays correct and slows down to the spill
lane's rate. The rated size scales with NB (100 keys per bank).

3 Hash and table layout
=======================

3.1 Hash
--------

The hash is h = M k over GF(2), with M a fixed invertible 64 x 64 matrix. M is
the product of three xorshift steps applied in this order.

======  ======================
Step    Operation
======  ======================
1       x = x ^ (x << 13)
2       x = x ^ (x >> 7)
3       x = x ^ (x << 17)
======  ======================

Each step is invertible, since I + S with a nilpotent shift S has the inverse
I + S + S^2 + ... The key is recovered on the spill path by the inverse steps in
reverse order.

======  ================================================================
Step    Operation
======  ================================================================
1       x = x ^ (x << 17) ^ (x << 34) ^ (x << 51)
2       x = x ^ (x >> 7) ^ (x >> 14) ^ ... ^ (x >> 63), every multiple of 7
3       x = x ^ (x << 13) ^ (x << 26) ^ (x << 39) ^ (x << 52)
======  ================================================================

3.2 Fields of the hash
----------------------

The fields of h are listed below for NB = 8 and for the other values of NB.

==================  =====================  ====================================
Field               NB = 8                 NB = 6, 7, 9, 10
==================  =====================  ====================================
Partition           h[63:61]               h[63:61]
Bank                h[60:58]               (h[60:53] x NB) >> 8
Bucket              h[57:51]               h[52:46]
Quotient            h[50:0] (51 bits)      {h[60:53], h[45:0]} (54 bits)
Slot                {valid, quotient}, 52  {valid, quotient}, 55
==================  =====================  ====================================

For NB other than 8 the bucket bits do not overlap the bits that choose the
bank, so every bucket within a bank takes an equal share of that bank's keys.
Range reduction gives each bank 256 / NB of the select values, rounded up or
down, so a bank can carry up to 4% more keys than another at NB = 6 or 10. The
quotient keeps all hash bits that the partition, bucket and bank do not give,
so a quotient match is an exact key match.

3.3 Table words
---------------

A bank word is addressed by {table, bucket}, with table 0 the right set and
table 1 the distinct set. The word layout is listed below, with S the slot
width (52 for NB = 8, 55 otherwise).

======================  =============================================
Bits                    Content
======================  =============================================
S-1:0                   Slot 0, {valid, quotient}
2S-1:S                  Slot 1, {valid, quotient}
2S                      Overflow flag (right table only)
127:2S+1                Zero
======================  =============================================

A write rewrites the whole word, since the macro has no bit mask. A key goes
into slot 0 when slot 0 is free, else into slot 1.

3.4 Bloom filter
----------------

The Bloom filter is blocked, with one 64-bit block per word of a 256 x 64 SRAM.
It uses the low 26 bits of the hash, h[25:0], which are the low bits of the
quotient for every NB and independent of the bucket.

==========  ===============
Field       Bits of h
==========  ===============
Word        h[7:0]
Bit 0       h[13:8]
Bit 1       h[19:14]
Bit 2       h[25:20]
==========  ===============

A right row reads its word and writes it back with the three bits set, so a
partition builds at half a row per cycle. A left row reads its word once and is
a sure miss when any of the three bits is clear. At the rated size the false
positive rate is 0.5%, and at the table capacity 3.8%.

4 Pipeline
==========

4.1 Stages
----------

The stages of a left row with a Bloom hit are listed below. Every long link is
registered at both ends. Each compare pipeline ends its cycle in registers of
its own, beside the pipeline, and the bank queues are written from those
registers in the next cycle, so that the wires across the bank band have a
whole cycle.

=======  ====================================================
Stage    Work
=======  ====================================================
T1       Ingress skid register
T2       Hash register
T3       Crossbar queue write
T4       Request link register
P1       Partition input register
P2       Input queue head, Bloom read issue
P3       Bloom test, bank right-read queue write
P4       Bank arbitration, right-set read issue
P5       Right compare and forward, decision registered by the pipeline
P6       Bank distinct-read queue write
P7       Bank arbitration, distinct-set read issue
P8       Distinct compare and forward, decision registered by the pipeline
P9       Insert queue write, result queue write
P10      Result queue head, result link register
T5       Result input register, merge queue write
T6       Lane packing, output register
=======  ====================================================

The key-in to row-out latency is counted from the cycle in which a beat is
transferred at the ingress port to the cycle in which its row ID is valid on an
egress lane, or on the spill lane for a spilled row. The limit is 18 cycles
without bank conflicts or back-pressure. A partition takes one row per cycle,
so a row that waits behind earlier rows of its beat at its partition's input
takes one cycle more for each, as at a bank conflict. The measured figure is in
the README.

4.2 Partition queues
--------------------

Each bank has three request queues. The right-read queue takes every row of the
bank in order, left rows with a Bloom miss too, marked to skip the read. The
distinct-read queue takes left rows that leave the right compare. The insert
queue holds whole new words. Queue depths are listed below.

===============================  ======  ==================================
Queue                            Depth   Writes per cycle
===============================  ======  ==================================
Partition input queue            8       1
Bank right-read queue            2       1
Bank distinct-read queue         2       1
Bank insert queue                4       1
Partition result queue           8       2
===============================  ======  ==================================

A skipped row passes through the right compare stage in its turn, without a
read, so the distinct queue of a bank keeps ingress order and the outcome of
every row is exactly that of section 2.2.

4.3 Arbitration and reservation
-------------------------------

Each bank's arbiter grants one macro access per cycle by fixed priority: an
insert first, then a distinct-set read, then a right-set read. The partition
has one right compare pipeline and one distinct compare pipeline, each fed from
any bank through a registered bank select. One scheduler picks the bank for the
right slot and one for the distinct slot, each round robin over the banks whose
queue head is eligible. Its pointer moves on only when the chosen read is
granted. A skipped row needs the right slot but no macro access.

Read data is valid for one cycle only, so a compare never stalls. A read is
granted only when an entry is reserved in every queue that its outcome can
write, counting the reads already granted and the decisions held in the write
stage whose outcome has not been written.

==============  ===========================================================
Read            Needs room in
==============  ===========================================================
Right, build    Bank insert queue, partition result queue
Right, probe    Bank distinct-read queue, partition result queue
Distinct        Bank insert queue, partition result queue
==============  ===========================================================

A right-set read reserves two entries of the partition result queue and is
granted only while at most 6 are reserved. A distinct-set read reserves one and
is granted while at most 7 are. The Bloom stage passes a row into its bank's
right-read queue only when the queue has room with the row that the stage holds
counted in.

The insert queue counts as full for a read when it holds INSERT_LIMIT entries,
with the reads already granted counted in. INSERT_LIMIT is a parameter of the
partition, 3 in this revision. Under this revision's fixed priority a queued
insert always takes its bank first, so a read is granted only with its bank's
insert queue empty and the limit does not bind. It binds once a read may win
over a queued insert, as in stepping B, which lowers it to 2 (section 10.3).

4.4 Forwarding
--------------

Back-to-back rows to one bucket must see the insert that the row before made.
When a read is issued, its word address is compared with every insert of that
bank that is queued, with the insert held in the write stage, and with the
insert that the compare stage is deciding in the same cycle. The matches are
registered as an entry select. In the compare cycle the registered read data is
selected by bank and replaced by the youngest matching insert, which comes from
the selected queue entry or from the pipeline's own write-stage register, so
only the slot compares and the decision stay in that cycle. Each queue entry
carries a flag that marks the latest insert to its word, so at most one entry
matches. An insert queue entry holds the whole new word, so a later insert to
the same bucket contains the earlier one.

With the fixed priority of this revision a read is granted only when its
bank's insert queue is empty, so forwarding from an older queued entry does not
occur. It serves a revision that lets a read win over a queued insert. In
stepping B it still does not occur (section 10.4).

4.5 Credits
-----------

The links between the top and a partition use credits, so both ends stay
registered.

==============  ==========  ============  ===================================
Link            Credits     Held by       Returned by
==============  ==========  ============  ===================================
Request         8           Top           req_credit, one pulse per entry
Result          12          Partition     res_credit, one pulse per entry
==============  ==========  ============  ===================================

Each holder resets its count to zero. A partition returns its eight request
credits when its clear sweep after reset ends. The top returns the twelve
result credits 16 cycles after its own reset ends, once the stretched partition
reset is over, so that no credit pulse meets a partition in reset. A partition keeps a CLEAR command at the
head of its input queue until its sweep ends, so the credit for CLEAR returns
only then.

4.6 Crossbar and egress
-----------------------

The crossbar has one queue per partition, with a depth of 8 and four write
ports. A beat leaves the hash register when every queue has room for the rows
that the beat sends to it. A CONFIG beat with a command writes one entry to
every queue. Uniformly hashed rows then pass at 3.999 rows per cycle in a
queueing model of the crossbar alone.

The egress has one merge queue of 12 entries per partition, sized to the
result credit loop with room for the wait for a lane. Each cycle the lane packer
takes up to four emitted row IDs from the heads of different merge queues and
puts them on lanes 0 upward. One spill or response beat per cycle leaves on the
spill lane, taken round robin from the merge queue heads and the top's own
responses. A merge queue is read in order, so a partition's response leaves its
merge queue after the partition's earlier results. It therefore transfers after
the partition's earlier spills, while earlier row IDs of the partition can still
wait for an egress lane (out_ready low).

4.7 Column crossings
--------------------

The top logic stands in two columns at the ends of the spine, about 750 um
apart. Ingress, hash, crossbar, request links and the event registers are in
the west. Merge queues, lane packer, spill lane and counters are in the east.
The root gate control and the reset block stand at the spine centre. Every
signal that passes between the columns, or between the top and a partition,
leaves a register and is taken by a register, so each crossing has a cycle of
its own. The crossings are listed below.

====================================  ===========================  ==============================
Crossing                              Launched by                  Taken by
====================================  ===========================  ==============================
Requests                              West link registers          Partition pin registers
Request credits                       Partition                    West credit registers
Results                               Partition                    East result input registers
Result credits                        East merge queue registers   Partition pin registers
stat_idle                             Partition                    Gate control
Clock requests, credits owed          Link and merge queues        Gate control
Clocks running                        Gate control                 East region gate enable
Counter events and commands           West crossbar registers      East counter input registers
Response done                         East counters                West busy register
Resets                                Reset block                  Partitions and both columns
====================================  ===========================  ==============================

5 Counters
==========

Counters are 32 bits wide and wrap. Reset and CLEAR set them to zero.

The partition counters are listed below by index.

=====  ====================  ===============================================
Index  Name                  Counts
=====  ====================  ===============================================
0      right_rows            Right rows received
1      right_inserted        Right keys stored
2      right_duplicates      Right rows dropped as duplicates
3      right_spills          Right rows spilled
4      left_rows             Left rows received
5      bloom_skips           Left rows that skipped the right-set read
6      left_matched          Left rows dropped by a right-set match
7      left_duplicates       Left rows dropped as distinct-set duplicates
8      left_emitted          Left rows emitted
9      left_spills           Left rows spilled
=====  ====================  ===============================================

The top counters are listed below by index.

=====  ====================  ===============================================
Index  Name                  Counts
=====  ====================  ===============================================
0      beats                 Beats accepted at the ingress port
1      right_rows            Valid right lanes accepted
2      left_rows             Valid left lanes accepted
3      commands              Known commands decoded
4      reserved_beats        Beats of type 3 dropped
5      unknown_commands      Unknown command codes dropped
6      rows_emitted          Row IDs transferred on the egress lanes
7      rows_spilled          Spill beats of type 1 and 2 transferred
=====  ====================  ===============================================

The top counters stand in the east column beside the spill lane. Every beat
event and command is registered in the west as its beat leaves the hash
register, in cycle t, and taken by an input register of the counters in cycle
t + 2. READ_COUNTERS samples the counters at the end of cycle t + 2, so the
ingress counters hold every beat before the command and none after it, and the
egress counters hold every transfer up to and including cycle t. READ_COUNTERS
is counted at the edge at which it takes its sample, so its own response leaves
it out, and a CLEAR right behind it clears that count even while the response
still waits on the spill lane. CLEAR is not counted, so a READ_COUNTERS right
after CLEAR reads zero in every top counter. CLEAR sets the counters to
zero at the end of cycle t + 2. The egress counters then count the transfers
from cycle t + 2 on, which can include rows of an earlier fragment.



6 Clocks, resets and modes
==========================

6.1 Clocks
----------

===========  ========  =======================================================
Clock        Period    Use
===========  ========  =======================================================
clk_core     1.0 ns    Every register, in functional and capture modes
scan_clk     10 ns     Every scanned register, in shift mode only
===========  ========  =======================================================

The functional clock path from the clk_core port to the root holds no register.
Its only state is the latch of the capture clock gate, whose enable is held high
by scan_mode = 0 and which follows that enable on every low phase of clk_core,
so no start state can stop the clock. In scan mode the root clock mux takes
scan_clk while scan_en is high. When scan_en falls, the capture clock
controller passes exactly two clk_core pulses, launch and capture, through a
clock gate, and then holds the gate closed until scan_en rises again. The tester
stops scan_clk before it lowers scan_en, so the mux switches with both inputs
quiet. The launch and capture rises come three and four clk_core edges after the
controller's first synchronizer stage sees scan_en low, and the capture rise
ends at the root about 7 ns after scan_en falls at the port, with the port wire
and a late first stage counted. scan_en must therefore stay low for at least
10 cycles of clk_core in each capture, or the mux can switch to the stopped
scan_clk during the capture rise. Every scan flop, clock gate and macro enable
must see the fall of scan_en before the launch rise reaches it. The shift
constraints bound this path to 2.5 ns after the tester's 3 ns, 1 ns of it
inside a partition. Like every port budget, the input delay of scan_en counts
from the mean clock arrival of the registers, so the bound is tighter than the
launch needs by that arrival. The controller runs on clk_core straight from the port. Its flops, its
two-stage synchronizer of scan_en and its own reset synchronizer are kept off
the scan chains, so the scanned reset synchronizer of the functional logic can
not suppress the capture pulses.

A partition sees one clock port, clk_core. Each partition's clock passes a root
clock gate at the top, near the spine centre. The gate is open while the top is
in reset, while the partition reset is stretched, while that partition has
requests queued, request credits outstanding or result credits to return, and
until stat_idle has read high for 8 cycles with nothing outstanding. The
queued requests and the credits owed are registered in their own columns before
they reach the gate control at the spine centre. A row in the hash register
already counts as a request for its partition, and a merge queue pop counts as
a credit owed, so the gate opens one cycle before a request or a credit pulse
reaches the partition pin, and closes one cycle later than the idle count alone
gives.

The top's own registers sit behind three region clock gates on the root clock,
so that the top draws almost no clock power between query fragments. The
ingress gate covers ingress, hash, crossbar and request links, and opens in the
cycle in which in_valid rises, since the ingress register must take the beat at
once. The egress gate covers the merge queues, lane packer and spill lane, and
is open in the cycle after any root clock gate was open, and while the egress
holds a result, owes a result credit or has a top response to send. The
counter gate covers the top counters and is open while an event or response is
pending. All three are open while the top is in reset. Inside the regions,
synthesis infers further clock gates from the registers' load enables. Only the
reset synchronizer and stretch, the root gate control, the capture clock
controller and the counters' event input registers, 84 flops in all, stay on
the free-running clock.

The clock targets hold from the clk_core port to every register of both
levels at SS, with the late OCV derate. Both levels are built to one aim, and
the insertion delay is split as listed below.

================================  ======  ==================================================
Segment                           Budget  Built as
================================  ======  ==================================================
Port to the root buffer           190 ps  A buffer at the port, the wire up the lower row's
                                          middle gap, the capture gate, the root mux and a
                                          root buffer at the spine centre
Root buffer to a partition pin    140 ps  The partition's root gate beside the root mux, a
                                          branch of repeaters along the spine on M6 and M7,
                                          and a driver at the pin
Partition pin to its registers    250 ps  The partition's own tree, for an edge of at most
                                          30 ps at the pin
Total                             580 ps
================================  ======  ==================================================

The eight branches are delay-matched to the latest. The top's registers hang on
the same root through the region gates at the column ends, and each of their
branches is delayed to the partition registers' mean arrival, which is the pin
arrival plus the middle of the partition view's shortest and longest tree
paths. The 100 ps of skew is then shared as the spread of a partition's own
tree (64 ps in its view) and up to 18 ps on either side between branches. The
partition's views are written for a 30 ps edge at clk_core, which the pin
driver must deliver at SS.

6.2 Modes
---------

=========  ==========  ============================================  ============
Mode       Clock       Held by case analysis                         Left free
=========  ==========  ============================================  ============
func       clk_core    scan_mode = 0, scan_en = 0                    rst_n
shift      scan_clk    scan_mode = 1, clock mux select = 1           scan_en, scan_in
capture    clk_core    scan_mode = 1, scan_en = 0                    rst_n
=========  ==========  ============================================  ============

In shift mode every scanned register runs on scan_clk. The capture clock
controller alone stays on clk_core, which is therefore also timed in shift mode
at its functional period.

6.3 Resets
----------

rst_n is asynchronous and active low. Every flop resets synchronously, since
ASAP7 has no scan flop with an asynchronous reset. The top synchronizes rst_n in
two stages and sends each partition a registered reset, which is stretched to
8 cycles after the top's reset ends. Each partition registers it again at its
pin.

rst_n must stay low for at least 4 cycles of a running clk_core, in functional
mode. Within that time the synchronizer asserts, the root gates open, and every
partition sees at least 8 reset edges. Rows in flight when rst_n falls are
lost, and no result of them appears after reset. in_ready, out_valid and
spill_valid are low from the third rising edge of clk_core at which rst_n is
low until the reset and the sweep have ended. Transfers in the cycles before
that may be lost. A beat taken in those cycles is lost like the rows in flight,
and no result of it appears after reset.

6.4 Scan
--------

Scan is full mux-scan with SDFH flops, whose inverted output makes the chains
invert. Synthesis infers clock gates (ICG cells) whose test enable is scan_en.
Chains hold at most 990 flops in this revision. No chain crosses a level
boundary. Each partition has 10 chains and the top 20, so the top has 100
scan_in and 100 scan_out ports. Partition k's chains are top chains 10k to
10k + 9, and the top's own chains are 80 to 99.

In capture mode the capture clock controller passes exactly two rises of
clk_core, launch and capture, to the root of every register's clock tree.
Each clock gate latches its enable (ENA or scan_en) while its clock is low and
passes a rise only when the latched enable is high. A register or clock gate
input therefore sees a rise only when every gate on its path from the root had
its enable high at that rise. The enables of the region gates, the partition
root gates and the inferred gates follow scanned registers, so the launch rise
can change them, and a gate that was open at launch can be closed at capture,
or the reverse. A register behind such a gate sees one rise or none, and the
expected response of a pattern must follow from the same rule. The scan
capture simulation traces every scanned register and clock gate of the routed
netlists to the gate that clocks it, predicts its rises from the enables at
the two rises, and fails on any difference.

The table banks and Bloom filters are not scanned, and some clock gate enables
follow their read data. Their contents must therefore be known before the
first pattern: the tester applies rst_n in functional mode and waits until
in_ready is high, which the clear sweep of section 2.4 sets once every word
is cleared, before it raises scan_mode. While scan_en is high every partition
holds the chip enable and write enable of each macro low, so no shift writes a
macro. A launch or capture edge can write one word of each macro from the
loaded state (an insert queue's head, the sweep or the Bloom write-back), so
the contents carry from one pattern to the next, and patterns model the
macros as memories from the swept words on.

7 Floorplan
===========

7.1 Partition
-------------

A partition's pins are all on its spine edge. The banks stand unrotated in a
middle band, as back-to-back pairs whose pin edges face the gaps between pairs,
with rd_out toward the spine. The near band, between the banks and the spine
edge, holds the input and output registers, the Bloom macro and stage, and the
two compare pipelines. The far band holds the request queues, arbiters and
insert queues. The buses between the bands cross the banks on M5.

The partition's size is derived from the first synthesis and recorded in the
floorplan run record. Utilization is cell and macro area over core area, 52% at
floorplan.

7.2 Top
-------

The top is a 2:1 rectangle. The partitions stand in two rows of four around a
horizontal spine, the upper row R0 with pins on its south edge and the lower
row MX with pins on its north edge. Channels are at most 12 um wide. Ingress
enters on the west, egress leaves on the east, clock and scan enter on the
south.

7.2.1 Outline
~~~~~~~~~~~~~

The outline follows from the partition abstract and the top's cell area. The
least height holds two partitions, the spine and two edge margins. The width
holds four partitions, three gaps and the two logic columns. Each column must
hold its side's cells after scan, repair and the clock tree, taken as 1.5 times
the synthesized area, at 60% density over the column's height. Each cell counts
to the column of its logic cone, and the few gates that load both columns or
neither are shared between the sides in proportion to the rest. The die's
width is the larger of twice the least height and the row span plus both
columns. The height is half that width, rounded up to eight placement rows
(2.16 um), and the width is twice the height. Width left over beyond the
columns' need is split between them, and height left over goes to the strips
between the partitions and the north and south edges.
Partition origins are then snapped to the 0.432 um M5 and site pitch in x and
to the 0.27 um row in y, so the built gaps, spine and strips differ slightly
from the nominal terms.

The terms of the layout of commit a7144f7 are listed below. The cell areas are
those of its synthesized top netlist.

=========================================  ====================================  =============
Term                                       Rule                                  Value
=========================================  ====================================  =============
Partition width, Wp                        Partition abstract                    184.356 um
Partition height, Hp                       Partition abstract                    184.410 um
Spine, s                                   Nominal, at most 12 um                12.000 um
Gap between partitions, g                  Nominal, at most 12 um                4.320 um
Least edge margin, m                       Nominal                               4.320 um
Die edge to core, c                        Nominal, on every side                1.080 um
Least height, H0                           2 Hp + s + 2 m                        389.460 um
Row span, R                                4 Wp + 3 g                            750.384 um
Top cell area, A                           Synthesized netlist                   8,683 um2
Cell area by column of its cone            West, east, both or neither           4,082, 4,557, 43 um2
West share, Sw                             West / (west + east)                  0.4725
East share, Se                             East / (west + east)                  0.5275
Column height, Hc                          H0 - 2 c                              387.300 um
West column need, Nw                       1.5 A Sw / 0.60 / Hc                  26.48 um
East column need, Ne                       1.5 A Se / 0.60 / Hc                  29.56 um
Least width, W0                            max(2 H0, R + Nw + Ne)                806.42 um
Die height, H                              W0 / 2, up to a multiple of 2.16 um   403.920 um
Die width, W                               2 H                                   807.840 um
Die area                                   W x H                                 326,303 um2
West column, Cw                            Nw + (W - R - Nw - Ne) / 2, to 0.432  27.216 um
East column, Ce                            W - R - Cw                            30.240 um
Edge strip                                 (H - 2 Hp - s) / 2                    11.550 um
=========================================  ====================================  =============

After the origins are snapped, the built layout has an east column of
30.348 um, gaps of 4.428, 4.428 and 3.996 um from west to east, a spine of
11.88 um and north and south strips of 11.61 um. Every channel stays within the
12 um limit. With the cell area above, the columns set the die's width and the
2:1 ratio its height, so the least height is not the binding term.

7.3 Layers and power
--------------------

======================  ==================  ==================================
Level                   Signal layers       Power
======================  ==================  ==================================
Partition               M1 to M5            Rails M1 and M2, straps M3 to M5
Top                     M1 to M7            M8 and M9 mesh, M6 and M7 straps
======================  ==================  ==================================

The static IR-drop limit of 2.5% per rail is shared as 0.7% inside a partition
and 1.8% at the top. Macro power for the drop is 4.0 mW per fakeram_256x128
and 2.5 mW per fakeram_256x64.

8 Timing budgets
================

8.1 Compare cycle
-----------------

The critical cycle is the compare stage at SS with 5% OCV. The SRAM view is
typical only. The plan budgets its clock-to-output at 1.45 times the typical
218 ps, the cells' own ratio of SS to TT.

====================================  ======
Part                                  ps
====================================  ======
SRAM clock to output, 1.45 x typical  316
Read bus wire from the bank           80
Bank select and forward overlay       105
Quotient compare, both slots          150
Decision into the write register      125
Setup, uncertainty and OCV            95
Total                                 871
====================================  ======

The decision ends in the write-stage registers beside the compare pipeline, so
no bank queue counter or clock-gate enable waits on the compare.

8.2 Ports
---------

Port budgets count from the mean clock arrival at the registers. The top's
budgets are the specification's (ingress 450 ps, egress 400 ps). A partition's
inputs are registered at the pin and its outputs come from registers. The top
launches each request from a link register and captures each result in an input
register, with the wire between them. The partition's budgets follow from the
longest links, a western partition's results into the east merge queues and
the west request links into the eastern partitions. Each crosses about 600 um
of M6 and M7 with repeaters every 80 um, at about 0.7 ps/um at SS. The part of
the cycle outside the partition is derived below.

=================================================  ======
Part of a link outside the partition               ps
=================================================  ======
Top pin driver and the first segment               40
Crossing of 600 um, repeaters included             420
Receiving register setup, or launching register
clock-to-output on a request link                  30
Clock uncertainty                                  30
Margin                                             30
Total, the partition's input and output delay      550
=================================================  ======

A partition therefore keeps 450 ps from its mean clock arrival to an output
pin, and 450 ps less its own setup from an input pin to the register. Every
output is loaded with 25 fF, the first segment of the top's wire up to its pin
driver, which measured 18 to 25 fF on the routed top of commit a7144f7.

9 Verification
==============

The reference model models buckets, slots, overflow flags, the Bloom filter,
spills and counters exactly, processing each partition's rows in ingress order.
The SRAM models of the kit OR the write data into the word and power up as X, so
the project's own plain-write models are used in every simulation. The
top-level testbench is self-checking and tests each partition where it stands.
Its sustained workload builds and then probes uniformly hashed keys within the
rated fragment size, about half of them present or repeated, and prints the
probe rate and the latency.

The ports of both levels, elaborated from the RTL, must match the port tables
of the interface document in name, direction and width. The reset check runs
the top with its partitions from an unknown start, from starts with every bit
at 1 or drawn at random, and from a start with every block at 1 and the reset
block at 0, so that reset holds every register from the first edge.
After two beats of rows it reads every counter and compares each value with
section 5.

10 Stepping B
=============

Stepping B changes only the bank arbiter and the insert limit of the
partition. Each bank's arbiter gains one flag, so that a right-set read that
was refused in one cycle is granted in the next, and INSERT_LIMIT drops from 3
to 2. The top, the hash, the table layout, the queues, the forwarding paths and
the outcome of every row are those of the base revision. Where this section
does not say otherwise, sections 1 to 9 apply to stepping B unchanged.

10.1 Flag register
------------------

Each bank's arbiter holds one flag, so a partition has NB flags (8 at NB = 8).
The register is listed below, with b the bank number.

=========================================  ====  =====  ================================================
Register                                   Bits  Reset  Value loaded at every rising edge
=========================================  ====  =====  ================================================
g_bank[b].u_bank.u_arbiter.right_lost      1     0      A right-set read was requested and not granted
=========================================  ====  =====  ================================================

The flag is loaded in every cycle, with no enable, so synthesis gives it no
clock gate of its own. It resets synchronously with the rest of its bank and is
a scanned flop like every other partition register. The flags join existing
clock leaves and scan chains at the layout ECO. Base chains hold at most 990
flops (section 6.4), so no chain exceeds 1,000 even if every flag joins the
same chain.

10.2 Arbitration
----------------

Each bank sees three requests per cycle, as in section 4.3:

* the insert request, raised while the bank's insert queue holds an entry;
* the distinct-set read request, raised while the distinct scheduler chooses
  this bank;
* the right-set read request, raised while the right scheduler chooses this
  bank and its head row does not skip the read.

A scheduler chooses only an eligible bank (section 4.3), so a request already
carries its reservation. A skipped row takes the right slot without a request,
so it never loads the flag with 1.

The arbiter grants at most one of the requests in each cycle, seen as
grant_insert, grant_distinct and grant_right of g_bank[b].u_bank. With the flag
clear the base priority holds. With the flag set, a right-set read request is
granted ahead of the other two. The grants are listed below.

====  ============================================  ========
Flag  Requests                                      Grant
====  ============================================  ========
0     Insert, with any others                       Insert
0     Distinct and right, or distinct alone         Distinct
0     Right alone                                   Right
1     Right, with any others                        Right
1     No right request                              As with the flag clear
====  ============================================  ========

At the end of every cycle the flag is loaded with 1 when the right-set read
request was raised and the grant went elsewhere, and with 0 otherwise. A
flagged read is therefore granted in the cycle after its refusal only if it is
requested again in that cycle. Its request is withdrawn when the right
scheduler chooses another bank, for example because the head lost its result
room. The flag is then cleared and gives the read no priority later. The
scheduler's pointer moves on only when the chosen read is granted, so a read
that stays eligible is chosen again.

The cycles of one bank in probe, with a right-set read R at the head of the
right-read queue and two inserts I1 and I2 that reach the insert queue in
consecutive cycles, are listed below.

=====  ============  =======================  =====  ===============
Cycle  Insert queue  Requests                 Grant  Flag afterwards
=====  ============  =======================  =====  ===============
t      I1            Insert, right            I1     1
t+1    I2            Insert, right            R      0
t+2    I2            Insert                   I2     0
=====  ============  =======================  =====  ===============

In the base revision I1 and I2 are granted at t and t+1 and R at t+2. A
flagged right-set read meets a distinct-set read only when an insert set its
flag. It is never granted between two distinct-set reads D1 and D2 of its bank,
since a right-set read is not eligible in the cycle in which D1 is granted
while D2 is queued.

10.3 Insert limit
-----------------

A read whose outcome can write an insert (a right-set read in build, a
distinct-set read in probe) is eligible only when the insert reservation of
its bank is below INSERT_LIMIT. The reservation counts the entries of the
insert queue, the read of the bank in the compare stage that can insert, and
the insert pushed from the write stage in this cycle. Stepping B sets
INSERT_LIMIT to 2, the default of the partition parameter.

In the base revision the limit never binds, because every read is granted with
its bank's insert queue empty. In stepping B a flagged right-set read can be
granted with an insert queued, so the limit binds. A read that can insert is
then not eligible while two inserts of its bank are in flight, for instance
while the insert of one read is pushed to the queue and the next read of the
bank is in the compare stage. The stepping B bench sees the limit hold reads in
build only. In probe a distinct-set read is granted only with its bank's
insert queue empty, so the limit does not bind there.

10.4 Resulting bounds
---------------------

The rule and the limit together give the bounds below in every bank. The
reference model checks them over every reachable state of a bank's arbiter and
insert reservation, with every choice of the schedulers and of the compare
outcomes.

==================================================  =============  =============
Property                                            Base           Stepping B
==================================================  =============  =============
Right-set read refusals in a row, while requested   No bound       1
Cycles an insert waits at the queue head            0              1 at most
Insert queue entries, at most                       1              1
Right-set read granted with an insert queued        Never          Probe only
Distinct-set read granted with an insert queued     Never          Never
==================================================  =============  =============

A right-set read that is granted with an insert queued reads the right table
while the insert writes the distinct table, so it needs no forwarding. In build
the limit keeps the flag from ever meeting a queued insert. A right-set read is
eligible in build only with at most one insert in flight, so when it is refused
by an insert, that insert is the last in flight and the queue is empty in the
next cycle. In build the flag therefore never changes a grant. Forwarding
still takes the youngest insert only from the pipeline's own write-stage
register or from the queue entry pushed in the issue cycle, as in the base
revision. With INSERT_LIMIT left at 3, a flagged read would meet a queued
right-table insert in build, as the stepping B bench shows at that limit. The
reference model's walk lets a bank want a distinct-set read in any cycle,
which the distinct queue's reservation rules out, so the walk also reaches
probe states with two inserts waiting that the design never enters. Its bounds
in the table above are therefore upper bounds.

Row outcomes, counters and responses are the same in both revisions, since the
outcome of a row depends only on the rows before it (section 2.2). Only the
cycle of each macro access changes, and with it the order of emits and spills
within a partition, which is free. The build rate of half a row per cycle in
one bank, with every row inserting, holds in stepping B.
