# ===========================================================================
# power.tcl  Top-level power grid from the M9 bumps to the partitions
# ===========================================================================

source flow/top/config.tcl

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails and M5 straps serve the cells in the columns and the spine. M6 and M7
# are sparse, because the crossbar and result links cross the partitions on
# them. M8 and M9 form the mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# ---------------------------------------------------------------------------
# Column straps
# ---------------------------------------------------------------------------

# The columns hold the top's logic, densest at the spine's level. With the
# core grid alone their rails reached an M5 strap only every 5.4 um and their
# M6 straps ran up to 11 um to an M7 strap, so both layers get straps
# halfway between the core grid's over the columns. Both run vertically,
# so the horizontal wires that leave the columns keep their M6 tracks.
set core      [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set columns [list \
  west $core_west [expr {[tcl::mathfunc::min {*}$edges] / double($dbu) - $partition_halo}] \
  east [expr {[tcl::mathfunc::max {*}$edges] / double($dbu) + $partition_halo}] $core_east]

# Strap pairs on the strap's own lattice that fit between two edges
proc add_column_straps {layer strap west east} {
  dict with strap {}
  set first [expr {$offset + ceil(($west - $::core_west - $offset + $width / 2) / $pitch) * $pitch}]
  set last  [expr {$east - $::core_west - 1.5 * $width - $spacing}]
  set count [expr {int(floor(($last - $first) / $pitch)) + 1}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $first -number_of_straps $count
  return $count
}

foreach {side west east} $columns {
  foreach {layer strap} [list M5 $column_m5_strap M7 $column_m7_strap] {
    set count [add_column_straps $layer $strap $west $east]
    utl::info FLW 32 [format "power: %d %s strap pairs over the %s column, %.2f to %.2f um" \
      $count $layer $side $west $east]
  }
}

# The kit's V6 and V8 arrays break cut spacing at the default pitch, so the
# cuts between M6 and M7 and between M8 and M9 are spread.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Partition supply pins
# ---------------------------------------------------------------------------

# A partition's M5 straps are its supply pins. The top's M6 straps pass over
# them and drop onto each crossing.
define_pdn_grid -name partition -macro -cells izoard_partition -voltage_domains CORE \
  -orient {R0 MX} -halo [lrepeat 4 $partition_halo] -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Bump points
# ---------------------------------------------------------------------------

# Bumps sit on a 40 um lattice for each net, VDD and VSS offset by half a
# pitch in both directions. A bump's feed points are the M9 straps of its net
# under its 16 um pad. The list is what sign-off takes as power sources.
set pad_half   [expr {$bump_pad / 2}]
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_file  [open $build_dir/bumps.txt w]
foreach {net_name start} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  set net [$block findNet $net_name]
  set points 0
  for {set y $start} {$y < $die_height - $pad_half} {set y [expr {$y + $bump_pitch}]} {
    for {set x $start} {$x < $die_width - $pad_half} {set x [expr {$x + $bump_pitch}]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
            continue
          }
          set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          if {abs($center - $x) <= $pad_half} {
            puts $bump_file [format "%s M9 %.3f %.3f" $net_name $center $y]
            incr points
          }
        }
      }
    }
  }
  utl::info FLW 30 "power: $points feed points on $net_name"
}
close $bump_file

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db  $build_dir/2_power.odb
write_def $build_dir/2_power.def
