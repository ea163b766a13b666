# CLOCK SLEW
# The timer in this OpenROAD ignores set_max_transition -clock_path, so
# repair_design never sees a clock pin over the SDC's 90 ps. Gates far from
# their output buffers and long upper nets of the register tree exceed it
# unless sized or buffered here (runs, record 32). Each driver of the tree
# whose net has a pin above clock_slew_repair_ps at the slow corner is sized
# up within its family.
# Where the driver is already the largest, a net with several loads has them
# split between buffers at their centres, and a net with one load, or the
# clock port's own net, gets a repeater halfway along its wire.
if {![info exists clock_slew_repair_ps]} { set clock_slew_repair_ps 75.0 }
set clock_slew_families {
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
}
set clock_slew_split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {![info exists clock_slew_splits]} { set clock_slew_splits 0 }

proc clock_slew_next_size {master} {
  foreach family $::clock_slew_families {
    set index [lsearch -exact $family $master]
    if {$index >= 0 && $index < [llength $family] - 1} {
      return [lindex $family [expr {$index + 1}]]
    }
  }
  return ""
}

# Nets of the tree from the clk port through buffers, inverters and gates,
# each with its driver.
proc clock_slew_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  set found {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

proc clock_slew_pin_ps {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0.0
  }
  return [get_property $pin slew_max]
}

proc clock_slew_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads halved along the longer side of their box.
proc clock_slew_halves {loads} {
  set points {}
  foreach load $loads {
    lappend points [concat [list $load] [clock_slew_location $load]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc clock_slew_split {net loads} {
  global clock_slew_splits clock_slew_split_master
  set block [ord::get_db_block]
  foreach group [clock_slew_halves $loads] {
    if {![llength $group]} {
      continue
    }
    incr clock_slew_splits
    set buffer [odb::dbInst_create $block $clock_slew_split_master "clock_slew_buffer_$clock_slew_splits"]
    set group_net [odb::dbNet_create $block "clock_slew_net_$clock_slew_splits"]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set x 0
    set y 0
    foreach load $group {
      lassign [clock_slew_location $load] load_x load_y
      incr x $load_x
      incr y $load_y
      $load disconnect
      $load connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}

# A repeater halfway along the wire from the driver, or the port, to the
# centre of the loads, driving all of them.
proc clock_slew_repeat {net driver loads} {
  global clock_slew_splits clock_slew_split_master
  set block [ord::get_db_block]
  if {$driver eq ""} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      error "clock net [$net getName] has neither a driver nor a port"
    }
    set box [$port getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [clock_slew_location $driver] from_x from_y
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [clock_slew_location $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {($from_x + $x / [llength $loads]) / 2}]
  set y [expr {($from_y + $y / [llength $loads]) / 2}]
  incr clock_slew_splits
  set buffer [odb::dbInst_create $block $clock_slew_split_master "clock_slew_buffer_$clock_slew_splits"]
  set load_net [odb::dbNet_create $block "clock_slew_net_$clock_slew_splits"]
  $load_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  foreach load $loads {
    $load disconnect
    $load connect $load_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc clock_slew_repair {label} {
  global clock_slew_repair_ps
  set db [ord::get_db]
  set resized 0
  set split 0
  set repeated 0
  set mended [dict create]
  for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set over 0
    set changed 0
    set unmended {}
    foreach net [clock_slew_nets] {
      set driver ""
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
        set worst [expr {max($worst, [clock_slew_pin_ps $iterm])}]
      }
      if {$worst <= $clock_slew_repair_ps || ![llength $loads]} {
        continue
      }
      incr over
      set next ""
      if {$driver ne ""} {
        set inst [$driver getInst]
        set next [clock_slew_next_size [[$inst getMaster] getName]]
      }
      if {$next ne ""} {
        $inst swapMaster [$db findMaster $next]
        incr resized
      } elseif {[dict exists $mended [$net getName]]} {
        lappend unmended [format "%s %.1f ps" [$net getName] $worst]
        continue
      } elseif {$driver eq "" || [llength $loads] == 1} {
        dict set mended [$net getName] 1
        clock_slew_repeat $net $driver $loads
        incr repeated
      } else {
        dict set mended [$net getName] 1
        clock_slew_split $net $loads
        incr split
      }
      incr changed
    }
    puts [format "clock slew %s, pass %d: %d nets over %.0f ps, %d changed" $label $pass $over $clock_slew_repair_ps $changed]
    if {$changed == 0} {
      break
    }
  }
  puts "clock slew $label: $resized drivers sized up, $split nets split, $repeated repeaters"
  foreach line $unmended {
    puts "clock slew $label: still over after its split or repeater: $line"
  }
}
