.. ===========================================================================
.. interface.rst  Ports, registers and ordering rules
.. ===========================================================================

==========================
Izoard-AJF Interface
==========================

1 Top level ports
=================

Every handshake is valid/ready. A transfer takes place on a rising edge of
clk_core at which both valid and ready are high. A source holds valid and its
data until the transfer. Port names begin with the interface prefix.

1.1 Clock, reset and test
-------------------------

The clock, reset and test ports enter on the south edge.

===============  =====  ======  ==================================================
Port             Dir    Width   Description
===============  =====  ======  ==================================================
clk_core         in     1       Functional clock, 1.0 GHz
scan_clk         in     1       Shift clock, 100 MHz, stopped outside shift
rst_n            in     1       Asynchronous reset, active low, at least 4 cycles
scan_mode        in     1       Test mode, 0 in functional use
scan_en          in     1       Scan shift enable
scan_in          in     100     Scan chain inputs
scan_out         out    100     Scan chain outputs
===============  =====  ======  ==================================================

1.2 Ingress
-----------

The ingress ports enter on the west edge. Lane i of a beat uses
in_key[64i+63:64i] and in_row_id[32i+31:32i].

================  =====  ======  ==================================================
Port              Dir    Width   Description
================  =====  ======  ==================================================
in_valid          in     1       Beat valid
in_ready          out    1       Beat accepted; low in reset, in any sweep and on back-pressure
in_type           in     2       0 RIGHT, 1 LEFT, 2 CONFIG, 3 reserved
in_lane_valid     in     4       Lane valid, for RIGHT and LEFT beats
in_key            in     256     Four 64-bit keys; CONFIG: command code in in_key[7:0]
in_row_id         in     128     Four 32-bit row IDs
================  =====  ======  ==================================================

1.3 Row-ID egress
-----------------

The egress ports leave on the east edge. Lane i uses out_row_id[32i+31:32i].
Valid lanes are packed from lane 0 upward, so out_valid is one of 0000, 0001,
0011, 0111 and 1111. All valid lanes transfer together on out_ready.

================  =====  ======  ==================================================
Port              Dir    Width   Description
================  =====  ======  ==================================================
out_valid         out    4       Lane valid
out_ready         in     1       All valid lanes accepted
out_row_id        out    128     Four emitted row IDs
================  =====  ======  ==================================================

1.4 Spill and response
----------------------

The spill lane leaves on the east edge and carries one beat per transfer.

================  =====  ======  ==================================================
Port              Dir    Width   Description
================  =====  ======  ==================================================
spill_valid       out    1       Beat valid
spill_ready       in     1       Beat accepted
spill_type        out    2       1 RIGHT_SPILL, 2 LEFT_SPILL, 3 RESPONSE; 0 is not sent
spill_key         out    64      Spills: the row's key; responses: counter value in [31:0], zero above
spill_row_id      out    32      Spills: the row's ID; responses: see below
================  =====  ======  ==================================================

A response beat carries one counter. Its spill_row_id is laid out as below.

==========  ===================================================================
Bits        Content
==========  ===================================================================
31:28       Source: 0 to 7 for partitions u_partition_0 to u_partition_7, 8 for the top
27:24       Counter index (specification, section 5)
23:1        Zero
0           Last beat of this source
==========  ===================================================================

One READ_COUNTERS gives 10 beats from each partition and 8 from the top, 88 in
all. Beats of one source come in index order. Sources interleave freely.

2 Partition ports
=================

Every partition port stands on the spine edge. Every input except the clock,
scan_en and scan_in is registered at the pin, and every output except scan_out
comes from a register.

===============  =====  ======  ===================================================
Port             Dir    Width   Description
===============  =====  ======  ===================================================
clk_core         in     1       Clock from the partition's root clock gate
rst_n            in     1       Synchronous reset, active low, from a top register
scan_en          in     1       Scan shift enable
scan_in          in     10      Scan chain inputs
scan_out         out    10      Scan chain outputs
req_valid        in     1       Request valid, one cycle per request
req_credit       out    1       One request credit returned
req_type         in     2       0 right row, 1 left row, 2 command, 3 never sent
req_hash         in     61      h[60:0] of the row's key; command: zero
req_row_id       in     32      Row ID; command: code in [7:0], other bits ignored
res_valid        out    1       Result valid, one cycle per result
res_credit       in     1       One result credit returned
res_type         out    2       0 emitted row, 1 right spill, 2 left spill, 3 response
res_hash         out    61      Rows: h[60:0]; responses: counter value in [31:0]
res_row_id       out    32      Row ID; responses: index in [27:24], last in [0]
stat_idle        out    1       Nothing queued, in flight, sweeping or owed
===============  =====  ======  ===================================================

stat_idle is low while any request, result or insert is queued or in flight,
while a sweep runs, and while request credits are still to be returned. It
follows the partition's state through its pin and output registers, so it
falls at most three cycles after a request arrives and rises within 32 cycles
of the last result and credit. A request of type 3 is never sent by the top,
and a partition treats it as a command with no action, as it does a command
with an unknown code. Both return their credit.

Request credits come back in request order. The credits of a CLEAR and of the
requests behind it return only after the sweep, at least 256 cycles after the
CLEAR. A partition builds at half a row per cycle or more in each bank, since
each right row takes one table access. In a response, only the counter value
in res_hash[31:0] and the index and last bit of res_row_id are defined; the
other bits are free. rst_n must be held low for at least 8 cycles, and the
outputs are undefined while it is low. res_credit is taken from the third rising
edge of clk_core at which rst_n is high. A pulse before that is lost.

A request or result is sent only while the sender holds a credit, and the
sender spends one credit per request or result. The top adds the partition
number to h[60:0] to recover the key, and to bits 31:28 of a response's row
ID.

3 Registers
===========

The block has no software-visible registers other than the counters, which are
read by READ_COUNTERS (specification, section 5). Commands are the only
configuration.

4 Ordering and conflicts
========================

Wherever two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

=============================================  ===================================================================
Case                                           Outcome
=============================================  ===================================================================
Equal keys in one beat                         Lane 0 first. The later row is a duplicate of the earlier one
Equal keys in consecutive beats                The earlier beat first
Back-to-back rows to one bucket                As if processed one at a time in ingress order; the later row sees the earlier insert
An insert and a read of one word               The read sees the insert, queued or being decided
Full right bucket                              The right row is spilled and the bucket flagged
Flagged right bucket, left row, no match       Spilled, unless the Bloom filter gives a sure miss
Full distinct bucket                           The left row is spilled
Rows of both sides to one bank                 Never at once: the partition drains at each change of side
Command right behind rows                      Acts after every earlier row of each partition; a partition's response leaves its merge queue after its earlier results, so it transfers after the partition's earlier spills, while earlier row IDs can still wait on the egress lanes
Two commands back to back                      In order, each after the other's effect
Emission order across partitions and banks     Free
Order of spills and emits of one partition     Free, since rows of different banks can finish out of ingress order
Response beats of different sources            Interleave freely
Reset while rows are in flight                 Rows in flight are lost; none of their results appears after reset
Reset during a sweep                           The sweep restarts after reset
=============================================  ===================================================================

A row's outcome depends only on the rows before it in ingress order that fall
into the same partition, so a reference model that processes rows one at a time
gives every emit, drop and spill exactly.

Inside a partition, the insert queue, the distinct-set read and the right-set
read of one table bank meet at that bank's arbiter, which grants one macro
access per cycle. The outcomes are listed below for the base revision and for
stepping B (specification, section 10). A flagged read is a right-set read that
was requested and refused in the cycle before. None of these cases changes the
outcome of a row, only the cycle of its macro access.

=============================================  =====================================  ==================================================================
Case                                           Base                                   Stepping B
=============================================  =====================================  ==================================================================
Insert queued, right-set read requested        Insert first                           Insert first, and the read is flagged
Distinct and right-set reads requested         Distinct read first                    Distinct read first, and the right-set read is flagged
Flagged read against a queued insert           Not flagged: insert first              Read first, insert in the next cycle. Occurs in probe only, where the insert writes the distinct table
Flagged read against a distinct-set read       Not flagged: distinct read first       Read first. The distinct-set read is granted in a later cycle
Flagged read against both                      Not flagged: insert first              Read first, insert in the next cycle
Right-set read refused in two cycles in a row  Possible                               Never while the read is requested in both cycles. A read withdrawn by its scheduler for a cycle loses its flag and can be refused again
Right-set read behind a flagged read           Fixed priority                         Starts with the flag clear, since the flag clears when the flagged read is granted
Flag at a CLEAR or a change of side            No flag                                Always clear: the partition drains first, so no right-set read was requested in the cycle before. Every flag stays clear through the sweep
Flag at a reset                                No flag                                Cleared with its bank. The flagged read is lost with every row in flight, and the first right-set read after reset has no flag
=============================================  =====================================  ==================================================================
