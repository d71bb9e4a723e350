# ===========================================================================
# route.tcl  Top-level global route and repair on its wires
# ===========================================================================

source flow/top/config.tcl

read_db $build_dir/4_cts.odb
read_timing_views {slow fast}
read_constraints 1
apply_routing_layers
set block [ord::get_db_block]
hold_link_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dbu   [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set spine_low  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < [[$block getDieArea] yMax] / 2 ? [$box yMax] : [continue]}}]] / double($dbu)}]
set spine_high [expr {[tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > [[$block getDieArea] yMax] / 2 ? [$box yMin] : [continue]}}]] / double($dbu)}]
set row_west   [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}]
set row_east   [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}]
set_global_routing_region_adjustment [list $row_west $spine_low $row_east $spine_high] \
  -layer M6 -adjustment $spine_m6_adjustment
global_route \
  -guide_file $build_dir/5_route.guide \
  -congestion_iterations $route_iterations \
  -congestion_report_file $build_dir/reports/5_route_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

# Design rules were repaired at placement and behind the tree. Repaired
# again on the routes, the long links over the partitions took 27,700
# buffers against coupling, which no limit asks for, and lost 2 ns.
estimate_parasitics -global_routing
report_corners 5_route_before_repair
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

# The route after repair is kept even where it overflows, so that detailed
# routing and sign-off show where; the overflow is reported below
global_route \
  -guide_file $build_dir/5_route.guide \
  -congestion_iterations $route_iterations \
  -congestion_report_file $build_dir/reports/5_route_congestion.rpt \
  -allow_congestion

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners 5_route
report_wire_length -global_route -summary > $build_dir/reports/5_route_wires.rpt
write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
