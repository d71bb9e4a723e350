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
