.. ===========================================================================
.. integration.rst  Notes for chip integration
.. ===========================================================================

=============================
Izoard-AJF Integration Notes
=============================

1 Hand-off
==========

Izoard-AJF is delivered as a hard macro of the top level ``izoard``, which holds
eight copies of the hardened partition ``izoard_partition``. Both revisions are
delivered, the base and stepping B. ``make handoff`` builds the views of both
levels and both revisions from the repository into ``build/handoff/base`` and
``build/handoff/stepping_b``, one folder for each level. They are not
committed. The files of one level are listed below.

==================================  ===================================================
File                                Content
==================================  ===================================================
NAME.odb                            Routed database
NAME.gds                            Layout; the top is merged with the partition layouts
NAME.lef                            Abstract with pins and obstructions
NAME_ss.lib, _tt.lib, _ff.lib       Timing views, each written with one corner loaded
NAME.v                              Routed netlist
NAME_SS.spef, _TT.spef, _FF.spef    Parasitics as the sign-off run extracted them
NAME_func.sdc, _shift.sdc,          Constraints of each mode, with the port budgets
NAME_capture.sdc                    resolved to the registers' mean clock arrival
reports/timing, reports/ir          Sign-off timing and static IR-drop reports
reports/signoff.json                Verdict and figures of the sign-off run
==================================  ===================================================

The stepping B top shares the base top's database, netlist and constraints.
Its GDS merges the stepping B partition layout, and its timing views take the
stepping B partition views. The README states which of these are signed off.

2 Clocks and reset
==================

clk_core runs at 1.0 GHz and is shared with the DFI side of the memory
controllers. scan_clk runs at 100 MHz in scan shift only and is otherwise held
low. There are no other clocks and no asynchronous clock crossings.

The clock targets hold from the clk_core port to every register of both
levels: skew at most 100 ps and insertion delay at most 600 ps at every
corner. The specification (6.1) budgets 190 ps from the port to the partition
root gates, 140 ps from the gates to the partition pins and 250 ps inside a
partition. The project's clock tree script measures the arrival at every
register of both levels. Its figures at SS on the present layout, which does
not meet the targets yet, are listed below.

===========================================  ==================  ==================
Figure at SS                                 Target              Present layout
===========================================  ==================  ==================
Top registers                                one window          95.2 to 741.6 ps
Partition registers, all eight copies        one window          594.5 to 739.0 ps
Skew, both levels                            100 ps              646.4 ps
Insertion, both levels                       600 ps              797.0 ps
===========================================  ==================  ==================

The earliest top registers are the capture clock controller's, which take
clk_core from the port. At FF the skew is 415.9 ps and the insertion 518.8 ps.
With the stepping B partition the figures at SS are the same, and 417.8 /
520.7 ps at FF. The top's tree balances each partition pin against the
partition's view, which gives the tree's shortest and longest paths behind
the pin over the pin's slew. The clock gates of the far partitions'
request-link registers take their clock one or two buffers higher up the
column's tree, so that those registers launch 39 to 93 ps earlier at SS
(links 2, 3, 6 and 7 on the present layout); no partition takes a clock
chain of its own. The top's registers on port paths (1,399, the scan ports
and the reset aside) are held within 50 ps of the mean clock arrival of all
registers at every corner, which sign-off's clocks check confirms: the
repair ECO delays the clock leaves of early port registers, and the last
layout stage, after every stage that moves a clock pin or sizes a cell on a
clock net, measures every port register again, sizes the clock gate above
late ones and stops above 45 ps. On the present layout (top of commit
d48cf61) they lie between -22.8 and +42.3 ps of the mean at SS and between
-21.3 and +28.5 ps at FF, as OpenROAD's extraction of the final layout
reads them one corner at a time; sign-off's clocks check reads the same
latest figures.

The partition alone, with its own clock pin as the root, has 257.7 ps of
insertion and 51.7 ps of skew at SS. Its timing views give the tree's shortest
and longest paths over the slew at the pin.

rst_n is asynchronous and active low, and must stay low for at least 4 cycles
of a running clk_core in functional mode. After rst_n rises, every partition
clears its tables, and in_ready rises once the sweep has ended (282 cycles after
the first rising edge of clk_core at which rst_n is high, in the reset check). A beat may be offered in the first cycle in which in_ready is
high.

3 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers, so the
block's clock insertion delay is not taken from them. The budgets are listed
below, with a BUFx4_ASAP7_75t_L driver and a 10 fF load on every port.

==================================  =========================  ==========
Ports                               Budget                     Edge
==================================  =========================  ==========
in_*                                Input delay 450 ps         West
out_*, spill_*                      Output delay 400 ps        East
rst_n, scan_mode                    Input delay 450 ps         South
scan_in, scan_en, scan_out          3.0 ns in shift mode       South
==================================  =========================  ==========

4 Test
======

Scan is full mux-scan with chains that invert. The SRAM tables are not
scanned, so the test starts with a functional reset: hold rst_n low for at
least 4 cycles of clk_core with scan_mode low, release it and wait until
in_ready is high, which marks the end of the table sweep. The partitions hold
their macros while scan_en is high, so the swept contents stay through every
shift. A pattern is then applied as follows.

1. Set scan_mode high and keep it high for the whole test.
2. Raise scan_en and shift with scan_clk.
3. Stop scan_clk, then lower scan_en for at least 10 cycles of clk_core. The
   block passes exactly two clk_core pulses, launch and capture, to its
   registers, the capture pulse ending about 7 ns after scan_en falls.
4. Raise scan_en and shift the response out with scan_clk.

The block has 100 chains. Chains 10k to 10k + 9 run through partition
u_partition_k, and chains 80 to 99 hold the top's own registers. Every chain
holds at most 990 flops, so the eight flops that stepping B adds keep every
chain within 1,000.

5 Power and layers
==================

The block has one supply, VDD, and one ground, VSS, at 0.63 V at the slow
corner. The top's grid is a mesh on M8 and M9, fed from bump points on M9 on a
40 um lattice for each net, with straps on M6 and M7 down to the partitions'
M5 supply pins. Signals use M1 to M7, and M8 and M9 carry power only. The
static IR-drop limit of 2.5% per rail is shared as 1.8% at the top and 0.7%
inside a partition.

6 Outline
=========

The top is a 2:1 rectangle of 807.84 x 403.92 um (326,303 um2). The partitions
stand in two rows of four around a horizontal spine, the upper row R0 with its
pins on the south edge and the lower row MX with its pins on the north edge.
The top's logic stands in two columns at the west and east edges of the die.
The specification derives the outline from the partition's size and the top's
cell area. At the top's cell area after synthesis the two columns set the
width, so the height follows from the 2:1 ratio and the strips between the
partitions and the north and south edges are wider than the least margin.

The placement of the layout of commit a7144f7 is listed below, in um from the
lower left corner of the die.

===============================  ====================================================
Item                             Placement
===============================  ====================================================
Die                              807.84 x 403.92
Partition                        184.356 x 184.410
Partitions 0 to 3 (R0)           y = 207.90, x = 27.216, 216.000, 404.784, 593.136
Partitions 4 to 7 (MX)           y = 11.61, x as the row above
West column                      x = 0 to 27.216
East column                      x = 777.492 to 807.840
Spine                            y = 196.02 to 207.90 (11.88 wide)
Gaps between partitions          4.428, 4.428 and 3.996 wide, west to east
North and south strips           11.61 wide each
===============================  ====================================================

Ingress ports stand on the west edge and egress and spill ports on the east
edge, both between y = 152.0 and 251.9 um, around the spine's level. Clock,
reset and scan ports stand on the south edge, with clk_core, rst_n and scan_clk
on M5 at x = 401.436, 402.636 and 403.836 um, below the middle gap of the
lower row.

7 Stepping B
============

Stepping B changes only the partition's bank arbiters and its insert limit
(specification 10). A right-set read that was refused in one cycle is granted
in the next if it is requested again, and INSERT_LIMIT drops from 3 to 2. Rows,
their outcomes, the counters and the responses are those of the base
revision. Only the cycle of each macro access changes, and with it the order of
emits and spills within a partition, which the interface leaves free. Latency
(17 cycles) and the probe rate (4.00 rows per cycle) are unchanged in the
bench.

The change is a layout ECO on the routed base partition. It adds one flop per
bank (eight per partition) and their logic, and keeps the partition's ports,
pin shapes, pin order and outline, so the top's netlist, placement, routing and
constraints are the base top's. The eight new flops join existing scan chains,
so chain lengths grow by at most eight and stay within 990 (longest 979).
The patch is 170 cells; with the repair it adds 174 cells and moves 22, and
the partition's timing views of stepping B come from that layout. Integration
differs only in the partition layout inside the top's GDS and in the timing
views.

