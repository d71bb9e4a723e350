# ===========================================================================
# picture_columns.tcl  Placement picture with cells coloured by column
# ===========================================================================

source flow/top/config.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def [file normalize $::env(PICTURE_DEF)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/top/cones.tcl
source flow/partition/picture_legend.tcl

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

# Legend order, highlight group and text of each class. The fences of the
# partitions' queues alternate between two shades, so that the bands of one
# column can be told apart.
set classes {
  west_front  1   "West column front end: ingress, hash, crossbar"
  west_even   8   "West column, crossbar queue and request link of partitions 0, 2, 4, 6"
  west_odd    4   "West column, the same for partitions 1, 3, 5, 7"
  east_front  2   "East column front end: lane packer, spill lane, counters"
  east_even   0   "East column, merge queue of partitions 0, 2, 4, 6"
  east_odd    5   "East column, the same for partitions 1, 3, 5, 7"
  centre      3   "Centre: reset, gate control, clock root, gates loading both columns"
  spine       12  "Spine, gaps and edge strips: repeaters and clock buffers"
}
set class_groups [dict create]
foreach {class group text} $classes {
  dict set class_groups $class $group
}

# The columns end at the outer partitions' edges. The fences were taken off
# after global placement, so each cell is given the fence of its logic cone
# again, and cells that stand between the columns count to the spine unless
# they belong to the centre.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set column_west [tcl::mathfunc::min {*}$edges]
set column_east [tcl::mathfunc::max {*}$edges]

proc class_of_cell {inst} {
  set fence [cell_fence $inst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$fence ne "centre" && $x > $::column_west && $x < $::column_east} {
    return spine
  }
  if {[regexp {^(west|east)_(\d)$} $fence -> side index]} {
    return [expr {$index % 2 ? "${side}_odd" : "${side}_even"}]
  }
  return $fence
}

set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  dict lappend cells [class_of_cell $inst] $inst
}
foreach {class group text} $classes {
  set count [expr {[dict exists $cells $class] ? [llength [dict get $cells $class]] : 0}]
  utl::info FLW 72 [format "picture: %-10s %6d cells" $class $count]
}

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# The display controls are only at hand inside the viewer
proc draw_picture {} {
  dict for {class insts} $::cells {
    set group [dict get $::class_groups $class]
    foreach inst $insts {
      gui::highlight_inst [$inst getName] $group
    }
  }
  label_blocks
  set legend {}
  foreach {class group text} $::classes {
    lappend legend $group $text
  }
  draw_legend $legend "Cells by column and fence"

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  save_legend_image
}

gui::show draw_picture false
