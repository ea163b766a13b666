source flow/settings.tcl
source flow/library.tcl

open_stage 5_1_grt {}

# FILL
# Decaps and fillers go in ahead of the router, because a decap placed after
# it can break spacing to the wires over it. Each flavor has its own implant
# layer, so the fill of every flavor is offered.
filler_placement [lmap master $fill_masters {regsub {_L$} $master {_*}}]
check_placement -verbose
global_connect

# DETAILED ROUTING
# The kit's technology LEF has no antenna rules, so there is no antenna
# repair loop after routing; check_antennas still runs and is reported.
set_thread_count $threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS)
check_antennas -report_file $report_dir/5_2_route_antennas.rpt

# A net left open here would only show at sign-off, so the stage stops on it.
if {![design_is_routed -verbose]} {
  error "detailed routing left open nets"
}

global_connect
save_stage 5_2_route
