.. ===========================================================================
.. trial-synthesis.rst  First synthesis of both levels and the bank count
.. ===========================================================================

=====================================
Run Record: Trial Synthesis
=====================================

1 Purpose
=========

The first synthesis of the whole RTL counts cells at both levels, fixes the
number of table banks NB and corrects the planned size of the top.

2 Partition and bank count
==========================

The partition was synthesized at the slow corner with LVT cells and inferred
clock gates, at every NB that the specification allows to be tried. NB is set
to the value whose cell count lies nearest the planned 26,000.

===  ===========  ==================================
NB   Cells        Distance from 26,000
===  ===========  ==================================
6    20,688       5,312
8    24,706       1,294
10   30,088       4,088
===  ===========  ==================================

NB stays at 8, which keeps 72 SRAM macros in the block. Of the 24,706 cells at
NB = 8, 9,294 are flops and 522 are clock gates. Without clock gating the count
was 34,106, because the kit has no flop with an enable and every enabled
register then takes a multiplexer. The project's synthesis script later gave
24,181 cells with 9,328 registers and 1,249 clock gates on the same RTL, the
count that the partition's layout starts from.

3 Top
=====

The top was synthesized alone, with the partitions as black boxes. It has
44,601 cells, of which 19,319 are flops and 1,119 are clock gates. The queue
storage that the specification sets makes most of it.

==============================  ========  ============
Unit                            Copies    Cells each
==============================  ========  ============
Crossbar queue (8 x 95 bits)    8         3,180
Merge queue (12 x 95 bits)      8         2,230
Hash, four lanes                1         2,120
Counters                        1         2,090
Ingress skid                    1         1,620
Lane packer                     1         1,160
Spill lane and key recovery     1         1,090
Request link                    8         320
==============================  ========  ============

The plan's 18,000 cells for the top is corrected to 45,000. The locked ceiling
of 36,000 cells allows 54,000 in the synthesized netlist, so the top stays
within the size check, but the planned figure in the specification's level
table is below the measured one.

4 Open
======

Timing in this run was the synthesis estimate only. The placed figures are in
the placement run records.
