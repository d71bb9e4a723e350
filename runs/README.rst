.. ===========================================================================
.. README.rst  Table of layout and sign-off runs
.. ===========================================================================

===================
Izoard-AJF Runs
===================

1 Run table
===========

Each run that decided something is listed below with the stage it reached.
Slacks are at SS for setup and at FF for hold, from the flow's own timer
unless the stage is a sign-off run. Overflow counts gcell edges over their free
tracks. DRC counts router violations, and for sign-off runs also the deck's
markers. Area is the die area of the level.

=====================================  =========  ===============  ========  ========  ========  ========  =======  ===========  =============================
Run                                    Level      Stage reached    WNS ps    TNS ns    Hold ps   Overflow  DRC      Area um2     Record
=====================================  =========  ===============  ========  ========  ========  ========  =======  ===========  =============================
Trial synthesis                        both       synthesis        n/a       n/a       n/a       n/a       n/a      n/a          trial-synthesis.rst
First RTL, placement                   partition  placement        -699      n/a       n/a       n/a       n/a      33,997       partition-first-route.rst
Forwarding rework, placement           partition  placement        +47.6     0         n/a       n/a       n/a      33,997       partition-first-route.rst
Forwarding rework, global route        partition  global route     -35.9     -0.78     n/a       0         n/a      33,997       partition-first-route.rst
Write-stage RTL, routed                partition  sign-off         +80.3     0         +10.2     0         0        33,997       partition-first-route.rst
Stand-in partition views               top        placement        -669      -445      n/a       n/a       n/a      302,330      top-first-place.rst
Real views, link registers fixed       top        detailed route   -530      -206      -41       6         162,952  326,301      top-first-place.rst
Registered crossings, own trunk        top        clock tree       -1,427    -143      +6.5      n/a       n/a      326,301      top-second-place.rst
Partition bench added                  partition  sign-off         +80.3     0         +10.2     0         0        33,997       partition-signoff.txt
Column fences                          top        placement        +64       0         n/a       n/a       n/a      326,301      top-third-place.rst
Fences by cone, routed                 top        detailed route   -178.7    -8.8      +0.7      0         0        326,301      top-third-place.rst
Timing ECO on the routed top           top        ECO route        -4.5      -0.01     +8.2      n/a       54,504   326,301      top-third-place.rst
Useful skew, round A                   top        detailed route   -127.4    -11.7     +3.1      0         0        326,301      top-fourth-route.rst
Skew and pin drivers, round B          top        detailed route   -43.2     -5.0      +7.2      0         0        326,301      top-fourth-route.rst
Round B, whole sign-off                top        sign-off         -45.5     -5.4      +1.3      0         7,651    326,301      top-signoff.txt
Shallow tree, link budgets             partition  sign-off         +65.7     0         +2.6      0         0        33,997       partition-signoff.txt
Designed trunks, no spine cut          top        detailed route   +2.7      n/a       +7.0      0         140,519  326,303      top-fifth-route.rst
Designed trunks, spine M6 cut          top        detailed route   -35.9     -0.29     +6.5      0         0        326,303      top-fifth-route.rst
Designed trunks, whole sign-off        top        sign-off         -62.0     -1.18     -10.4     0         7,439    326,303      top-signoff.txt
Base rebuilt on a new machine          partition  sign-off         +65.7     0         +2.6      0         0        33,997       partition-signoff.txt
Round F, repair ECO                    top        ECO route        +27.5     0         +10.8     n/a       0        326,303      top-sixth-route.rst
Round F, whole sign-off                top        sign-off         -19.6     -0.02     -8.9      0         7,439    326,303      top-signoff.txt
Clock balance on routed wires          top        ECO placement    -130.1    -19.8     -160.0    n/a       n/a      326,303      top-sixth-route.rst
Round F, second repair ECO             top        ECO route        -10.0     -0.01     +10.8     n/a       0        326,303      top-sixth-route.rst
Second repair ECO, sign-off timing     top        sign-off         -25.5     -0.04     pass      n/a       n/a      326,303      top-sixth-route.rst
Stepping B ECO, sign-off subset        partition  sign-off         +2.3      0         +1.8      n/a       0        33,997       eco-b-partition.rst
Round 3, trials with buffering         top        ECO route        n/a       n/a       n/a       10,552    76,744   326,303      top-eco-round3.rst
Round 3, repair ECO by sizing          top        ECO route        +5.6      0         +10.7     n/a       0        326,303      top-eco-round3.rst
Round 3, last repair, own extraction   top        ECO route        -18.0     n/a       +10.7     n/a       0        326,303      top-eco-round3.rst
Round 3, last repair, OpenROAD's       top        ECO route        +3.2      0         +10.3     n/a       0        326,303      top-eco-round3.rst
Round 3, sign-off timing               top        sign-off         -13.6     -0.45     +10.3     n/a       n/a      326,303      top-signoff.txt
Stepping B patch at the bank           partition  sign-off         +23.1     0         +2.2      n/a       0        33,997       eco-b-partition.rst
Round 4, last repair with buffering    top        ECO route        n/a       n/a       n/a       n/a       20,359   326,303      top-fix-round4.rst
Round 4, last repair by sizing         top        ECO route        +14.7     0         +4.4      n/a       0        326,303      top-fix-round4.rst
Round 4, whole sign-off                top        sign-off         +15.1     0         +4.2      0         7,439    326,303      top-signoff.txt
Round 4, stepping B whole sign-off     top        sign-off         +15.1     0         +4.2      0         7,439    326,303      top-b-signoff.txt
Round 5, first chains                  top        ECO route        +20.3     0         -4.7      n/a       0        326,303      top-skew-round5.rst
Round 5, flat-timing ECO               top        ECO route        +20.3     0         +10.0     n/a       0        326,303      top-skew-round5.rst
Round 5, whole sign-off                top        sign-off         +14.9     0         +1.1      0         7,439    326,303      top-signoff.txt
Round 5, stepping B whole sign-off     top        sign-off         +14.9     0         +1.1      0         7,439    326,303      top-b-signoff.txt
Repaired RTL, partition                partition  sign-off         +83.2     0         +9.8      0         0        33,997       partition-signoff.txt
Repaired RTL, stepping B ECO           partition  sign-off         +27.1     0         +8.6      n/a       0        33,997       partition-b-signoff.txt
Repaired RTL, top, stock placement     top        global route     -543.2    -1.85     n/a       5,651     n/a      326,303      partition-repair.rst
Top placement keeps the netlist        top        ECO route        +27.5     0         +9.8      0         0        326,303      partition-repair.rst
Repaired RTL, top whole sign-off       top        sign-off         -1,215.3  -9,950    +2.4      0         7,071    326,303      top-signoff.txt
Repaired RTL, stepping B top           top        sign-off         -1,215.3  -9,950    +2.4      0         7,071    326,303      top-b-signoff.txt
Views with parasitics, top flow        top        ECO route        -27.5     -0.09     +10.8     0         0        326,303      top-views-margin.rst
Same, slack alone in sign-off          top        sign-off         -1,492.5  -11,030   +0.3      n/a       n/a      326,303      top-views-margin.rst
Margin stage, link sizing              top        ECO route        +1.1      0         +10.8     n/a       15,080   326,303      top-views-margin.rst
Margin stage, kept                     top        ECO route        +1.7      0         +10.8     n/a       0        326,303      top-views-margin.rst
Margin stage, whole sign-off           top        sign-off         -1,489.5  -10,980   +0.6      0         6,959    326,303      top-signoff.txt
Margin stage, stepping B top           top        sign-off         -1,489.5  -10,980   +0.6      0         6,959    326,303      top-b-signoff.txt
Early links and scan_en tree           top        ECO route        +6.1      0         +9.1      n/a       0        326,303      top-links-enable.rst
Same, sign-off stopped (electrical)    top        sign-off         -382.4    -5,651    +9.2      n/a       n/a      326,303      top-links-enable.rst
Limits stage                           top        ECO route        +6.2      0         +9.1      n/a       0        326,303      top-links-enable.rst
Limits stage, whole sign-off           top        sign-off         -380.8    -5,622    +9.2      0         6,945    326,303      top-signoff.txt
Limits stage, stepping B top           top        sign-off         -380.8    -5,622    +9.2      0         6,945    326,303      top-b-signoff.txt
Empty build folder, partition          partition  sign-off         +83.2     0         +9.8      0         0        33,997       clean-build.rst
Empty build folder, stepping B ECO     partition  sign-off         +27.1     0         +8.6      n/a       0        33,997       clean-build.rst
Empty build folder, top                top        sign-off         -380.8    -5,622    +9.2      0         6,945    326,303      clean-build.rst
Empty build folder, stepping B top     top        sign-off         -380.8    -5,622    +9.2      0         6,945    326,303      clean-build.rst
Port registers' clock stage            top        ECO route        +6.2      0         +9.1      n/a       0        326,303      top-ports.rst
make signoff, partition                partition  sign-off         +83.2     0         +9.8      0         0        33,997       partition-signoff.txt
make signoff, stepping B ECO           partition  sign-off         +27.1     0         +8.6      n/a       0        33,997       partition-b-signoff.txt
make signoff, top                      top        sign-off         -380.7    -5,618    +9.0      0         6,945    326,303      top-signoff.txt
Same layout, stepping B top            top        sign-off         -380.7    -5,618    +9.0      0         6,945    326,303      top-b-signoff.txt
=====================================  =========  ===============  ========  ========  ========  ========  =======  ===========  =============================

2 Sign-off excerpts
===================

partition-signoff.txt holds the verdict lines of the partition's whole
sign-off runs on the routed layout above, partition-b-signoff.txt those of
the stepping B partition, top-signoff.txt those of the top's whole runs on
its routed layouts from commit f4dbaa0 to the layout of commit d48cf61, newest
first, and top-b-signoff.txt those of the stepping B top.
