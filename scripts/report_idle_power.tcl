source scripts/check_session.tcl

# Idle and busy power by cell class, on the database copy and the two window
# activities that check-idle-power leaves in its work folder. A report, not a
# check: it answers where the idle power goes. Classes follow the names that
# the flow gives its cells, and the rest of the block is one class.
set saif_dir $::env(CHECK_SAIF_DIR)
foreach window {busy idle} {
  if {![file exists $saif_dir/$window.saif]} {
    error "$saif_dir/$window.saif is missing: run make check-idle-power first"
  }
}
# The requirements set this target at the slow corner with the others.
open_check_database slow
set parasitics [load_parasitics]
set ::clock_tree_built [clock_tree_built]
read_mode func
set scene [sta::find_scene slow]

proc cell_class {name master} {
  foreach {pattern class} {
    clock_balance* balance
    clock_split*   split
    clkbuf*        root_tree
    clock_gate_buffer* gate_buffer
    clock_eco*     clock_eco
    delaybuf*      clock_eco
    hold*          hold
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  if {[string match ICG* $master]} {
    return icg
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return flop
  }
  return other
}

set classes {balance split root_tree gate_buffer clock_eco icg flop hold other}
set cells [get_cells *]
set report {}
foreach window {busy idle} {
  sta::unset_power_activity
  read_saif -scope $::env(CHECK_SCOPE) $saif_dir/$window.saif
  foreach class $classes {
    set count($class) 0
    set active($class) 0
    set power($class) {0.0 0.0 0.0 0.0}
  }
  foreach inst $cells {
    set class [cell_class [get_full_name $inst] [get_property $inst ref_name]]
    set figures [sta::instance_power $inst $scene]
    incr count($class)
    # A cell counts as active above 0.2 uW, about a tenth of a toggling
    # BUFx4's power at 900 MHz.
    if {[lindex $figures 3] > 2e-7} {
      incr active($class)
    }
    set sum {}
    foreach a $power($class) b $figures {
      lappend sum [expr {$a + $b}]
    }
    set power($class) $sum
  }
  set design [expr {1e3 * [lindex [sta::design_power $scene] 3]}]
  set total 0.0
  foreach class $classes {
    set total [expr {$total + 1e3 * [lindex $power($class) 3]}]
  }
  # The classes must add up to the design's own total.
  if {abs($total - $design) > 1e-3 * $design} {
    error "$window: the classes add up to $total mW, the design to $design mW"
  }
  lappend report [format "%s total_mw %.4f parasitics %s" $window $design $parasitics]
  foreach class $classes {
    lassign $power($class) internal switching leakage sum
    lappend report [format "%s %-11s cells %6d active %6d internal_mw %.4f switching_mw %.4f leakage_mw %.4f total_mw %.4f share_pct %.1f" \
      $window $class $count($class) $active($class) [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
      [expr {1e3 * $leakage}] [expr {1e3 * $sum}] [expr {100e3 * $sum / $design}]]
  }
}
set file [open $::env(CHECK_REPORT) w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
exit 0
