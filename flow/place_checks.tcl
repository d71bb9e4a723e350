# ===========================================================================
# place_checks.tcl  Constraint, macro and supply checks on a placed block
# ===========================================================================

# Inputs from the environment: CHECK_DB, CHECK_SDC, SIGNOFF_MODE, LIB_FILES,
# ADDITIONAL_LIBS. Every miss is counted, and the session stops with an error
# at the end if any was found.
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# ===========================================================================
# Constraints
# ===========================================================================

# Unmatched names in the SDC are caught from the log by the make rule, since
# the timer reports them as warnings only.
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# ===========================================================================
# Macros
# ===========================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}

foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# ===========================================================================
# Supplies
# ===========================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are not on a supply net"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
  }
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures > 0} {
  utl::error FLW 901 "place checks: $failures failed"
}
puts "place checks: every check passed"
