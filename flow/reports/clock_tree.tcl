# ===========================================================================
# clock_tree.tcl  Clock arrival at every register through the hierarchy
# ===========================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set clock  [get_clocks clk_core]
set period [get_property $clock period]

# ---------------------------------------------------------------------------
# Arrival at each register clock pin
# ---------------------------------------------------------------------------

# Each register counts at the middle of its early and late arrival, so the
# OCV derates do not widen the skew. Macros and clock gates are no sinks of
# the tree.
set registers 0
set unclocked {}
set insertion 0.0
array set lowest {}
array set highest {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {[regexp {^S?DFFL} [get_property $cell ref_name]]} {
    set edge fall
    set offset [expr {$period / 2.0}]
  } else {
    set edge rise
    set offset 0.0
  }
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  incr registers
  set middle [expr {($early + $late) / 2.0 - $offset}]
  set insertion [expr {max($insertion, $late - $offset)}]

  # Per level: the top, or the partition instance
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_partition_\d+)/} $name -> instance] ? $instance : "top"}]
  if {![info exists lowest($level)] || $middle < [lindex $lowest($level) 0]} {
    set lowest($level) [list $middle $name]
  }
  if {![info exists highest($level)] || $middle > [lindex $highest($level) 0]} {
    set highest($level) [list $middle $name]
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

puts "REPORT registers $registers"
puts "REPORT unclocked [llength $unclocked] [lrange $unclocked 0 4]"
foreach level [lsort [array names lowest]] {
  puts [format "REPORT level %s %.1f %.1f %s %s" $level \
          [lindex $lowest($level) 0] [lindex $highest($level) 0] [lindex $lowest($level) 1] [lindex $highest($level) 1]]
}
puts [format "REPORT insertion_ps %.1f" $insertion]
report_clock_latency -clock clk_core -digits 1
