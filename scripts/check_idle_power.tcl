source scripts/check_session.tcl

set window $::env(CHECK_WINDOW)
# The requirements set this target at the slow corner with the others.
open_check_database slow
set parasitics [load_parasitics]
set ::clock_tree_built [clock_tree_built]
read_mode func

# ACTIVITY
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
tee -quiet -variable annotation {report_activity_annotation}
set annotated 0
set pins 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "saif"} {
      set annotated $count
    }
  }
}
if {$pins == 0} {
  error "report_activity_annotation gave no pin counts:\n$annotation"
}

# POWER BY GROUP
# design_power gives internal, switching, leakage and total power of the whole
# design, then of the sequential, combinational, clock, macro and pad groups.
# The macro view has its power groups stripped, so macro power reads 0 here.
report_power
set groups [sta::design_power [sta::find_scene slow]]
if {[llength $groups] != 24} {
  error "design_power gave [llength $groups] numbers, 24 expected"
}
set total [expr {1e3 * [lindex $groups 3]}]
set clock [expr {1e3 * [lindex $groups 15]}]
set macro [expr {1e3 * [lindex $groups 19]}]
set pad [expr {1e3 * [lindex $groups 23]}]
puts [format "POWER %s total_mw %.4f cells_mw %.4f macro_mw %.4f clock_mw %.4f annotated_pct %.2f parasitics %s" \
  $window $total [expr {$total - $macro - $pad}] $macro $clock [expr {100.0 * $annotated / $pins}] $parasitics]
exit 0
