source flow/settings.tcl
source flow/library.tcl

open_stage 5_2_route
set ::clock_tree_built 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $report_dir/5_3_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/5_3_eco_before.spef
}
read_mode func
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE THE ECO
# Every cell that exists now is locked through legalization, so only the
# cells that the repair adds or resizes can move.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# REPAIR
remove_fillers
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 5 -skip_last_gasp \
  -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

# CHANGED CELLS AND THEIR NETS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
puts "timing ECO: [llength $changed] cells added or resized"
set masters {}
foreach inst $changed {
  dict incr masters [[$inst getMaster] getName]
}
puts "timing ECO: by master $masters"

# Fill goes back ahead of the router, as in the routing stage.
if {[llength $changed]} {
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement [lmap master $fill_masters {regsub {_L$} $master {_*}}]

# REROUTE
# The router keeps every wire that no change touched.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "timing ECO: [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
if {[dict size $nets]} {
  set_thread_count $threads
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
}
if {![design_is_routed -verbose]} {
  error "the timing ECO left open nets"
}

check_placement -verbose
global_connect
require_connected_supplies
save_stage 5_3_eco
