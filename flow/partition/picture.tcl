# ===========================================================================
# picture.tcl  Layout and congestion pictures from a DEF
# ===========================================================================

# PICTURE_DEF names the layout and PICTURE_OUT the picture. PICTURE_MARKERS
# optionally names the global router's congestion report, whose crowded
# gcells are drawn as markers over the macros and cells. PICTURE_RESOLUTION
# gives microns per pixel, and PICTURE_ROUTING=1 draws the signal wires.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file normalize $::env(PICTURE_DEF)]

set markers ""
if {[info exists ::env(PICTURE_MARKERS)] && $::env(PICTURE_MARKERS) ne ""} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Congestion" \
    [file normalize $::env(PICTURE_MARKERS)]]
}

# The display controls are only at hand inside the viewer
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::markers ne ""} {
    gui::select_marker_category $::markers
  } else {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M2" visible false
    gui::set_display_controls "Nets/*" visible true
    set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
    gui::set_display_controls "Nets/Signal" visible $routing
    gui::set_display_controls "Nets/Clock" visible $routing
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
  }
  set resolution 0.1
  if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
  }
  save_image -resolution $resolution [file normalize $::env(PICTURE_OUT)]
}

gui::show draw_picture false
