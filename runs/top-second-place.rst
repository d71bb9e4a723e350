.. ===========================================================================
.. top-second-place.rst  Top placement and own clock trunk, second run
.. ===========================================================================

=====================================
Run Record: Top Second Placement
=====================================

1 Result
========

The top was placed and given its own clock trunk on the RTL in which every
crossing between the columns leaves and enters a register. Global route,
detailed route, GDS and sign-off were not run in this round. Setup still
fails by 1.3 ns at placement, and the clock tree misses its insertion
target.

2 Changes
=========

* Each partition's request link registers are spread over a band of rows
  16 um high in the west column, and its result input registers over one in
  the east column, two registers a row. In the west the easternmost
  partition's band lies next to the spine, in the east the westernmost one's.
  The bands span y = 138 to 266 um, where the first run packed all 768 links
  into 22 x 26 um.
* Link nets are held to M6 and M7 only where they cross the partitions. The
  nets that repair buffers leave inside a column (50,480) are set free again.
* rst_n enters the south edge under the middle gap, and both reset
  synchronizers, the root gate control and the capture controller are fixed
  at the spine centre. The reset block's later stages stay free. Fixing all
  of the reset block at the centre cost 780 ps on its die-wide reset.
* In func and capture modes the scan_in and scan_out ports take a false path
  with a written reason. They keep their full budget in shift mode.
* The clock runs from the port to a buffer in the spine, through the capture
  gate and the mux to a root buffer, then along a trunk of ten fixed BUFx16f
  on M6 and M7 to both columns. The trunk has a tap at each pair of partition
  root gates, and these gates stand at their partitions' clock pins. The
  tree builder works only below the trunk. Delay cells (HB4xp67) are then
  added to each partition branch and to the centre registers until they
  reach the median of the column registers.

3 Figures
=========

The figures below are at SS, from the flow's own timer.

==============================  ==========  ==========  ==========
Stage                           First run   This run    Note
==============================  ==========  ==========  ==========
Placement WNS (ps)              -441        -1,335      new RTL
rst_n against 1 ns (ps)         -423        +789
Clock tree WNS (ps)             -511        -1,427
Clock tree TNS (ns)             -105        -143
Clock tree hold (ps)            +1.0        +6.5
Latency, register pins (ps)     792-1,147   112-886
Partition branches (ps)         n/a         675-733     with 195 ps inside
==============================  ==========  ==========  ==========

The balance step reported the figures below.

::

  [INFO FLW-0051] clock: column registers 614 to 890 ps, aim 688 ps
  [INFO FLW-0052] clock: partition_5 3 delay cells, 675 ps
  [INFO FLW-0052] clock: partition_3 2 delay cells, 733 ps
  [INFO FLW-0052] clock: centre 6 delay cells, 700 ps

4 Open points
=============

* The floorplan still fixes the counter registers in the west column. The
  new RTL moves the counters wholly to the east, so the worst path
  (u_counters.response_valid to u_spill_lane.select_hash, -1.43 ns) crosses
  the die twice. The counter anchors must move to the east column.
* The column registers sit at 614 to 890 ps, over the 600 ps target. Of this,
  about 270 ps lies in each column's tree from its region gate, and a
  further 110 ps behind the inferred clock gates.
* The capture controller (112 ps) is not balanced. The counter gate (208 ps)
  and the partition gates take enables from registers near 700 ps, and this
  costs up to 500 ps of setup skew on those enables.
* Global and detailed route, GDS, the picture and sign-off were not run on
  this layout, so router violations and overflow were not measured.
