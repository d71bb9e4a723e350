.. ===========================================================================
.. partition-repair.rst  Command decode and scan hold repair, new layout
.. ===========================================================================

===============================================
Run Record: Command Decode and Scan Hold Repair
===============================================

Three faults of the partition and its constraints were repaired together
and laid out once (commits 3369c08 to fb2757d). Both partition revisions and
the top were laid out again from the repaired RTL, since the changes touch
the frozen base partition.

1 Faults and repairs
====================

=================================  ==============================================  =============================================
Fault                              Cause                                           Repair
=================================  ==============================================  =============================================
A type 3 request acts on its code  The command decode read req_type[1] alone, and  CLEAR and READ_COUNTERS are decoded for type 2
                                   CLEAR and READ_COUNTERS from req_row_id[7:0]    only; a type 3 request retires as a command
                                   whatever the type                               with no action once earlier rows have drained
Shift writes the macros            Chip enable and write enable of every table     Both are held low while scan_en is high, at
                                   and Bloom macro followed the insert queue and   every macro of the partition
                                   write-back registers, which hold chain data in
                                   shift
scan_en's fall is not bounded      Only the capture controller's synchronizer had  Shift constraints bound scan_en to every SE
                                   a short bound; the launch comes three clk_core  pin and macro enable: 1.5 ns to the top's SE
                                   edges after its first stage sees the fall       pins and partition pins, 1 ns inside each
                                                                                   partition, after the tester's 3 ns
=================================  ==============================================  =============================================

The partition's share of the scan_en bound was first set at 500 ps. The
stepping B partition's sign-off run read its scan_en tree at 645 ps at SS
(-145 ps to g_bank[5]'s write enable, 6,244 ends), so the partition now takes
1 ns and the whole bound is 2.5 ns, half a cycle short of the earliest launch.

2 Tests
=======

Each new test was run on the RTL or netlist before the repair and after it.

=============================================  ===============================================  ====================
Test                                           Before the repair                                After the repair
=============================================  ===============================================  ====================
Partition bench, type3 (seed 8)                FAIL, 31 errors: a 275-cycle CLEAR sweep, ten    PASS (credits back
                                               response beats, B emitted twice                  within 19 cycles)
Partition bench, type3 on stepping B           FAIL, 31 errors                                  PASS
Partition scan bench, hold (seeds 1 and 2)     FAIL: 76 to 105 of 256 words changed in every    PASS: 0 words changed
                                               macro after 1,271 shift edges                    in every macro
=============================================  ===============================================  ====================

The seven earlier partition bench runs pass on both RTL versions, so only
the new test sees the decode fault. The hold test also checks that every
macro word is zero after the sweep; with the wait cut to 100 edges in a
scratch copy it reported 882 of 2,304 words and failed. The flat timing
script's new scan enable item fails on a test case with a late fall.

3 Partition layout
==================

The partition was laid out again from synthesis with the committed flow.
Its pins and abstract are unchanged (the LEF is the same file as that of
the previous RTL built on this machine); only the timing views differ. The
constraint change of the scan_en share left the DEF and every Liberty view
unchanged in a rebuild.

==================================  ===================  ===================
Item                                Previous RTL         Repaired RTL
==================================  ===================  ===================
Synthesized cells (synthesis)       24,478               24,523
Placed cells                        27,491               27,659
Router violations                   0                    0
Setup / hold, flow's timer          n/a                  +39.2 / +11.7 ps
Setup / hold, sign-off              +65.7 / +2.6 ps      +83.2 / +9.8 ps
Shift setup on the scan_en bound    none                 +355.4 ps at SS
Clock skew / insertion, sign-off    57.6 / 237 ps        51.7 / 257.7 ps
IR drop, sign-off                   0.42%                0.426%
Mutants, whole draw                 26 of 30             26 of 30
==================================  ===================  ===================

The previous RTL's figures in the first column come from its recorded run
(commit 5b43123) and, for the cell counts, from its synthesis and placement
repeated on this machine at commit fc0fa19.

The new mutant draw leaves '!scan_en' stuck at 1 in one bank's chip enable
alive: write enable stays held, so only reads happen in shift, and every
bench runs with scan_en low. It is listed in signoff/pending.

4 Stepping B
============

The stepping B patch was found again on the new base layout by the same
script (signatures at the cut points, no cell names): 171 cells with 8
flops, 172 cells added and 9 moved against the goal of 400 (was 196), 34
removed and 78 resized. Setup +9.1 ps and hold +11.7 ps in the flow's timer
on the final extraction, chains of 970 to 979 flops, scan flush and the
macro hold test pass on its netlist. Sign-off: setup +27.1 ps, hold +8.6 ps,
frozen, equiv and goals pass, SIGNOFF PASS with 29 checks.

5 Top layout
============

The top was laid out again on the new partition views. The first run
stopped in global routing on congestion in the west_4 and east_4 fences
(5,651 crowded gcells, 150% at the worst; the previous flow on this machine
gave 307). Its timed global placement had diverged right after the
placer's own buffering at 0.3 overflow:

==============================  ================  =====================  ==============
Timed placement                 Final wire        Repair after it        Setup at
                                length (um)                              placement, SS
==============================  ================  =====================  ==============
Previous RTL, stock setting     1,509,681         10,016 buffers         -36.1 ps
Repaired RTL, stock setting     6,414,771         90,565 buffers         -543.2 ps
No register spreading           6,414,771         90,565 buffers         not timed
From the first pass's places    6,571,758         93,490 buffers         not timed
Slower density penalty          diverged          not run                not timed
Netlist kept during placement   1,226,094         13,295 buffers         +73.9 ps
==============================  ================  =====================  ==============

The fence cells of the failed run were packed to 80-99% in 5 um bins in
the middle of west_4 (about 50% evenly before). The committed flow keeps the
netlist during the timed pass (-keep_resize_below_overflow 0) and buffers
after it. Global routing then had no overflow and detailed routing ended at
0 violations; the repair ECO's route, after 437 long-wire buffers and 1,538
hold cells, started at 136,630 violations on the spine's M6 and ended at 0.
The last repair read +5.3 ps setup and +1.9 ps hold on OpenROAD's extraction
before its sizing; the final layout reads +27.5 / +9.8 ps in the flow's
timer.

The round 5 flat-timing ECO names cells of that layout and stops on this
one, so it left the build, and a write stage takes the last repair's layout
to the final files.

6 Sign-off
==========

Whole runs with --record, sign-off command 1.6d (excerpts in
partition-signoff.txt, partition-b-signoff.txt, top-signoff.txt and
top-b-signoff.txt).

===========================  ==============  ==============  ==================  ==================
Check                        Partition       Stepping B      Top                 Stepping B top
===========================  ==============  ==============  ==================  ==================
Verdict                      PASS, 28        PASS, 29        OPEN, 26 pass       OPEN, 26 pass
Setup, func, SS              +83.2 ps        +27.1 ps        +14.9 ps            +14.9 ps
Hold, FF                     +9.8 ps         +8.6 ps         +2.4 ps             +2.4 ps
Shift setup, SS (scan_en)    +355.4 ps       +354.7 ps       -1,215.3 ps (open)  -1,215.3 ps (open)
Clocks                       15 of 15        15 of 15        15 of 15            15 of 15
IR drop VDD / VSS            0.43%           0.43%           6.89/7.27% (tool)   6.89/7.27% (tool)
DRC (M4.W.3 markers)         pass            pass            7,071 (tool)        7,071 (tool)
Mutants, whole draw          26 of 30        27 of 30        29 of 30            28 of 30
===========================  ==============  ==============  ==================  ==================

The top's shift setup misses on the new scan_en bound to its own SE pins:
the east column's scan_en branch, repaired for load after placement, is a
chain of 12 buffers of 65 loads each (1.36 ns), about 2.0 ns from the port
to g_merge[5]'s store registers, and the bound's input delay counts the
mean clock arrival of the registers (about 694 ps at SS) before the
tester's 3 ns, as every port budget does. The partitions' scan_en pins
pass (+59.1 ps in the flow's timer). The miss is listed in signoff/pending.

7 Own checks
============

========================================  ==============================================  ========
Check                                     Figure                                          Verdict
========================================  ==============================================  ========
Flat timing, func and capture, SS         setup -62.1 ps (g_merge[0] input bank and its   FAIL
                                          clock gates, g_link[3] credit, g_merge[4])
Flat timing, hold at SS and FF            +28.4 / +9.8 ps                                 PASS
Flat scan_en fall, SS / FF                -254.0 / +836.5 ps against 2.5 ns               FAIL
Clock tree, SS                            692.0 ps skew, 844.6 ps insertion               FAIL
Clock tree, FF                            437.2 ps skew, 540.5 ps insertion               FAIL
Scan flush, partition and top             10 and 100 chains, 0 failed                     PASS
Scan captures, three patterns             102,788 clock pins, 0 differ                    PASS
Macro hold in shift, partition            0 of 2,304 words changed                        PASS
Reset check, five starts                  in_ready 282 cycles after rst_n rose            PASS
Own IR, VDD / VSS                         1.03% / 1.36% against 1.8%                      PASS
SLVT share, partition / top               13.6% / 0%                                      PASS
Utilization, floorplan / final            52.0% / 55.4%                                   PASS
Idle power                                1.6% (1.913 of 116.463 mW)                      PASS
========================================  ==============================================  ========

With the stepping B partition: flat setup -62.1 ps and scan_en fall
-254.4 ps at SS, clock tree 694.5 / 847.1 ps at SS, scan flush and captures
pass (100 chains of up to 979 flops, 102,852 clock pins), and the ECO's chain counts pass.

The round 5 flat-timing ECO delayed the clocks of the same kinds of
registers; on this layout the g_merge[0] input bank sits behind six clock
gates whose enables miss as well (-38.8 ps), so a new stage would have to
delay the gates' clock, not only the registers'. It was not written this
round.

8 Not done
==========

- The flat-timing ECO for this layout and a buffer tree for scan_en in the
  columns; both need a new top layout and new sign-off runs.
- A test that catches the '!scan_en' chip enable mutant.
- A release run (--release) on these layouts and a release from a clean
  checkout.
