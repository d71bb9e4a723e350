# ===========================================================================
# eco_route.tcl  Legalize and route again what a routed-top ECO changed
# ===========================================================================

# Shared by the last repair (fix.tcl) and the round 5 flat-timing ECO
# (skew.tcl, outside the build).
# Each ECO takes the fillers out, notes every net's pins and every placed
# cell's size, edits the netlist between eco_begin and eco_end, and leaves
# the rest of the layout as it was: only new cells and cells of a new size
# move, and only nets whose pins changed are routed again.

# Every signal net's pins with the cell, size, place and orientation of each
proc pin_places {} {
  set places [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getMaster]@[$inst getLocation]@[$inst getOrient]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

proc eco_begin {} {
  remove_fillers
  set ::eco_before [pin_places]
  set ::eco_routed_cells {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend ::eco_routed_cells $inst [[$inst getMaster] getName]
    }
  }
  foreach {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Only new cells and cells of a new size may move
proc eco_legalize {} {
  foreach {inst master} $::eco_routed_cells {
    if {[[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst master} $::eco_routed_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_end {stage drc_report} {
  set after [pin_places]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $pins} continue
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 65 "$stage: $rerouted nets routed again"

  global_route -end_incremental -allow_congestion
  detailed_route \
    -bottom_routing_layer $::route_bottom \
    -top_routing_layer $::route_top \
    -output_drc $drc_report \
    -droute_end_iter $::route_iterations
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
}
