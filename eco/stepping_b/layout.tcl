# ===========================================================================
# layout.tcl  Stepping B patch on the routed base partition
# ===========================================================================

source [file join [file dirname [info script]] .. .. flow partition config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries $::env(CORNERS)
read_db $::env(BASE_DIR)/final.odb
read_constraints 1

set_routing_layers -signal M2-M5 -clock M2-M5
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_limit $::env(CHAIN_LIMIT)

proc is_null {object} {
  return [expr {$object eq "NULL" || $object eq ""}]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Every signal net's pins with their places, to find the nets to route again
proc pin_places {} {
  set places [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[$inst getOrient]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Logic cells that drive nothing
proc unloaded_cells {} {
  set result {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {![is_null $net] && [load_count $net] > 0} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend result $inst
    }
  }
  return $result
}

remove_fillers
set places_before [pin_places]
set unloaded_before [lmap inst [unloaded_cells] { $inst getName }]
global_route -start_incremental

# ===========================================================================
# Patch
# ===========================================================================

proc patch_net {name} {
  set net [$::block findNet $name]
  if {[is_null $net]} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc patch_pin {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {[is_null $inst]} {
    utl::error FLW 701 "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {[is_null $iterm]} {
    utl::error FLW 702 "eco: $inst_name has no pin $pin"
  }
  if {![is_null [$iterm getNet]]} {
    $iterm disconnect
  }
  $iterm connect [patch_net $net_name]
}

set new_cells {}
set new_flops {}
set rewired 0
set patch_file [open $::env(PATCH_FILE)]
foreach line [split [read $patch_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell - flop {
      lassign $words kind name master_name
      set master [$db findMaster $master_name]
      if {[is_null $master]} {
        utl::error FLW 703 "eco: library cell $master_name is not loaded"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      if {$kind eq "flop"} {
        lappend new_flops $inst
      }
    }
    connect {
      patch_pin {*}[lrange $words 1 3]
    }
    rewire {
      patch_pin {*}[lrange $words 1 3]
      incr rewired
    }
    port {
      lassign $words kind port net_name
      set bterm [$block findBTerm $port]
      $bterm disconnect
      $bterm connect [patch_net $net_name]
      incr rewired
    }
    default {
      utl::error FLW 704 "eco: can't read patch line $line"
    }
  }
}
close $patch_file
utl::info FLW 705 "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops, $rewired pins moved"

# Gates that the patch left without loads, repeatedly, but none that
# drove nothing in the base already
set removed 0
while 1 {
  set dead {}
  foreach inst [unloaded_cells] {
    if {[$inst getName] ni $unloaded_before} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ![is_null [$iterm getNet]]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 706 "eco: $removed cells removed without loads"

# ===========================================================================
# Places of the new cells
# ===========================================================================

# Each new cell starts at the mean place of the cells and pins on its nets,
# new cells by their places of the pass before, and legalization then takes
# it to the nearest free sites
proc mean_place {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_null $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      lassign [dict get $placed [$cell getName]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
               [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach pass {1 2 3 4} {
  foreach inst $new_cells {
    set point [mean_place $inst $placed]
    if {[llength $point]} {
      dict set placed [$inst getName] $point
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 707 "eco: new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ===========================================================================
# Clock leaves of the new flops
# ===========================================================================

# A leaf is free of clock gates when buffers and inverters alone lead from
# its driver back to the clock port
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[$master isSequential] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ![is_null [$iterm getNet]]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

set base_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend base_flops $inst
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaf_state [dict create]
foreach flop $new_flops {
  set nearest [lsort -integer -index 0 [lmap other $base_flops { list [distance $flop $other] $other }]]
  set leaf ""
  foreach entry $nearest {
    set clock [[[lindex $entry 1] findITerm CLK] getNet]
    if {[is_null $clock]} continue
    set name [$clock getName]
    if {![dict exists $leaf_state $name]} {
      dict set leaf_state $name [ungated_leaf $clock]
    }
    if {[dict get $leaf_state $name]} {
      set leaf $clock
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 708 "eco: no ungated clock leaf for [$flop getName]"
  }
  [$flop findITerm CLK] connect $leaf
  utl::info FLW 709 "eco: [$flop getName] on clock leaf [$leaf getName]"
}

# ===========================================================================
# Scan chains
# ===========================================================================

# Each new flop goes into the chain of the nearest chain flop, just ahead
# of it, while that chain stays within the limit
proc chain_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set chains [dict create]
set chain_of [dict create]
set chain_order {}
set chain_file [open $::env(BASE_DIR)/scan_chains.txt]
set chain ""
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> chain length inverting]} {
    lappend chain_order $chain
    dict set chains $chain {}
  } elseif {$line ne "" && [string index $line 0] ne "#"} {
    dict lappend chains $chain $line
    dict set chain_of [chain_name $line] $chain
  }
}
close $chain_file

foreach flop $new_flops {
  set nearest [lsort -integer -index 0 [lmap other $base_flops {
    if {![dict exists $chain_of [$other getName]]} continue
    list [distance $flop $other] $other
  }]]
  set joined 0
  foreach entry $nearest {
    set next [lindex $entry 1]
    set chain [dict get $chain_of [$next getName]]
    set members [dict get $chains $chain]
    if {[llength $members] + 1 > $chain_limit} continue
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    set plain [string map {\\ ""} [$next getName]]
    set at [lsearch -exact $members $plain]
    dict set chains $chain [linsert $members $at [string map {\\ ""} [$flop getName]]]
    dict set chain_of [$flop getName] $chain
    utl::info FLW 710 "eco: [$flop getName] in chain $chain ahead of $plain"
    set joined 1
    break
  }
  if {!$joined} {
    utl::error FLW 711 "eco: no chain within $chain_limit flops near [$flop getName]"
  }
}

set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# chain index, length, inverting; then its flops from scan_in to scan_out"
foreach chain $chain_order {
  set members [dict get $chains $chain]
  set length [llength $members]
  if {$length > $chain_limit} {
    utl::error FLW 712 "eco: chain $chain holds $length flops"
  }
  puts $chain_file "chain $chain $length [expr {$length % 2}]"
  foreach name $members {
    puts $chain_file $name
  }
}
close $chain_file

# ===========================================================================
# Legalization of the new cells alone
# ===========================================================================

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ===========================================================================
# Incremental route
# ===========================================================================

set places_after [pin_places]
set rerouted 0
dict for {name pins} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {![is_null $wire]} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 713 "eco: $rerouted nets routed again"

global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/layout_congestion.rpt
detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top \
  -droute_end_iter $route_iterations \
  -output_drc $reports_dir/layout_drc.rpt \
  -verbose 1
set antenna_count [check_antennas -report_file $reports_dir/layout_antenna.rpt]
utl::info FLW 714 "eco: $antenna_count antenna violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The final stage reads the patched layout as the base reads its detailed
# route
write_db $results_dir/detail.odb
write_def $results_dir/detail.def

# ===========================================================================
# Timing on extracted parasitics
# ===========================================================================

# Extraction drops the router's patches, so it comes after the database
# and DEF are written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/detail.spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports_dir/layout_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/layout_hold.rpt
report_corners layout
