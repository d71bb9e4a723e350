# ===========================================================================
# picture.tcl  Layout and congestion pictures from a DEF
# ===========================================================================

# PICTURE_DEF names the layout and PICTURE_OUT the picture. PICTURE_MARKERS
# optionally names the global router's congestion report, whose crowded
# gcells are drawn as markers over the macros and cells.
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
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
  }
  save_image -resolution 0.1 [file normalize $::env(PICTURE_OUT)]
}

gui::show draw_picture false
