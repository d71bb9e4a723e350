# ===========================================================================
# columns.tcl  Fence regions that hold the columns' logic together
# ===========================================================================

# Global placement keeps each cell in the fence of its logic cone
# (cones.tcl). Left free, the placer drew whole crossbar queues toward the
# reset register and into the spine, and spread each queue over the column's
# height. The fences are stacked from the spine outward in the order of the
# link bands and sized by cell area.

source flow/top/cones.tcl

# ---------------------------------------------------------------------------
# Fence outlines
# ---------------------------------------------------------------------------

set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set row_west   [expr {[tcl::mathfunc::min {*}$edges] / double($dbu) - $partition_halo}]
set row_east   [expr {[tcl::mathfunc::max {*}$edges] / double($dbu) + $partition_halo}]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set column_low  $core_margin
set column_high [expr {$die_height - $core_margin}]

# The columns' heights follow the fences' cell areas
set fence_area [dict create]
foreach name $fence_names {
  dict set fence_area $name 0.0
}
set assignment {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$master getType] ne "CORE"} continue
  set fence [cell_fence $inst]
  lappend assignment $inst $fence
  dict set fence_area $fence [expr {[dict get $fence_area $fence] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Stacked from the spine outward in the order of the link bands: in the west
# the upper row's partitions 3 to 0 and the lower row's 7 to 4, in the east
# 0 to 3 and 4 to 7
set spine_level [expr {$die_height / 2}]
set fence_boxes [dict create]
foreach {side x_low x_high upper_order lower_order} [list \
    west $core_margin $row_west {3 2 1 0} {7 6 5 4} \
    east $row_east [expr {$die_width - $core_margin}] {0 1 2 3} {4 5 6 7}] {
  set total 0.0
  foreach name $fence_names {
    if {[string match ${side}_* $name]} {
      set total [expr {$total + [dict get $fence_area $name]}]
    }
  }
  set unit [expr {($column_high - $column_low) / $total}]
  set half [expr {[dict get $fence_area ${side}_front] * $unit / 2}]
  dict set fence_boxes ${side}_front [list $x_low [expr {$spine_level - $half}] $x_high [expr {$spine_level + $half}]]
  set upper [expr {$spine_level + $half}]
  foreach index $upper_order {
    set height [expr {[dict get $fence_area ${side}_$index] * $unit}]
    dict set fence_boxes ${side}_$index [list $x_low $upper $x_high [expr {min($upper + $height, $column_high)}]]
    set upper [expr {$upper + $height}]
  }
  set lower [expr {$spine_level - $half}]
  foreach index $lower_order {
    set height [expr {[dict get $fence_area ${side}_$index] * $unit}]
    dict set fence_boxes ${side}_$index [list $x_low [expr {max($lower - $height, $column_low)}] $x_high $lower]
    set lower [expr {$lower - $height}]
  }
}
set root_x [expr {[lindex [[$block findInst u_clock_root.u_root_mux.u_mux] getLocation] 0] / double($dbu)}]
dict set fence_boxes centre [list [expr {$root_x - $spine_window / 2}] [expr {$spine_level - $spine_width / 2}] \
                                  [expr {$root_x + $spine_window / 2}] [expr {$spine_level + $spine_width / 2}]]

# ---------------------------------------------------------------------------
# Regions and groups
# ---------------------------------------------------------------------------

set fence_groups [dict create]
foreach name $fence_names {
  set region [odb::dbRegion_create $block fence_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [dict get $fence_boxes $name] {expr {round($value * $dbu)}}]
  dict set fence_groups $name [odb::dbGroup_create $region fence_$name]
}
foreach {inst fence} $assignment {
  [dict get $fence_groups $fence] addInst $inst
}
foreach name $fence_names {
  lassign [dict get $fence_boxes $name] x_low y_low x_high y_high
  utl::info FLW 31 [format "fences: %-10s %5d cells, %7.1f um2, x %5.1f to %5.1f, y %5.1f to %5.1f um" $name \
    [llength [[dict get $fence_groups $name] getInsts]] [dict get $fence_area $name] $x_low $x_high $y_low $y_high]
}

# The fences serve global placement only; repair and legalization work
# without them
proc remove_column_fences {} {
  foreach name $::fence_names {
    set group  [$::block findGroup fence_$name]
    set region [$::block findRegion fence_$name]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
