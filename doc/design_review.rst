.. ===========================================================================
.. design_review.rst  Design review findings and their coverage
.. ===========================================================================

==========================
Izoard-AJF Design Review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work began. Each
finding was shown by a concrete case worked through the plan or by a
recomputed budget, and the plan was then fixed. Section numbers refer to the
specification unless the interface document is named.

The severities used below are defined in this table.

==========  ==================================================================
Severity    Meaning
==========  ==================================================================
Serious     The block fails its function or a target in the failing case
Minor       A planned figure or margin is wrong, but the block still works
None        The case is not a fault, and the reason is given
==========  ==================================================================

The findings are listed below with their fixes and the tests or runs that
cover them. Bench runs are named as in the top-level testbench, and model tests
as in the reference model's test file.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - The kit's SRAM simulation views OR the write data into the stored
       word. A fragment stores key K, CLEAR writes zero and K stays in the
       word, so a left row with K in the next fragment is dropped as matched.
       The arrays also power up as X, which a zero write does not clear.
     - Serious
     - The project's own plain-write SRAM models are used in every
       simulation (section 9).
     - Bench run clear_reprobe, in which K is built, cleared and probed
       without K on the right side and must be emitted. Model test
       test_clear_then_reprobe. Four-state reset check.
   * - DR-2
     - CLEAR follows the last left row L one beat later, and L's key is in
       the right set. The idle barrier read a status bit two registers old,
       so the sweep could clear L's right bucket before L was compared (L
       wrongly emitted), or L could reach the next fragment's distinct set.
       READ_COUNTERS could miss the last rows in the same way.
     - Serious
     - Commands and the side of each row travel in band on the request
       link. Each partition finishes every earlier row before it acts on a
       command or on the first row of the other side (section 2.3, interface
       section 4). stat_idle feeds only the root clock gate.
     - Bench run commands, with CLEAR and READ_COUNTERS in the beat after
       the last left beat and a left beat right after the last right beat.
       Model tests test_command_behind_rows, test_two_commands_back_to_back
       and test_side_change_order.
   * - DR-3
     - out_ready is held low during probe. The result credits run out while
       reads are still granted, a compare cannot stall, and its read data is
       gone one cycle later, so its result is lost. A right-compare spill and
       a distinct-compare emit can also fall in the same cycle, and a right
       miss can meet a full distinct-read queue.
     - Serious
     - A read is granted only with an entry reserved in every queue that its
       outcome can write, counting the reads already granted. The partition
       result queue takes two writes per cycle (sections 4.2 and 4.3).
     - Bench run backpressure, with out_ready and spill_ready low for long
       stretches and spills and emits in one cycle, checked for lost and
       duplicated rows. Bench run spills.
   * - DR-4
     - With NB other than 8, the bank was taken from h[60:53] by range
       reduction and the bucket from h[57:51], which share h[57:53]. At
       NB = 10 a fifth of the buckets never receive a key, and at NB = 6 some
       buckets take about 1.8 times their share.
     - Serious at NB other than 8
     - The bucket is taken from h[52:46] and the quotient is
       {h[60:53], h[45:0]} when NB is not 8 (section 3.2).
     - Model tests test_bucket_use_even at NB = 6, 8 and 10,
       test_fields_give_key_back and test_quotient_match_is_exact.
       Elaboration and bench run directed at NB = 6 and NB = 10.
   * - DR-5
     - At the table capacity of 2,048 keys per set and partition the mean
       bucket load is 2 and 27% of the right keys overflow. Probing those keys
       at four rows per cycle spills 1.08 rows per cycle into a spill lane of
       one beat per cycle.
     - Serious
     - The specification states a rated fragment size, within which the
       spill lane keeps up and beyond which the block stays correct at the
       spill lane's rate (section 2.5). Its figure is corrected by DR-15.
     - Bench runs workload, at the rated size, and overload, past it, which
       checks every spilled row and counts the spill rate. Model test
       test_rated_size_spill_rate.
   * - DR-6
     - Every flop resets synchronously, and the top's reset cleared the root
       clock gate enables. No clock edge then reaches a partition while rst_n
       is low, and the partition leaves reset in its power-up state.
     - Serious
     - The root gates are held open while the top is in reset, while the
       partition reset is stretched and during the sweep (section 6.1).
     - Bench run reset on the RTL and on the netlists, from all-ones and
       random start states. Four-state reset check of the top with its
       partitions.
   * - DR-7
     - A glitch-free clock mux whose scan-side enable flop powers up set
       never passes clk_core, because scan_clk does not run in functional use
       and the flop resets only on a clock edge.
     - Serious
     - The functional clock path from the clk_core port to the root holds
       no state. Test clocking is switched by scan_mode and scan_en with both
       clocks quiet (section 6.1).
     - Four-state reset check from a random start state with scan_clk
       stopped.
   * - DR-8
     - With the root mux following scan_en, the flops see stray scan_clk
       edges and an unsynchronized number of clk_core edges after a shift, so
       no pattern has a fixed expected response.
     - Serious
     - A capture clock controller on clk_core passes exactly two pulses
       after scan_en falls (section 6.1).
     - Scan shift simulation, which counts the capture pulses at every flop
       class after a shift, on the routed netlists of both levels. No pin
       sees more than two pulses with zeros, ones or a random load.
   * - DR-9
     - Eight banks take 133.8 um of a partition 176 um wide. Their 1,768 pin
       wires through 42 um of gaps fill 86% of the vertical M3 and M5 tracks
       before the power straps.
     - Serious
     - The banks stand in a middle band with rd_out toward the spine, so
       each gap is entered from both ends. The buses between the bands cross
       the banks on M5 (section 7.1).
     - Partition global-route run, which reports track use in the gaps
       (below 60%) and overflow, with its congestion map.
   * - DR-10
     - 600 ps of insertion delay and 100 ps of skew against the 400 ps
       egress output delay appear to leave no time in the 1.0 ns cycle.
     - None
     - Port budgets count from the mean clock arrival at the registers, so
       insertion delay cancels. The top's port registers must be clocked
       near the top's mean arrival (section 8.2).
     - Port budget and port register skew items of the top sign-off timing
       run.
   * - DR-11
     - Crossbar queues, merge queues, link registers and the hash add up to
       about 22,000 cells before scan and clock gates, against 18,000
       planned for the top.
     - Minor
     - The top's planned size is corrected after the first synthesis. The
       locked ceiling of 36,000 cells is kept.
     - Top trial synthesis run.
   * - DR-12
     - The typical-only SRAM view derated by 10% gives a clock-to-output of
       240 ps, but the cells' own SS to TT ratio of 1.45 gives 316 ps. The
       compare cycle then has 130 ps of reserve rather than 205 ps.
     - Minor
     - The compare cycle is budgeted with 316 ps, and figures that rest on
       the typical-only view are marked as estimates (section 8.1).
     - Partition route run, timing report of the compare path with its
       reserve against a 316 ps SRAM.
   * - DR-13
     - Stepping B adds eight flops per partition to chains that could
       already hold the 1,000-flop maximum.
     - Minor
     - Base chains hold at most 990 flops, so all eight new flops fit in
       any one chain (section 6.4).
     - Floorplan and scan check in CI, on the base design and on stepping B.

2 Further findings
==================

Three further faults were shown in the revised plan. They are listed below
with their fixes, in the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-14
     - An emitted row holds a result credit from the partition's result
       register through the top's input register and merge queue until the
       credit has come back through the top's credit register and the
       partition's pin register, at least six cycles. Four credits therefore
       carry at most two thirds of a row per cycle from a partition. A
       partition can be sent one row per cycle, so when every row is emitted
       a burst to one partition backs up into its crossbar queue, and the
       whole block falls below four rows per cycle.
     - Serious
     - Each partition has 12 result credits and a 12-entry merge queue,
       sized to the credit loop with room for the wait for a lane (sections
       4.5 and 4.6).
     - Bench run all_emitted.
   * - DR-15
     - At the plan's rated size of 1,900 keys per set and partition, the
       mean distinct bucket load is 1.86. A probe stream of distinct keys
       absent from the right set then finds its distinct bucket full 55% of
       the time, and four rows per cycle spill 2.2 rows per cycle into a
       spill lane of one beat per cycle.
     - Serious
     - The rated size is 800 keys per set and partition at NB = 8 (100 per
       bank), where the all-distinct mix spills 0.74 rows per cycle at final
       occupancy (section 2.5).
     - Model test test_rated_size_spill_rate, which checks 0.74 spills per
       cycle at 800 keys and 2.2 at 1,900 keys by Monte Carlo, and
       test_present_key_spill_share. Bench runs workload and overload.
   * - DR-16
     - The capture clock controller took its reset from the functional reset
       synchronizer, whose flops are on the scan chains. A pattern that
       shifts zeros into those flops holds the controller in reset through
       capture, so the launch and capture pulses never reach the flops.
     - Serious
     - The controller has its own reset synchronizer and its own two-stage
       synchronizer of scan_en, both kept off the scan chains with the
       controller's flops (section 6.1).
     - Capture simulation of the routed top and partition netlists with
       zeros in every scan flop, the reset synchronizer's included: both
       capture pulses reach every top clock gate and the ungated top flops.
       The same check with a random load fails (pending list).
   * - DR-17
     - Between query fragments the partitions' root clock gates close, but
       the top's own 19,000 flops stay on the free-running clock. On the
       synthesized netlists the idle window then draws 29% to 48% of the
       workload's busy power, against a limit of 15%.
     - Serious
     - Three region clock gates on the top's root clock (ingress, egress,
       counters) with load enables on every data register, so that only 26
       flops stay clocked in idle (section 6.1). The change was reviewed as
       an architecture change: the ingress gate opens in the cycle in which
       in_valid rises, which leaves 380 ps of enable slack at ideal clocks
       and less once the gate is clocked ahead of its registers, and the
       top side has two gate levels against one on the partition side.
     - Idle-power script (0.1% of full load on the synthesized netlists);
       four-state reset check (gates open in reset); every bench run;
       sign-off gating slack and the clock skew script for the two cases of
       the review.
