source flow/settings.tcl
source flow/library.tcl

# The tree is balanced at the clock tree stage on placement estimates, and
# the routed arrivals move by up to 30 ps from them (runs, records 20 and 21).
# This stage reads the routed arrivals from the extraction and mends the
# branches that left the window around the register mean: a late branch
# loses a balance buffer or gets a buffer beside its far gate, and an early
# macro clock pin gets delay buffers. Only the touched nets are
# rerouted, as in the timing ECO that follows.
open_stage 5_2_route {slow}
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $report_dir/5_2_route_func.spef
read_mode func

set late_limit_ps   20.0                  ;# a branch whose every sink is later than this is mended
set early_limit_ps -20.0                  ;# a macro clock pin earlier than this gets delay
set early_register_limit_ps -16.0         ;# no mend takes a sink below this
set delay_step_ps   24.0                  ;# a BUFx4 in a chain at SS (runs, record 16)
# On record 30's layout a buffer beside the gate made every branch whose gate
# stood 20 to 33 um away later by up to 7 ps, and every one 42 um or more
# away earlier by 3 to 18 ps (runs, record 31).
set far_gate_um     40.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# ARRIVALS
# Midway between the early and the late arrival, so that the derates cancel,
# as the project's clock check measures them.
report_worst_slack -max > /dev/null
set clock_pins [dict create]
set macro_clock_ports {}
foreach port [get_lib_pins */$macro_master/*] {
  if {[get_property $port is_clock]} {
    lappend macro_clock_ports [get_name $port]
  }
}
foreach pin [sta::all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *]] {
  if {[get_property $pin lib_pin_name] in $macro_clock_ports} {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
}

proc arrival_ps {iterm} {
  global clock_pins
  if {![dict exists $clock_pins $iterm]} {
    return ""
  }
  set vertex [lindex [[dict get $clock_pins $iterm] vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# The same for any pin of the tree.
proc pin_arrival_ps {pin} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# SINKS BELOW EACH TREE CELL
# One walk from the clk port gives every sink and, for every buffer and gate,
# the sinks below it.
proc walk_tree {} {
  global block below
  set below [dict create]
  set sinks {}
  set stack [list [list [[$block findBTerm clk] getNet] {}]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net above
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])} {
        lappend sinks $iterm
        foreach cell $above {
          dict lappend below $cell $iterm
        }
        continue
      }
      set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
      if {[is_gate $inst] && $iterm ne [$inst findITerm CLK]} {
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stack [list [$output getNet] [concat $above [list [$inst getName]]]]
      }
    }
  }
  return $sinks
}

proc offsets {sinks} {
  set times [dict create]
  set registers {}
  set untimed {}
  foreach sink $sinks {
    set time [arrival_ps $sink]
    if {$time eq ""} {
      lappend untimed "[[$sink getInst] getName]/[[$sink getMTerm] getName] ([[[$sink getInst] getMaster] getName])"
      continue
    }
    dict set times $sink $time
    if {![[[$sink getInst] getMaster] isBlock]} {
      lappend registers $time
    }
  }
  if {[llength $untimed]} {
    puts "clock ECO: [llength $untimed] clock pins without an arrival, left out: [lrange $untimed 0 9]"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  dict for {sink time} $times {
    dict set times $sink [expr {$time - $mean}]
  }
  return [list $mean $times]
}

proc spread {times} {
  set values [dict values $times]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set sinks [walk_tree]
lassign [offsets $sinks] mean offset
lassign [spread $offset] low high
puts [format "clock ECO: before, %d sinks from %.1f to %.1f ps around the register mean of %.1f ps, skew %.1f ps" \
  [llength $sinks] $low $high $mean [expr {$high - $low}]]

# What taking a balance buffer out saves is its own delay, input to output,
# read before any change: the 24 ps of a chain link on placement estimates was
# 34.6 ps for one routed buffer before two wait-list gates (runs, record 31).
set balance_delay [dict create]
foreach cell [dict keys $below] {
  if {[string match clock_balance_* $cell]} {
    set from [pin_arrival_ps [get_pins $cell/A]]
    set to [pin_arrival_ps [get_pins $cell/Y]]
    if {$from ne "" && $to ne ""} {
      dict set balance_delay $cell [expr {$to - $from}]
    }
  }
}

# Sinks behind a branch mended already are left to that fix.
set mended [dict create]
proc min_offset {cell} {
  global below offset mended
  set values {}
  foreach sink [dict get $below $cell] {
    if {[dict exists $mended $sink]} {
      return -1000.0
    }
    if {[dict exists $offset $sink]} {
      lappend values [dict get $offset $sink]
    }
  }
  if {![llength $values]} {
    return -1000.0
  }
  return [tcl::mathfunc::min {*}$values]
}

# The earliest register offset and the latest offset of any sink below a
# cell, or nothing when a sink is mended already or none is timed. A macro
# pin taken early is mended below with delay buffers, so only registers count
# for the earliest.
proc offset_range {cell} {
  global below offset mended
  set registers {}
  set values {}
  foreach sink [dict get $below $cell] {
    if {[dict exists $mended $sink]} {
      return {}
    }
    if {[dict exists $offset $sink]} {
      lappend values [dict get $offset $sink]
      if {![[[$sink getInst] getMaster] isBlock]} {
        lappend registers [dict get $offset $sink]
      }
    }
  }
  if {![llength $values]} {
    return {}
  }
  set earliest [expr {[llength $registers] ? [tcl::mathfunc::min {*}$registers] : 1000.0}]
  return [list $earliest [tcl::mathfunc::max {*}$values]]
}

proc inst_xy_um {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# A gate drives the wire to its output buffer itself, and the clock tree
# stage sizes the gates on placement estimates, which can read a routed gate
# wire about a quarter low (runs, record 32). Gates whose output, or whose
# buffer's input, is over gate_slew_limit_ps at SS on the routed extraction
# are found here, before any change, and get a buffer beside the gate below,
# as a far gate does, to keep the SDC's 90 ps clock path limit.
set gate_slew_limit_ps 80.0
set slow_gate_wires [dict create]
foreach cell [dict keys $below] {
  if {![string match clock_gate_buffer_* $cell]} {
    continue
  }
  set gate [driver_of [[$block findInst $cell] findITerm A]]
  if {$gate eq "NULL" || ![is_gate $gate]} {
    continue
  }
  set slew [expr {max([get_property [get_pins $cell/A] slew_max],
                      [get_property [sta::find_pin "[$gate getName]/GCLK"] slew_max])}]
  if {$slew > $gate_slew_limit_ps} {
    dict set slow_gate_wires $cell $slew
  }
}

set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

# LATE BRANCHES
# A gate's output buffer sits at its registers' centre, so a gate placed far
# from them drives the long wire itself (an ICGx2 gave 117 ps of slew over
# 54 um). Such a gate gets a second buffer beside it, which drives the long
# wire. Moving the buffer there instead left the long wire on the leaf net,
# which the global router keeps on M2 and M3, and 87 register clock pins
# broke sign-off's 60 ps clock slew at TT. A nearer late gate is left as it
# is: an ICGx4 in place of 30 such gates moved no sink at either end of the
# window, and its larger footprint shorted two held M2 wires (runs, record 31).
#
# A balance buffer whose latest sink is late is taken out of its chain, its
# loads joined to its input, when its earliest register stays at or after
# early_register_limit_ps: on record 30's layout the read clock of a macro
# came 41.1 ps after the mean behind four balance buffers that also fed its
# write clock at +13.8 ps, and the rule that all its sinks be late kept them
# (runs, record 31).
set far_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set moved 0

proc gate_side_buffer {cell inst gate} {
  global block far_buffer_master moved below mended
  incr moved
  set gate_net [[$inst findITerm A] getNet]
  set buffer [odb::dbInst_create $block $far_buffer_master "clock_eco_gate_buffer_$moved"]
  set net [odb::dbNet_create $block "clock_eco_gate_net_$moved"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $net
  set gate_box [$gate getBBox]
  $buffer setLocation [$gate_box xMax] [$gate_box yMin]
  $buffer setPlacementStatus PLACED
  foreach sink [dict get $below $cell] {
    dict set mended $sink 1
  }
}
set removed 0
foreach cell [lsort -dictionary [dict keys $below]] {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![string match clock_gate_buffer_* $cell] || [min_offset $cell] < $late_limit_ps} {
    continue
  }
  set gate [driver_of [$inst findITerm A]]
  if {$gate eq "NULL" || ![is_gate $gate]} {
    continue
  }
  lassign [inst_xy_um $inst] x y
  lassign [inst_xy_um $gate] gate_x gate_y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance <= $far_gate_um} {
    continue
  }
  puts [format "clock ECO: %s (sinks from %+.1f ps) %.1f um from its gate %s gets a buffer beside the gate" \
    $cell [min_offset $cell] $distance [$gate getName]]
  gate_side_buffer $cell $inst $gate
}
foreach cell [lsort -dictionary [dict keys $slow_gate_wires]] {
  set inst [$block findInst $cell]
  set gate [driver_of [$inst findITerm A]]
  if {$gate eq "NULL" || ![is_gate $gate]} {
    continue
  }
  lassign [inst_xy_um $inst] x y
  lassign [inst_xy_um $gate] gate_x gate_y
  puts [format "clock ECO: %s (gate wire at %.1f ps at SS, %.1f um) gets a buffer beside its gate %s" \
    $cell [dict get $slow_gate_wires $cell] [expr {abs($x - $gate_x) + abs($y - $gate_y)}] [$gate getName]]
  gate_side_buffer $cell $inst $gate
}
foreach cell [lsort -dictionary [dict keys $below]] {
  set inst [$block findInst $cell]
  # A chain's wide last link stays, so that no BUFx4 is left to drive its loads.
  if {$inst eq "NULL" || ![string match clock_balance_* $cell] || [$inst getMaster] ne $delay_master} {
    continue
  }
  set range [offset_range $cell]
  if {![llength $range] || ![dict exists $balance_delay $cell] || [lindex $range 1] < $late_limit_ps
      || [lindex $range 0] - [dict get $balance_delay $cell] < $early_register_limit_ps} {
    continue
  }
  set saved [dict get $balance_delay $cell]
  set input_net [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  set output_net [$output getNet]
  puts [format "clock ECO: %s (registers from %+.1f ps, sinks to %+.1f ps, %.1f ps) taken out, %d loads joined to %s" \
    $cell {*}$range $saved [expr {[llength [$output_net getITerms]] - 1}] [$input_net getName]]
  foreach sink [dict get $below $cell] {
    if {[dict exists $offset $sink]} {
      dict set offset $sink [expr {[dict get $offset $sink] - $saved}]
    }
  }
  foreach load [$output_net getITerms] {
    if {$load ne $output} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}

# EARLY REGISTERS
# With the far gates mended, the latest registers stay 32 to 37 ps after the
# mean at SS and the earliest reach 25 ps before it (runs, record 25), so the
# window is closed from below as well: a leaf buffer whose registers all come
# earlier than early_register_limit_ps gets one delay buffer at its input.
set delayed 0
set leaf_drivers {}
foreach sink $sinks {
  if {[[[$sink getInst] getMaster] isBlock]} {
    continue
  }
  set driver [driver_of $sink]
  if {$driver ne "NULL"} {
    dict lappend leaf_drivers [$driver getName] $sink
  }
}
dict for {name leaf_sinks} $leaf_drivers {
  set driver [$block findInst $name]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  # A buffer that drives anything besides these registers (another buffer,
  # a gate, a macro pin) is not a leaf and is left alone.
  set loads [expr {[llength [[[$driver getFirstOutput] getNet] getITerms]] - 1}]
  if {$loads != [llength $leaf_sinks]} {
    continue
  }
  set times [lmap sink $leaf_sinks {
    if {![dict exists $offset $sink] || [dict exists $mended $sink]} continue
    dict get $offset $sink
  }]
  if {[llength $times] < [llength $leaf_sinks] || [tcl::mathfunc::max {*}$times] >= $early_register_limit_ps} {
    continue
  }
  incr delayed
  set input [$driver findITerm A]
  set buffer [odb::dbInst_create $block $delay_master "clock_eco_leaf_buffer_$delayed"]
  set net [odb::dbNet_create $block "clock_eco_leaf_net_$delayed"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
}
puts "clock ECO: $delayed leaf buffers with every register before [format %.0f $early_register_limit_ps] ps get a delay buffer"

# EARLY MACRO PINS
# Every macro clock pin has a gate of its own beside the pin, so delay goes
# between the gate and the pin, next to the gate.
set added 0
foreach sink $sinks {
  if {![[[$sink getInst] getMaster] isBlock] || ![dict exists $offset $sink]
      || [dict get $offset $sink] >= $early_limit_ps} {
    continue
  }
  set count [expr {int(ceil((-[dict get $offset $sink] + $early_limit_ps + 5.0) / $delay_step_ps))}]
  set gate [driver_of $sink]
  set gate_box [$gate getBBox]
  puts [format "clock ECO: %s/%s at %+.1f ps gets %d delay buffers" \
    [[$sink getInst] getName] [[$sink getMTerm] getName] [dict get $offset $sink] $count]
  for {set link 0} {$link < $count} {incr link} {
    incr added
    set buffer [odb::dbInst_create $block $delay_master "clock_eco_buffer_$added"]
    set net [odb::dbNet_create $block "clock_eco_net_$added"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$sink getNet]
    [$buffer findITerm Y] connect $net
    $sink disconnect
    $sink connect $net
    $buffer setLocation [$gate_box xMin] [$gate_box yMax]
    $buffer setPlacementStatus PLACED
  }
}
puts "clock ECO: $moved buffers beside far or slow gates, $removed balance buffers taken out, $added delay buffers added"

# LEGALIZATION
# Every cell that is not new or moved is locked.
set changed [eco_changed_insts $block $before]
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
puts "clock ECO: [llength $changed] cells placed, [llength $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/5_2_clock_congestion.rpt
save_stage 5_2_clock_repair
