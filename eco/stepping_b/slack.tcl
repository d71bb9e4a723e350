# ===========================================================================
# slack.tcl  Setup slack of every net of the routed base
# ===========================================================================

source [file join [file dirname [info script]] .. .. flow partition config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries $::env(CORNERS)
read_db $::env(BASE_DIR)/final.odb
read_constraints 1

# The base's own extraction, read back as its ECO stage does
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BASE_DIR)/final.spef
}

# The patch reuses base nets with setup slack to spare before the others,
# and of those the nearest
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(SLACK_FILE) w]
puts $out "# net, worst setup slack in ps at the driver, driver centre in um; written by eco/stepping_b/slack.tcl"
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      set slack 1e9
    }
    set box [[$iterm getInst] getBBox]
    puts $out [format "%s %.1f %.2f %.2f" [$net getName] $slack \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
}
close $out
