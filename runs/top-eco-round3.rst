.. ===========================================================================
.. top-eco-round3.rst  Third repair round of the routed top
.. ===========================================================================

====================================
Run Record: Top Repair ECO, Round 3
====================================

All runs start from the round F routed top (6_final of the flow of commit
84e3f7d, rebuilt unchanged). The flow of commit c3eac7a makes the final
layout of this record: the repair ECO (flow/top/eco.tcl, database
7_1_repair) and a last repair on OpenROAD's extraction (flow/top/fix.tcl,
database 7_eco).

1 Failing lines before
======================

Sign-off of the round 2 layout (second repair ECO on round F, --only
slack,electrical,clocks, sign-off command 1.6d):

.. code-block:: text

   setup/func/SS   -0.025503 ns (at least 0), g_link[2].u_request_link.hash_n[44]$_DFFE_PP_/QN
                   to u_partition_2/req_hash[44]; 3 of 40654 endpoints miss
   slew/func/SS    1 pins over; worst rebuffer2680/A 0.3315 ns (at most 0.32)
   port_skew/func/SS/clk_core  0.089339 ns (at most 0.05), u_counters.index[1]$_DFFE_PP_/CLK
                   at 0.6185, mean 0.7078; 613 of 1399 port registers over

2 Causes
========

Setup on the request links
--------------------------

On the round 2 layout the flow's timer read the worst request link at
+18.7 ps on the router's own extraction and at -25.8 ps once it read
sign-off's parasitics (sign-off: -25.5 ps). The nets carry the same total
resistance and capacitance in both (the west trunk's second wire: 2,394 and
2,405 ohms, 43.8 and 45.0 fF), but the router's extraction splits them into
pieces of at most 50 ohms, and OpenROAD's, which sign-off runs, into a few
pieces with most of the capacitance behind the long resistor. The long clock
trunk wire from clk_trunk_west_2 reads 123.0 ps there against 89.3 ps, so the
request-link registers at the end of the west trunk launch 50 ps later in
sign-off. A repair ECO with more setup margin on the router's extraction
cannot see which paths these are.

Port skew
---------

Sign-off counts 1,399 registers on port paths (the scan ports and the reset
aside) and holds them within 50 ps of the mean clock arrival of all
registers. The lane packer's output registers, the spill lane's, the
counters' index and the merge queues' registers behind out_ready and
spill_ready sit in the east column at 618 to 665 ps against a mean of
708 ps; the ingress registers lie between 650 and 732 ps.

Slew
----

The pin over the limit drives a net that the setup repair resized after the
slew repair had run.

3 Fixes and trials
==================

The repair ECO (eco.tcl) finds the port registers as sign-off does (1,399),
takes the mean clock arrival of all registers (706.3 ps on the flow's timer)
and puts delay cells and a driver ahead of each clock leaf whose port
registers come more than 30 ps early, aiming 10 ps below the mean: 43
leaves, 82 cells. The trials below differ in the setup and slew repair; each
ran the same port step.

=================================================  ==========  =========  =====================
Repair settings                                    Nets again  GR over-   Detailed route
                                                               flow
=================================================  ==========  =========  =====================
Margins 60 ps / 30 %, more area, high effort        11,095      43,207     stopped, 99,372
Margins 60 ps / 30 %, more area                     6,480       24,405     stopped, 76,932
Margins 60 ps / 30 %                                6,471       24,525     stopped, 76,744
Slew 20 %, setup by sizing, slew again, more area   5,319       13,254     0 violations
Same with high effort (adds buffers regardless)     5,942       17,579     stopped, 25,226
=================================================  ==========  =========  =====================

Buffers from the setup repair and the wider slew margin fill the spine's M6
(shorts at y = 197.6 to 198.6 um from x = 158 to 602 um); the router then
stops (DRT-9910). The fourth setting is kept: setup by sizing alone, no cell
moves, slew repaired again after it. On the router's extraction it ends at
+5.6 ps setup and +10.7 ps hold with three slew pins.

The last repair (fix.tcl) reads OpenROAD's extraction of that layout
(extract.tcl, with the kit's via resistances; its nets equal sign-off's
parasitics line for line). Before it the flow's timer reads setup -45.5 ps
at SS and hold -9.3 ps at FF on it. It adds 260 slew buffers, resizes 101
cells and adds 1,273 hold cells, mostly on the ingress inputs; 2,929 nets
are routed again, to 0 violations.

4 Figures after
===============

Flow's timer on the final layout (commit c3eac7a):

=========================================  ================  ==================
Item                                       OpenROAD's        Router's own
                                           extraction        extraction
=========================================  ================  ==================
Setup at SS                                +3.2 ps           -18.0 ps
Hold at FF                                 +10.3 ps          +10.7 ps
Slew and capacitance misses                none              three pins
Port registers from the mean (own count)   -37.9 / +10.8 ps  (round 3 repair)
=========================================  ================  ==================

Sign-off on the final layout (timing reports of the whole runs of the base
top, stopped by the machine's memory limit after its timing sessions, and of
the stepping B top on the same top layout; runs/top-signoff.txt,
runs/top-b-signoff.txt):

.. code-block:: text

   setup/func/SS     -0.013572 ns, u_ingress.main_beat[377] from in_key[249];
                     76 ends miss, all ingress registers behind in_key and in_row_id
   hold/func/FF      +0.0103 ns
   shift hold, SS    +0.0291 ns; the request links and chain heads pass
   electrical        19 of 19 items passed (stepping B top run)
   port registers    within 40.2 ps of the mean at SS in the timing reports
                     (own reading of the sink arrivals; limit 50 ps)

The flow's timer on OpenROAD's extraction read the worst of these ends at
+4.7 ps: the last repair added 1,273 hold cells on the ingress inputs for a
fast-corner miss of -9.3 ps that its reading of the extraction at FF gave and
sign-off does not (sign-off's worst FF hold is +10.3 ps, on a crossbar chain
link), and those cells cost setup at SS.

Own checks on the same netlists: clock tree 738.7 / 894.3 ps at SS (481.6 /
588.8 ps at FF), flat timing func setup -157.0 ps at SS (partition 3's credit
to its request link), hold +11.4 ps at SS and +3.6 ps at FF, shift hold
-4.3 ps at FF; scan flush and the three captures pass; the reset check
passes.

5 Open
======

- Setup on the ingress inputs (-13.6 ps, 76 ends): the hold margin of the
  last repair at FF needs the reading that sign-off makes there; with the
  ingress ends at +10 ps hold to spare, fewer hold cells would meet both.
- The clock tree through both levels and flat timing, as in the pending list.
- The base top has no whole run with a verdict on this layout: two top runs
  side by side exceeded the machine's memory.
