# ===========================================================================
# gap_tracks.tcl  Track use in the channels beside the banks
# ===========================================================================

# Counts the nets whose vertical guides on M3 or M5 cross a cut line inside
# each channel beside the banks, against the tracks of both layers there,
# less the supply straps. Runs on a globally routed design.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}
set band_y0 [tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $banks { $box yMax }]]
set core [$block getCoreArea]
set edges [lsort -integer -unique [concat [$core xMin] [$core xMax] \
  [lmap box $banks { $box xMin }] [lmap box $banks { $box xMax }]]]

# Channels are the stretches between consecutive edges that no bank covers
set channels {}
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  set covered 0
  foreach box $banks {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend channels [list $x0 $x1]
  }
}

set cut_lines [list \
  near   [expr {$band_y0 + 2 * $units}] \
  middle [expr {($band_y0 + $band_y1) / 2}] \
  far    [expr {$band_y1 - 2 * $units}]]

# Straps on M3 and M5 inside each channel
set strap_width [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni {M3 M5} || [$box yMin] > $band_y0 || [$box yMax] < $band_y1} continue
      set index 0
      foreach channel $channels {
        lassign $channel x0 x1
        set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        if {$overlap > 0} {
          dict incr strap_width $index,$layer_name $overlap
        }
        incr index
      }
    }
  }
}

# Nets crossing each cut line of each channel vertically
set crossings [dict create]
foreach net [$block getNets] {
  set seen [dict create]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M3 M5}} continue
    set box [$guide getBox]
    if {[$box yMax] - [$box yMin] <= [$box xMax] - [$box xMin]} continue
    set index 0
    foreach channel $channels {
      lassign $channel x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        foreach {cut y} $cut_lines {
          if {[$box yMin] <= $y && [$box yMax] >= $y} {
            dict set seen $index,$cut 1
          }
        }
      }
      incr index
    }
  }
  foreach key [dict keys $seen] {
    dict incr crossings $key
  }
}

set report [open $reports_dir/gap_tracks.rpt w]
puts $report [format "%-8s %-16s %-7s %6s %7s %8s" channel x_um cut nets tracks use_pct]
set worst 0.0
set index 0
foreach channel $channels {
  lassign $channel x0 x1
  set tracks 0.0
  foreach layer_name {M3 M5} {
    set straps [expr {[dict exists $strap_width $index,$layer_name] ? [dict get $strap_width $index,$layer_name] : 0}]
    set pitch [[$tech findLayer $layer_name] getPitch]
    set tracks [expr {$tracks + double($x1 - $x0 - $straps) / $pitch}]
  }
  foreach {cut y} $cut_lines {
    set nets [expr {[dict exists $crossings $index,$cut] ? [dict get $crossings $index,$cut] : 0}]
    set use [expr {100.0 * $nets / $tracks}]
    set worst [expr {max($worst, $use)}]
    puts $report [format "%-8d %7.1f-%-8.1f %-7s %6d %7.0f %8.1f" $index \
      [expr {double($x0) / $units}] [expr {double($x1) / $units}] $cut $nets $tracks $use]
  }
  incr index
}
puts $report [format "worst gap track use %.1f%%" $worst]
close $report
utl::info FLW 401 [format "route: worst bank gap track use %.1f%%" $worst]
