source flow/settings.tcl
source flow/library.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set source_sdc constraints/${design}_$mode.sdc
set target_sdc $views/${design}_${mode}_$corner.sdc
read_db $::env(VIEWS_DB)
read_kit_liberty [list $corner]
read_spef -corner $corner $views/${design}_$corner.spef

# PROJECT CONSTRAINTS
# The SPEF is read again after the SDC, since a load set after it is timed
# wrongly until then.
set ::clock_tree_built 1
source $source_sdc
read_spef -corner $corner $views/${design}_$corner.spef
sta::worst_slack_cmd max
array set chosen [array get ::clock_arrival::chosen]
if {[array size chosen] != 1} {
  error "$source_sdc should set its port budgets from one at_mean_arrival call, found [array size chosen]"
}
set label [lindex [array names chosen] 0]
regexp {^([^,]+),(.*)$} $label -> clock reference
set vertex [lindex [$chosen($label) vertices] 0]
foreach side {min max} {
  set times [::clock_arrival::edges $vertex rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} {
    error "no $side arrival of $clock at $reference"
  }
  set arrival($side) [sta::time_sta_ui [dict get $times $key]]
}
set mean [mean_clock_arrival $clock]

# RESOLVED BUDGETS
# OpenSTA takes the reference flop's late clock arrival for a -max delay and
# its early one for a -min delay, on inputs and outputs alike. An input delay
# starts at that arrival, and an output delay is met against it.
proc resolve {command side budget} {
  global arrival
  set offset [expr {$command eq "set_input_delay" ? $arrival($side) : -$arrival($side)}]
  return [format %.2f [expr {$budget + $offset}]]
}

# HAND-OFF SDC
set input [open $source_sdc]
set text [read $input]
close $input
set lines {}
set skip 0
foreach line [split [string trimright $text \n] \n] {
  if {$skip} {
    if {[string trim $line] eq "\}"} {
      set skip 0
    }
    continue
  }
  if {[regexp {^\s*source\s} $line] || [regexp {^\s*set\s+outside\s} $line]} {
    continue
  }
  if {[regexp {^set scan_flops } $line]} {
    continue
  }
  if {[regexp {^if \{\[llength \$scan_flops\]\}} $line]} {
    set skip 1
    lappend lines "set_case_analysis 1 \[get_pins -of_objects \[get_cells -hierarchical -filter \"ref_name =~ SDFH*\"\] -filter \"name == SE\"\]"
    continue
  }
  if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
    set skip 1
    lappend lines "set_propagated_clock \[get_clocks $clock\]"
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$outside -(max|min) ([-0-9.]+)(.*)$} $line \
         -> indent command space side budget rest]} {
    set line "$indent$command$space-clock $clock -$side [resolve $command $side $budget]$rest"
  }
  if {$line eq "# WEST EDGE, INGRESS AND RESPONSE"} {
    lappend lines "# PORT BUDGETS" \
      "# The project's budgets count from the mean clock arrival at the registers," \
      "# and the delays below from the clock edge at the clk pin. An input delay is" \
      "# the budget plus the clock arrival at the reference flop, late for -max and" \
      "# early for -min. An output delay is the budget less the same arrival." \
      "# Reference flop: $reference" \
      [format "# Its clock arrival: %.2f ps late, %.2f ps early (mean over the registers %.2f ps)" \
        $arrival(max) $arrival(min) $mean] ""
  }
  if {$line eq "" && [lindex $lines end] eq ""} {
    continue
  }
  lappend lines $line
}
set result [join $lines \n]
foreach word {outside at_mean_arrival mean_clock_arrival clock_tree_built scan_flops /opt/signoff} {
  if {[string first $word $result] >= 0} {
    error "$target_sdc would still hold '$word'"
  }
}
set output [open $target_sdc w]
puts $output "# Written by flow/handoff_sdc.tcl from $source_sdc and the routed database, $corner corner."
puts $output ""
puts $output $result
close $output

# REFERENCE TIMING
# The view check times the hand-off netlist, SPEF and this SDC and compares
# with these figures, which come from the project's own constraints.
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set report [open $::env(VIEWS_CHECK)/${design}_${mode}_$corner.timing w]
foreach delay {max min} {
  puts $report "$delay all [worst_slack $delay]"
  puts $report "$delay from_inputs [worst_slack $delay -from $inputs]"
  puts $report "$delay to_outputs [worst_slack $delay -to $outputs]"
}
close $report
puts "wrote $target_sdc, reference $reference at $arrival(max) ps late, $arrival(min) ps early, mean $mean ps"
