# ===========================================================================
# floorplan.tcl  Partition core, macros, taps, pins and power grid
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_CORES)

read_libraries
read_verilog $results_dir/synth.v
link_design $design_name
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ===========================================================================
# Scan flops
# ===========================================================================

# The core is sized on the scan netlist, so the swap comes first
set scan_swap [file join [file dirname [info script]] .. scan swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
} else {
  utl::warn FLW 101 "floorplan: no scan swap script, the core is sized without scan flops"
}

# ===========================================================================
# Core size
# ===========================================================================

proc instance_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::units * $::units)}
}

set banks {}
set bloom {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [instance_area $inst]}]
    switch [[$inst getMaster] getName] {
      fakeram_256x128 {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend banks [list $index $inst]
      }
      fakeram_256x64 {
        set bloom $inst
      }
    }
  } else {
    set cell_area [expr {$cell_area + [instance_area $inst]}]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] % 2 != 0 || $bloom eq ""} {
  utl::error FLW 102 "floorplan: [llength $banks] banks and [expr {$bloom ne ""}] Bloom macro found"
}

set site_width 0.054
set row_height 0.270
set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

utl::info FLW 103 [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# ===========================================================================
# Bank band
# ===========================================================================

# Banks stand unrotated in back-to-back pairs, R0 on the left with its pins
# facing west and MY on the right with its pins facing east, so that every
# gap between pairs is entered by two pin edges. rd_out lies at the bottom
# of each pin edge, toward the spine. The outer channels see one pin edge
# each and get half the width of an inner gap.
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($units)}]
set bank_height [expr {[$bank_master getHeight] / double($units)}]
set pair_count  [expr {[llength $banks] / 2}]
set gap_width   [expr {($core_width - 2 * $pair_count * $bank_width) / $pair_count}]

# The band starts on a multiple of 2.16 um, which is a whole number of rows
# (0.27) and of M4 tracks (0.048), so the bank pins sit on M4 tracks
proc snap {value step} {
  expr {$step * round($value / $step)}
}
set band_y0 [snap [expr {$core_y0 + $near_band_height}] 2.16]
set band_y1 [expr {$band_y0 + $bank_height}]

set pair_x0 {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [snap [expr {$core_x0 + $gap_width / 2 + $pair * ($gap_width + 2 * $bank_width)}] 0.216]
  lappend pair_x0 $x
  set left  [lindex $banks [expr {2 * $pair}]]
  set right [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName]  -location [list $x $band_y0] -orientation R0
  place_macro -macro_name [$right getName] -location [list [expr {$x + $bank_width}] $band_y0] -orientation MY
}

# ===========================================================================
# Bloom macro
# ===========================================================================

# Under the first pair, clear of the pins in the middle of the spine edge,
# with its pins facing the centre where the requests enter and a channel
# above it for the read buses
set bloom_master [$bloom getMaster]
set bloom_height [expr {[$bloom_master getHeight] / double($units)}]
set bloom_x      [lindex $pair_x0 0]
set bloom_y      [snap [expr {$band_y0 - $near_channel - $bloom_height}] 2.16]
place_macro -macro_name [$bloom getName] -location [list $bloom_x $bloom_y] -orientation MY

foreach inst [concat $banks [list $bloom]] {
  $inst setPlacementStatus FIRM
}

# ===========================================================================
# Halos, rows and taps
# ===========================================================================

# Halos keep cells off the pin edges
set halo [expr {round($macro_halo * $units)}]
foreach inst [concat $banks [list $bloom]] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# The gap mouths take the bank buses in and out: soft blockages keep the
# global placement out of them so that the wires can fan out, and leave
# them to buffers and legalization
set edge_clearance 1.0
set channels [list [list $core_x0 [lindex $pair_x0 0]]]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set left_edge [expr {[lindex $pair_x0 $pair] + 2 * $bank_width}]
  if {$pair + 1 < $pair_count} {
    lappend channels [list $left_edge [lindex $pair_x0 [expr {$pair + 1}]]]
  } else {
    lappend channels [list $left_edge $core_x1]
  }
}
foreach channel $channels {
  lassign $channel x0 x1
  set x0 [expr {max($core_x0 + $edge_clearance, $x0 - $macro_halo)}]
  set x1 [expr {min($core_x1 - $edge_clearance, $x1 + $macro_halo)}]
  create_blockage -region [list $x0 [expr {$band_y0 - $mouth_depth}] $x1 $band_y0] -soft
  create_blockage -region [list $x0 $band_y1 $x1 [expr {$band_y1 + $mouth_depth}]] -soft
}

# ===========================================================================
# Pins
# ===========================================================================

# All pins on the spine edge, grouped by interface: requests left of the
# centre, clock, reset and test in the middle, results to the right
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  lsort -dictionary $names
}

set pin_groups [list \
  [port_names req_*] \
  [concat [port_names clk_core] [port_names rst_n] [port_names scan_en] \
          [port_names scan_in*] [port_names scan_out*] [port_names stat_idle]] \
  [port_names res_*]]

set pin_count [llength [concat {*}$pin_groups]]
set group_space [expr {8 * $pin_pitch}]
set pin_span [expr {($pin_count - 1) * $pin_pitch + 2 * $group_space}]
# Pins start on an M5 track (offset 0.012, pitch 0.048)
set pin_x [expr {[snap [expr {($die_x1 - $pin_span) / 2}] 0.048] + 0.012}]
foreach group $pin_groups {
  foreach name $group {
    place_pin -pin_name $name -layer $pin_layer -location [list [format %.3f $pin_x] 0] -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_pitch}]
  }
  set pin_x [expr {$pin_x - $pin_pitch + $group_space}]
}

# ===========================================================================
# Power grid
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M3, M4 and M5. The M5 straps are the
# partition's supply pins and run over the banks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# Back-to-back banks meet at a seam where both macros' M4 rails end. An M5
# strap pair over a seam gets no via there and crowds the two pin edges, so
# the M5 offset is moved to the phase that stays farthest from every seam.
set seams [lmap x $pair_x0 { expr {$x + $bank_width} }]
set m5_pitch [dict get $m5_strap pitch]
set m5_span  [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set best_offset [dict get $m5_strap offset]
set best_clearance -1.0
for {set offset 0.0} {$offset < $m5_pitch} {set offset [expr {$offset + 0.048}]} {
  set clearance $m5_pitch
  foreach seam $seams {
    set phase [expr {fmod($seam - $core_x0 - $offset, $m5_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m5_pitch}]
    }
    # distance from the seam to the nearer end of the strap pair
    set distance [expr {$phase <= $m5_span ? -1.0 : min($phase - $m5_span, $m5_pitch - $phase)}]
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
dict set m5_strap offset [format %.3f $best_offset]
utl::info FLW 104 [format "floorplan: M5 strap offset %.3f um, %.2f um clear of the bank seams" $best_offset $best_clearance]

foreach {layer strap} [list M3 $m3_strap M4 $m4_strap M5 $m5_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# The macros' supply pins are M4 rails: the M5 straps meet them. Across the
# gaps the halo reaches the next bank, so M3 and M4 straps stay out of the
# channels, which hold no rows.
set gap_halo [expr {$gap_width / 2 + 0.5}]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [$bank_master getName] \
  -halo [list $gap_halo $macro_halo $gap_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
define_pdn_grid -name bloom -voltage_domains CORE -macro -cells [$bloom_master getName] -halo $macro_halo
add_pdn_connect -grid bloom -layers {M4 M5}

pdngen

# ===========================================================================
# Results
# ===========================================================================

report_design_area
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
write_sdc $results_dir/floorplan.sdc
