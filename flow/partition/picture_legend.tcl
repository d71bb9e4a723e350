# ===========================================================================
# picture_legend.tcl  Labels, legend and image area for layout pictures
# ===========================================================================

# Colours of the viewer's highlight groups, in group order
set highlight_colours {
  #00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff
  #ffa500 #800080 #bfff00 #008080 #ffc0cb #8b4513 #4b0082 #40e0d0
}

# Microns per pixel, and the text size in pixels
set picture_resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set picture_resolution $::env(PICTURE_RESOLUTION)
}
set text_size 13

# The legend stands east of a square die and below a wide one
set legend_side east
if {[info exists ::env(PICTURE_LEGEND)]} {
  set legend_side $::env(PICTURE_LEGEND)
}
set legend_area {0.0 0.0}

# Short names of the macros and partitions
proc block_label {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_bank\[(\d+)\]} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^u_partition_(\d+)$} $name -> index]} {
    return "partition $index"
  }
  return [expr {[string match u_bloom* $name] ? "Bloom" : $name}]
}

# Each macro or partition is left unfilled and named at its centre
proc label_blocks {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      label_box [$inst getBBox] [block_label [$inst getName]]
    }
  }
}

# A label at the centre of a box given in database units
proc label_box {box text} {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  add_label -position [list $x $y] -anchor center -color white -size $::text_size $text
}

# One line for each highlight group, with a title line, east of the die or
# below it. The swatch takes the group's colour and the text stays white,
# since some groups are dark.
proc draw_legend {entries title} {
  set die   [$::block getDieArea]
  set step  [expr {1.6 * $::text_size * $::picture_resolution}]
  if {$::legend_side eq "east"} {
    set x [expr {[$die xMax] / double($::dbu) + 2 * $step}]
    set y [expr {[$die yMax] / double($::dbu) - $step}]
  } else {
    set x [expr {[$die xMin] / double($::dbu) + $step}]
    set y [expr {[$die yMin] / double($::dbu) - 1.5 * $step}]
  }
  set chars [string length $title]
  add_label -position [list $x $y] -anchor "left center" -color white -size $::text_size $title
  set y [expr {$y - 1.5 * $step}]
  foreach {group text} $entries {
    add_label -position [list $x $y] -anchor "left center" -color [lindex $::highlight_colours $group] \
      -size $::text_size "\u25a0"
    add_label -position [list [expr {$x + $step}] $y] -anchor "left center" -color white -size $::text_size $text
    set y [expr {$y - $step}]
    set chars [expr {max($chars, [string length $text] + 2)}]
  }
  if {$::legend_side eq "east"} {
    set ::legend_area [list [expr {3 * $step + $chars * 0.7 * $::text_size * $::picture_resolution}] 0.0]
  } else {
    set ::legend_area [list 0.0 [expr {[$die yMin] / double($::dbu) - $y}]]
  }
}

# The die and the legend beside it, and on request the die alone at a
# given width in pixels
proc save_legend_image {} {
  set die    [$::block getDieArea]
  set margin [expr {4 * $::picture_resolution}]
  lassign $::legend_area east south
  set area [list [expr {-$margin}] [expr {-$margin - $south}] \
    [expr {[$die xMax] / double($::dbu) + max($margin, $east)}] [expr {[$die yMax] / double($::dbu) + $margin}]]
  save_image -area $area -resolution $::picture_resolution [file normalize $::env(PICTURE_OUT)]
  if {[info exists ::env(PICTURE_SMALL)] && $::env(PICTURE_SMALL) ne ""} {
    set area [list [expr {-$margin}] [expr {-$margin}] \
      [expr {[$die xMax] / double($::dbu) + $margin}] [expr {[$die yMax] / double($::dbu) + $margin}]]
    save_image -area $area -width $::env(PICTURE_SMALL_WIDTH) [file normalize $::env(PICTURE_SMALL)]
  }
}
