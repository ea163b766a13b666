source flow/settings.tcl
source flow/library.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
open_stage $stage
read_mode $mode
require_constrained $mode
estimate_parasitics -placement

# TIMING BY CORNER
set prefix $report_dir/${stage}_$mode
set summary [open ${prefix}_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set wns [sta::worst_slack_scene $scene $side]
    set tns [sta::total_negative_slack_scene_cmd $scene $side]
    puts $summary [format "%-5s %-4s %s wns_ps %.1f tns_ps %.1f" $mode $corner \
      [expr {$side eq "max" ? "setup" : "hold "}] [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  }
}

# Placement report of its own utilization: standard cells, taps and macros over the core.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / [$core dx] / [$core dy]}]]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
puts $summary [format "standard_cells %d" $cells]
puts $summary [format "slvt_percent %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.txt
check_setup -verbose > ${prefix}_check_setup.txt
report_design_area > ${prefix}_area.txt
