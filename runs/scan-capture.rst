.. ===========================================================================
.. scan-capture.rst  Capture pulses behind the clock gates of the top
.. ===========================================================================

=====================================
Run Record: Scan Capture Pulses
=====================================

1 Result
========

The scan capture simulation of the routed top of commit a7144f7 (build
folder top-c) with the routed partition found 32 of the top's 1,169 clock
gate inputs with one capture pulse instead of two after a random load. All 32
are the gates that synthesis inferred in the top counters, and all sit behind
the counter region gate (u_counters_gate). That gate's enable was high at the
launch rise and low at the capture rise, so it passed the launch pulse alone.
This follows the capture rule of the specification's scan section, and no
fault was found: the pulse reaches the root of every tree exactly twice, and
every one of the 102,788 scanned registers and clock gates of both levels saw
exactly the rises that the enables on its path allow.

The check that failed assumed that every top gate input sees both pulses. It
now predicts each pin's rises from the gate enables and fails on any
difference (section 4).

2 Runs
======

Every run below took the netlists and chain lists listed here, seed 1 and
CPUs 12 and 13.

=================  ==============================================
Input              File
=================  ==============================================
Top netlist        build/top-c/final.v (routed, commit a7144f7)
Top chains         build/top-c/scan_chains.txt
Partition netlist  build/partition/final.v (routed)
Partition chains   build/partition/scan_chains.txt
=================  ==============================================

The table gives the number of clock pins with zero, one and two capture pulses
in the random capture. The first run used the old check, the second the new
one (make scan-sim-top into build/h-scan, 8.5 minutes). The flop counts of
the two runs differ slightly, and the reason was not traced.

=======================  ===================  ===================
Pins                     Old check            Rule check
=======================  ===================  ===================
Top flops                15,913 2,365 1,076   15,818 2,270 1,266
Partition flops          57,731 17,773 2,144  57,971 17,440 2,237
Top clock gates          0 32 1,137           0 32 1,137
Partition clock gates    0 3,456 1,160        0 3,456 1,160
Pins against the rule    not checked          102,788, 0 differ
Verdict                  FAIL                 PASS
=======================  ===================  ===================

The flush passed on all 100 chains, and the captures after loads of zeros and
of ones passed in both runs.

3 Gates
=======

Each root and region gate below is listed with its enable at the launch and
capture rises of the rule check's random capture, and the clock gate inputs
behind it that saw one pulse.

=======================  =================  ===========  ==========
Gate                     Enable, L then C   Gate inputs  One pulse
=======================  =================  ===========  ==========
u_capture_gate           1 1                11           0
u_west_gate              1 1                510          0
u_east_gate              1 1                624          0
u_counters_gate          1 0                32           32
u_partition_gate_0       0 1                576          576
u_partition_gate_1       1 1                576          0
u_partition_gate_2       1 1                576          0
u_partition_gate_3 to 7  0 1                5 x 576      5 x 576
=======================  =================  ===========  ==========

The old check counted the partition gate inputs with one pulse without
judging them, since it compared partition pins only after a load of ones.
A partition root gate with 0 1 was closed at launch by a 0 loaded into its
gate_enable register and open at capture, which also follows the rule. In the
probed run of section 4 the reset loaded at launch set every gate_enable.

4 Cause
=======

The counter gate's enable is the OR of the top reset (port_rst_n), the lane
packer's out_valid, the spill lane's spill_valid and the counters' own
activity (event input registers, egress event registers, response_valid and
response_done). All of these are scanned. The random load put 0 into
u_reset.top_rst_n, so the reset term held the gate open at the launch rise,
and it loaded 1 into every event register listed below. At the launch rise the
synchronous reset cleared those registers and top_rst_n took 1, so every term
of the enable was low at the capture rise.

====================================  ======  =============
Register                              Loaded  After launch
====================================  ======  =============
u_reset.top_rst_n                     0       1
u_counters.beat_inc                   1       0
u_counters.left_inc[2:1]              11      00
u_counters.command_inc                1       0
u_counters.reserved_inc               1       0
u_counters.unknown_inc                1       0
u_counters.clear_request              1       0
u_counters.emitted_inc[1:0]           11      00
u_counters.spilled_inc                1       0
u_counters.response_valid             1       0
u_lane_packer.out_valid[0]            1       0
====================================  ======  =============

These values come from a second run of the same bench with a probe of the
enable's input registers added, whose random load differs, because the random
stream follows the testbench's processes. It also gave the counter gate 1 then
0 and the same 32 gates with one pulse, which are exactly the gates behind the
counter gate, and 0 pins against the rule.

5 Check
=======

The bench now reads a clock tree file that a netlist tracer writes from the
routed netlists. It gives, for every scanned register and clock gate, the
gate that clocks it. The tracer passes buffers, delay cells and the capture
input of the root mux, and fails on any other cell or on an odd number of
inversions. The gate models record the enable a quarter period before each
rise of the capture window. A pin must see the rises that reach its gate,
which are those of the clock port passed by every gate on the way, and the
one gate on the clock port (the capture gate) must pass exactly two.

The check was seen to fail on a scratch copy of the bench that forced two
faults, and to pass on the design.

=====================================================  ================================
Forced fault                                           Result
=====================================================  ================================
West gate latch held low in the zeros capture          FAILED, 696 pins differ
Capture gate enable held high in the ones capture      FAILED, 16 rises at the root
None (random capture of the same run)                  PASS, 0 pins differ
=====================================================  ================================

The top simulation now runs on one thread held to one CPU, because the
per-pin records made any run spread over two CPUs about thirty times slower
(1 us of shift took 820 s against 26 s).

6 Not checked
=============

The simulation runs without timing, so glitches that depend on delays, such
as an enable changing close to a rise, are not seen. One random load was run.
