source scripts/check_session.tcl

set database $::env(CHECK_SOURCE)
set report_path $::env(CHECK_REPORT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set corner_name [dict get $corner_libs $corner]
set item "$mode/$corner_name"

open_check_database $corner
set block [ord::get_db_block]
set faults {}

# PARASITICS
# The first session extracts a routed database and leaves the result in
# CHECK_SPEF for the sessions that follow it.
set spef $::env(CHECK_SPEF)
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} else {
  set parasitics [load_parasitics]
  if {$parasitics eq "extracted"} {
    write_spef $spef
  }
}

# CONSTRAINTS
# The SDC is sourced as written. The flow's read_mode tightens the clock path
# limit to its own repair target, which is not the limit judged here.
set sdc constraints/${design}_$mode.sdc
set ::clock_tree_built 1
source $sdc
set clock_limits [dict create]
set handle [open $sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks\s+(\S+)\]} $line -> limit clock]} {
    dict set clock_limits $clock $limit
  }
}
close $handle
if {![dict size $clock_limits]} {
  error "$sdc sets no clock path transition limit"
}
report_worst_slack -max > /dev/null

# TIMER LIMITS
# report_check_types lists the pins over the Liberty's limits and the SDC's
# design-wide ones. This OpenSTA leaves out the clock path limit, which the
# walk below checks. A line that is neither a heading, a rule nor a violation
# stops the check.
set listing [file rootname $report_path].types.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $listing
set kind ""
set violations [dict create slew {} capacitance {} fanout {}]
set handle [open $listing]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
    continue
  }
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
    continue
  }
  if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
    dict lappend violations $kind [list $pin $limit $value]
    continue
  }
  error "report_check_types line not understood: $line"
}
close $handle

# CLOCK PATHS
# Every pin from a clock's source port through buffers, inverters and clock
# gates to the register and macro clock pins, with its slew against the
# SDC's clock path limit.
proc pin_slew_ps {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  return [get_property $pin slew_max]
}

set clock_pins [dict create]
set gates 0
dict for {clock limit} $clock_limits {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "clock $clock has [llength $sources] sources, not one port"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "the source port of clock $clock is missing"
  }
  set nets [list [$port getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set clock_pins $name [list $clock $limit]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
          set output [$inst findITerm GCLK]
          dict set clock_pins "[$inst getName]/GCLK" [list $clock $limit]
          lappend nets [$output getNet]
        }
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        dict set clock_pins "[$inst getName]/[[$output getMTerm] getName]" [list $clock $limit]
        lappend nets [$output getNet]
      }
    }
  }
}
if {$gates == 0} {
  lappend faults "no clock gate found on the clock paths, so the walk did not reach the tree"
}

set clock_over {}
dict for {name entry} $clock_pins {
  lassign $entry clock limit
  set slew [pin_slew_ps $name]
  if {$slew > $limit} {
    lappend clock_over [list $name $limit $slew]
  }
}
set clock_over [lsort -real -decreasing -index 2 $clock_over]

# ITEMS
proc worst_pins {entries scale unit} {
  set text {}
  foreach entry [lrange [lsort -real -decreasing -index 2 $entries] 0 1] {
    lassign $entry pin limit value
    lappend text [format "%s %.4g%s (at most %.4g)" [string map {\\ {}} $pin] [expr {$value * $scale}] $unit [expr {$limit * $scale}]]
  }
  return [join $text ", "]
}

set timer_slew [dict get $violations slew]
set timer_names [lmap entry $timer_slew {lindex $entry 0}]
set missed 0
foreach entry $clock_over {
  if {[lindex $entry 0] ni $timer_names} {
    incr missed
  }
}
set slew_pins [expr {[llength $timer_slew] + $missed}]
if {$slew_pins} {
  lappend faults [format "slew/%s: %d pins over; worst %s; %d are over the SDC's limit on clock paths" \
    $item $slew_pins [worst_pins [concat $timer_slew $clock_over] 0.001 { ns}] [llength $clock_over]]
}
foreach {kind scale unit} {capacitance 0.001 { pF} fanout 1 {}} {
  set entries [dict get $violations $kind]
  if {[llength $entries]} {
    lappend faults [format "%s/%s: %d pins over; worst %s" $kind $item [llength $entries] \
      [worst_pins $entries $scale $unit]]
  }
}

set clock_slews {}
dict for {name entry} $clock_pins {
  lappend clock_slews [list $name [pin_slew_ps $name]]
}
set clock_slews [lsort -real -decreasing -index 1 $clock_slews]
lassign [lindex $clock_slews 0] worst_clock_pin worst_clock

set report [open $report_path w]
puts $report "database $database"
puts $report "mode $mode"
puts $report "corner $corner_name"
puts $report "parasitics $parasitics"
puts $report "clock_path_pins [dict size $clock_pins]"
puts $report "clock_gates $gates"
puts $report [format "clock_path_slew_worst_ps %.1f %s" $worst_clock $worst_clock_pin]
puts $report "clock_path_pins_over [llength $clock_over]"
puts $report "clock_path_pins_over_not_in_timer_list $missed"
puts $report "slew_pins_over $slew_pins"
puts $report "capacitance_pins_over [llength [dict get $violations capacitance]]"
puts $report "fanout_pins_over [llength [dict get $violations fanout]]"
foreach entry [lrange $clock_slews 0 9] {
  puts $report [format "clock_path_slowest %s %.1f" {*}$entry]
}
foreach entry $clock_over {
  puts $report [format "clock_over %s %.1f %.1f" {*}$entry]
}
foreach kind {slew capacitance fanout} {
  foreach entry [dict get $violations $kind] {
    puts $report "${kind}_over $entry"
  }
}
puts $report "faults [llength $faults]"
close $report

puts [format "%s: %d clock path pins, worst %.1f ps at %s" $item [dict size $clock_pins] $worst_clock $worst_clock_pin]
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL electrical-$mode-$corner_name"
  exit 1
}
puts "CHECK PASS electrical-$mode-$corner_name"
exit 0
