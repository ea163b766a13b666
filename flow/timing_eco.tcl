source flow/settings.tcl
source flow/library.tcl

# The first round starts from the clock ECO's database. A second round starts
# from the first one's result and its own extraction, because the reroute of
# the touched nets can move their loads by several fF.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_clock"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
open_stage $eco_from
set ::clock_tree_built 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The extraction comes from the report session of the clock ECO stage, which
# does not save its database: extracting here would order every wire of the
# block and drop the router's patches from the database this stage saves.
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/${eco_from}_func.spef
}
read_mode func
foreach corner {slow fast} {
  foreach side {max min} {
    set wns [sta::worst_slack_scene [sta::find_scene $corner] $side]
    puts [format "timing ECO: before, %s %s wns %.1f ps" $corner $side [sta::time_sta_ui $wns]]
  }
}

# STATE BEFORE THE ECO
set before [eco_snapshot $block]

# FILL OUT
# The fill goes back with the masters of the routing stage, which places the
# same cells in every gap that no new or resized cell has reached.
remove_fillers
global_route -start_incremental

# REPAIR
# The wires are extracted here, so the margin covers only the reroute of the
# touched nets. The flow's 12 ps hold margin found 4,356 endpoints on the
# routed database and ran out of buffers (RSZ-0060).
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $eco_margin_ps -repair_tns 100 -max_passes 5 -skip_last_gasp \
  -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $eco_margin_ps -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Every cell that existed before is locked, so only new and resized cells move.
set changed [eco_changed_insts $block $before]
puts "timing ECO: [llength $changed] cells added or resized"
set masters {}
foreach inst $changed {
  dict incr masters [[$inst getMaster] getName]
}
puts "timing ECO: by master $masters"
set movable {}
foreach inst $changed {
  dict set movable $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# FILL BACK
filler_placement [lmap master $fill_masters {regsub {_L$} $master {_*}}]
check_placement -verbose
global_connect

# NETS TO REROUTE
set nets [eco_touched_nets $block $before]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "timing ECO: [llength $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/${eco_to}_congestion.rpt
save_stage ${eco_to}_repair
