# CLOCK BALANCE
# Most registers meet the clock through two gates, a unit gate and a bank
# gate, while the ingress L0 and return gates and the ungated registers hang
# on the root tree through one gate or none. The tree builder balances those
# branches coarsely: on the first tree of the unit-gated RTL the ingress L0
# registers, which capture the in_ ports, arrived 56.4 ps before the mean
# (runs, record 08), and port budgets count from the mean.
#
# Each load of the root tree (a clock gate's or a register's clock pin) is
# judged by the mean slow-corner latency of the registers behind it, against
# the mean of all registers as the constraints compute it. Delaying a large
# branch moves the mean, so the number of buffers for each load is solved
# first against the mean that results, with an estimated delay a buffer, and
# the early loads of one leaf net share a chain. Later rounds add a buffer
# where a load is still early. Only delay is added: a late load is left as
# it is.

set balance_window_ps 12.0
if {![info exists balance_rounds]} { set balance_rounds 3 }
set balance_step_ps   24.0                 ;# a BUFx4 in a chain at SS (runs, record 16)
set balance_buffer    BUFx4_ASAP7_75t_L
set balance_corner    slow

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $balance_buffer]

proc balance_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Register clock pins below a load of the root tree, through clock gates and
# tree cells.
proc balance_sinks_below {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return {}
  }
  if {[$master isSequential] && ![balance_is_gate $inst]} {
    return [list $iterm]
  }
  set output [expr {[balance_is_gate $inst] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach load [[$output getNet] getITerms] {
    if {$load ne $output && [$load getIoType] eq "INPUT"} {
      lappend sinks {*}[balance_sinks_below $load]
    }
  }
  return $sinks
}

# The loads of the root tree: clock pins of gates, registers and macros that
# the clk port reaches through buffers and inverters alone.
proc balance_root_loads {} {
  global block
  set nets [list [[$block findBTerm clk] getNet]]
  set loads {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend loads $iterm
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $loads
}

proc balance_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# {iterm name -> latency in ps} at the balance corner, and their mean.
proc balance_latencies {} {
  global balance_corner
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means $balance_corner]} {
    error "clock balance: no propagated latency of clk at the $balance_corner corner"
  }
  set mean [expr {[sta::time_sta_ui [dict get $means $balance_corner]]}]
  set latency {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set latency [balance_iterm_name $iterm] [sta::time_sta_ui [dict get $corners $balance_corner]]
  }
  return [list $mean $latency]
}

# {load, registers below it, their mean latency} for each load that has
# registers below it.
proc balance_load_groups {loads latency} {
  set groups {}
  foreach load $loads {
    set times {}
    foreach sink [balance_sinks_below $load] {
      set name [balance_iterm_name $sink]
      if {[dict exists $latency $name]} {
        lappend times [dict get $latency $name]
      }
    }
    if {[llength $times]} {
      lappend groups [list $load [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
  return $groups
}

proc balance_groups {} {
  lassign [balance_latencies] mean latency
  set groups [balance_load_groups [balance_root_loads] $latency]
  set early 0.0
  set late 0.0
  foreach group $groups {
    set average [lindex $group 2]
    set early [expr {max($early, $mean - $average)}]
    set late [expr {max($late, $average - $mean)}]
  }
  return [list $mean $groups $early $late]
}

# Loads of one net share a chain only within one bin of the core, because a
# chain in front of loads spread over the die breaks the clock slew limit
# (clock_balance_163 drove 19 spare flops over half the die in runs, record 10).
set balance_bin_um 20.0
proc balance_bin {load} {
  global balance_bin_um
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$load getInst] getLocation] x y
  return [list [expr {int($x / ($balance_bin_um * $dbu))}] [expr {int($y / ($balance_bin_um * $dbu))}]]
}

# A chain of count buffers in front of the loads, which share one net. Each
# new link drives the loads, so the last one made is the chain's last link.
# In front of more than balance_wide_loads loads it is a BUFx12f: a BUFx4
# before 14 wait-list gates drove 33 fF at 110 ps of slew and 70 ps of delay
# once routed on record 30's layout, and those gates' registers arrived up to
# 38 ps after the mean (runs, record 31).
set balance_wide_loads  4
set balance_wide_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc balance_chain {loads count} {
  global block balance_master balance_count balance_wide_loads balance_wide_master
  set x 0
  set y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  for {set link 0} {$link < $count} {incr link} {
    set driver_net [[lindex $loads 0] getNet]
    incr balance_count
    set master [expr {$link == $count - 1 && [llength $loads] > $balance_wide_loads ? $balance_wide_master : $balance_master}]
    set buffer [odb::dbInst_create $block $master "clock_balance_$balance_count"]
    set net [odb::dbNet_create $block "clock_balance_net_$balance_count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc balance_report {label} {
  lassign [balance_groups] mean groups early late
  puts [format "clock balance %s: mean %.1f ps, loads from %.1f ps before to %.1f ps after it" \
    $label $mean $early $late]
  return [list $mean $groups]
}

# Buffers in front of each load to bring the mean latency of its registers
# to target. Delaying a load moves the mean, so the counts are solved against
# the mean that results.
proc balance_counts {groups mean} {
  global balance_window_ps balance_step_ps
  set registers [tcl::mathop::+ {*}[lmap group $groups {lindex $group 1}]]
  set target $mean
  for {set step 0} {$step < 50} {incr step} {
    set added 0.0
    set counts {}
    foreach group $groups {
      lassign $group load size average
      set count 0
      if {$target - $average > $balance_window_ps} {
        set count [expr {max(1, round(($target - $average) / $balance_step_ps))}]
      }
      lappend counts $count
      set added [expr {$added + $size * $count * $balance_step_ps}]
    }
    set target [expr {$mean + $added / $registers}]
  }
  return [list $target $counts]
}

proc balance_chains {groups counts} {
  set chains {}
  foreach group $groups count $counts {
    if {$count > 0} {
      set load [lindex $group 0]
      dict lappend chains [list [[$load getNet] getName] $count {*}[balance_bin $load]] $load
    }
  }
  dict for {key loads} $chains {
    balance_chain $loads [lindex $key 1]
  }
  return [llength [lsearch -all -not $counts 0]]
}

proc balance_mean {groups} {
  set registers [tcl::mathop::+ {*}[lmap group $groups {lindex $group 1}]]
  return [expr {[tcl::mathop::+ {*}[lmap group $groups {expr {[lindex $group 1] * [lindex $group 2]}}]] / $registers}]
}

set_propagated_clock [all_clocks]
set balance_count 0
estimate_parasitics -placement

# GATES BELOW GATES
# A gate drives its loads without a tree of the tree builder below it, so the
# bank gates behind one unit gate differ by their own loads and wires, which
# the root loads below average out (the registers spread by 102 ps at SS
# with the root loads alone balanced). The loads of each gate that
# drives other gates are balanced first against the mean of that gate's own
# registers, in the same way as the root loads.
if {![info exists balance_gate_rounds]} { set balance_gate_rounds 2 }
proc balance_gate_loads {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set loads {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend loads $iterm
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $loads
}
set parent_gates {}
foreach inst [$block getInsts] {
  if {[balance_is_gate $inst] && [llength [lsearch -all -inline -glob \
      [lmap load [balance_gate_loads $inst] {[[$load getInst] getMaster] getName}] ICG*]]} {
    lappend parent_gates $inst
  }
}
for {set round 0} {$round <= $balance_gate_rounds && [llength $parent_gates]} {incr round} {
  lassign [balance_latencies] mean latency
  set before $balance_count
  set spread 0.0
  foreach gate $parent_gates {
    set groups [balance_load_groups [balance_gate_loads $gate] $latency]
    if {[llength $groups] < 2} {
      continue
    }
    set local [balance_mean $groups]
    foreach group $groups {
      set spread [expr {max($spread, abs([lindex $group 2] - $local))}]
    }
    if {$round == 0} {
      lassign [balance_counts $groups $local] local counts
    } else {
      set counts [lmap group $groups {expr {$local - [lindex $group 2] > $balance_window_ps ? 1 : 0}}]
    }
    balance_chains $groups $counts
  }
  puts [format "clock balance below gates, round %d: %d gates, loads within %.1f ps of their gate's mean, %d buffers" \
    $round [llength $parent_gates] $spread [expr {$balance_count - $before}]]
  if {$balance_count == $before} {
    break
  }
  estimate_parasitics -placement
}

# BUFFERS A LOAD
lassign [balance_report "before"] mean groups
lassign [balance_counts $groups $mean] target counts
set loaded [balance_chains $groups $counts]
puts [format "clock balance: %d buffers on %d loads, solved mean %.1f ps" $balance_count $loaded $target]

# CORRECTION ROUNDS
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [balance_report "round $round"] mean groups
  set chains {}
  foreach group $groups {
    lassign $group load size average
    if {$mean - $average > $balance_window_ps} {
      dict lappend chains [list [[$load getNet] getName] {*}[balance_bin $load]] $load
    }
  }
  if {![dict size $chains]} {
    break
  }
  dict for {net_name loads} $chains {
    balance_chain $loads 1
  }
}
puts "clock balance: $balance_count buffers"
detailed_placement
estimate_parasitics -placement
balance_report "after"
