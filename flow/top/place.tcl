# ===========================================================================
# place.tcl  Top-level placement around the fixed partitions
# ===========================================================================

source flow/top/config.tcl

read_db $build_dir/2_power.odb
read_timing_views
read_constraints
apply_routing_layers
set block [ord::get_db_block]

# The long links are priced and later routed on M6 and M7
set_net_routing -layers $link_layers [get_nets [link_nets]]

# ---------------------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------------------

# The first pass is by wire length alone, so scan_en has no buffers yet when
# the chains are stitched by location. The timed pass then places afresh
# with the scan wires; from the first pass's places it came out 250 ps worse.
source flow/top/columns.tcl
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding

set ::scan_exclude    {*capture_control* *capture_gate*}
set ::scan_chain_file $build_dir/scan_chains.txt
source flow/scan/stitch.tcl
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
remove_column_fences

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# Long wires get repeaters every max_wire_length. The links run along the
# spine, where their repeaters stand.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
hold_link_layers

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
