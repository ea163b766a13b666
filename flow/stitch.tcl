# SCAN CHAINS
# Flops are cut into scan_chains strips from west to east, of equal length to
# within one flop, and each strip is walked north on its west half and south
# on its east half, from scan_in[i] to scan_out[i] on the south edge.
set block [ord::get_db_block]

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc sink_flops {net} {
  set flops {}
  if {$net eq "NULL"} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {![$master isSequential] && [[$iterm getMTerm] getIoType] eq "INPUT" &&
              [regexp {^(INV|BUF|HB)} [$master getName]]} {
      lappend flops {*}[sink_flops [[$inst getFirstOutput] getNet]]
    }
  }
  return $flops
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The first stage of the reset synchronizer is found from rst_n and is kept
# directly ahead of its second stage, so that no chain ends on it.
set first_stage [sink_flops [[$block findBTerm rst_n] getNet]]
if {[llength $first_stage] != 1} {
  error "rst_n reaches [llength $first_stage] flops, where one synchronizer stage was expected"
}
set first_stage [lindex $first_stage 0]
set second_stage [sink_flops [[$first_stage findITerm QN] getNet]]
if {[llength $second_stage] != 1} {
  error "the first reset synchronizer stage [$first_stage getName] feeds [llength $second_stage] flops"
}
set second_stage [lindex $second_stage 0]

# STRIPS
set ordered [lsort -command {apply {{a b} {
  set dx [expr {[flop_x $a] - [flop_x $b]}]
  if {$dx != 0} { return [expr {$dx < 0 ? -1 : 1}] }
  return [expr {[flop_y $a] - [flop_y $b] < 0 ? -1 : 1}]
}}} $flops]

set count [llength $ordered]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set strips {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend strips [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

proc strip_of {inst} {
  set index 0
  foreach strip $::strips {
    if {[lsearch -exact $strip $inst] >= 0} {
      return $index
    }
    incr index
  }
  error "flop [$inst getName] is in no strip"
}

# Both synchronizer stages must share a strip: the second stage trades places
# with the neighbour of the first stage in that strip.
set strip_first [strip_of $first_stage]
set strip_second [strip_of $second_stage]
if {$strip_first != $strip_second} {
  set members [lindex $strips $strip_first]
  set partner [lindex $members [expr {[lindex $members 0] eq $first_stage ? 1 : 0}]]
  set members [lreplace $members [lsearch -exact $members $partner] [lsearch -exact $members $partner] $second_stage]
  lset strips $strip_first $members
  set others [lindex $strips $strip_second]
  set others [lreplace $others [lsearch -exact $others $second_stage] [lsearch -exact $others $second_stage] $partner]
  lset strips $strip_second $others
}

# WALK
set chains {}
foreach members $strips {
  set xs [lsort -integer [lmap inst $members {flop_x $inst}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach inst $members {
    if {[flop_x $inst] < $middle} {
      lappend north [list [flop_y $inst] $inst]
    } else {
      lappend south [list [flop_y $inst] $inst]
    }
  }
  set walk {}
  foreach item [lsort -integer -index 0 $north] {
    lappend walk [lindex $item 1]
  }
  foreach item [lsort -integer -decreasing -index 0 $south] {
    lappend walk [lindex $item 1]
  }
  set position [lsearch -exact $walk $second_stage]
  if {$position >= 0} {
    set walk [lreplace $walk $position $position]
    set walk [linsert $walk [expr {[lsearch -exact $walk $first_stage] + 1}] $second_stage]
  }
  lappend chains $walk
}

# CONNECTIONS
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {[$driver isDoNotTouch] || [[$driver getMaster] isSequential]} {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set busy 1
      } else {
        lappend inputs $other
      }
    }
    if {$busy} {
      continue
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

set report [open $report_dir/scan_chains.txt w]
set chain 0
foreach walk $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $walk {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }

  # The port leaves its old net, and the cells that drove only that net go too.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    remove_dead_net $old
  }

  puts $report [format "chain %2d length %5d first %s last %s" $chain [llength $walk] \
    [[lindex $walk 0] getName] [[lindex $walk end] getName]]
  incr chain
}
close $report

set lengths [lmap walk $chains {llength $walk}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
  error "scan chains unbalanced: $shortest to $longest flops"
}
foreach walk $chains {
  if {[lindex $walk end] eq $first_stage} {
    error "a scan chain ends on the reset synchronizer's first stage"
  }
}
puts "$count flops in $scan_chains chains of $shortest to $longest"
