# Detailed routing of the nets that the B edit left without wires. It is
# entered with their guides from the incremental global route in place.
proc eco_b_reroute {nets report_dir} {
  if {[info exists ::env(ECO_B_ROUTE)] && !$::env(ECO_B_ROUTE)} {
    puts "ECO B: [llength $nets] nets left unrouted (ECO_B_ROUTE=0)"
    return
  }
  detailed_route -output_drc $report_dir/eco_b_route_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_B_ROUTE_ITERATIONS)
  set open {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "ECO B: [llength $open] nets still without wires: $open"
  }
  puts "ECO B: [llength $nets] nets routed, [detailed_route_num_drvs] violations left"
}
