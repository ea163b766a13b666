# KIT VIEWS
proc corner_libraries {corner} {
  global setup_dir vt_flavors corner_libs
  set suffix [dict get $corner_libs $corner]
  set libs {}
  foreach vt $vt_flavors {
    lappend libs {*}[lsort [glob $setup_dir/lib/asap7sc7p5t_*_${vt}_${suffix}_*.lib]]
  }
  return $libs
}

proc read_kit_lefs {} {
  global setup_dir macro_master
  read_lef $setup_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $setup_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $setup_dir/lef/$macro_master.lef
}

proc read_kit_liberty {{corners {slow fast}}} {
  global setup_dir macro_master
  # The kit's Liberty has timing groups on output pins, which OpenSTA ignores,
  # and its fast RVT view of the simple cells lacks a few arcs of the slow one.
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    # The macro has a typical view only, which serves every corner.
    read_liberty -corner $corner $setup_dir/lib/$macro_master.lib
  }
}

proc set_parasitic_model {} {
  global setup_dir signal_layers clock_layers
  source $setup_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # Clock trunks run on M5, whose resistance is far below the kit's average
  # for clock wires.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# STAGES
proc open_stage {name {corners {slow fast}}} {
  global build
  read_db $build/$name.odb
  if {[llength $corners]} {
    read_kit_liberty $corners
    apply_dont_use
    set_parasitic_model
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# CONSTRAINTS
# An SDC command whose object list matches nothing only warns in OpenSTA, so
# the log of the read is searched and such a warning stops the flow.
proc read_mode {mode} {
  global design
  set sdc constraints/${design}_${mode}.sdc
  tee -quiet -variable messages [list source $sdc]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no matches|matches nothing|no valid objects} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
  puts "read $sdc"

  # Sign-off bars clock slew at 60 ps at the typical corner, under the SDC's
  # 90 ps. This OpenSTA does not apply a clock path limit in its checks or in
  # repair, so flow/clock_slew.tcl and the clock ECO hold the clock paths to
  # the SDC's 90 ps instead (runs, record 32).
  set_max_transition -clock_path $::clock_slew_ps [all_clocks]
}

proc require_constrained {mode} {
  tee -quiet -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  set problems [string trim $messages]
  if {$problems ne ""} {
    error "mode $mode is not fully constrained:\n$problems"
  }
  puts "mode $mode: every endpoint constrained"
}

# CHECKS
proc macro_instances {} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found $inst
    }
  }
  return $found
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [macro_instances]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "[llength $macros] macros legal"
}

# Before legalization cells sit off their rails, so the grid alone is checked.
# Before placement the grid check takes about half a minute a net, so VDD and
# VSS are checked side by side, each in a session of its own on a copy of the
# database.
proc require_connected_supplies {{legal 1}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![info exists supply_pins($master)]} {
      set supply_pins($master) {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply_pins($master) [$mterm getName] [$mterm getSigType]
        }
      }
    }
    foreach {pin type} $supply_pins($master) {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/$pin"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins unconnected, first: [lrange $faults 0 9]"
  }

  set copy $::build/supplies_[pid].odb
  write_db $copy
  set ::env(SUPPLY_DB) $copy
  set ::env(SUPPLY_OPTIONS) [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    set ::env(SUPPLY_NET) $net
    set session($net) [open "|openroad -no_init -no_splash -exit -threads 1 flow/supply_check.tcl 2>@1"]
  }
  set failed {}
  foreach net {VDD VSS} {
    set output [string trim [read $session($net)]]
    if {[catch {close $session($net)}] || ![string match "*All shapes on net $net are connected*" $output]} {
      lappend failed "supply $net:\n$output"
    } else {
      puts $output
    }
  }
  file delete $copy
  if {[llength $failed]} {
    error [join $failed \n]
  }
  puts "every supply pin connected"
}

# ECO
proc net_terminals {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc eco_snapshot {block} {
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_terminals $net]
  }
  return [dict create insts $insts nets $nets]
}

# Cells that are new, resized or moved since the snapshot, fill left out.
proc eco_changed_insts {block before} {
  set insts [dict get $before insts]
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    if {![dict exists $insts $name] || [dict get $insts $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets that are new, changed their terminals, or reach a changed cell.
proc eco_touched_nets {block before} {
  set nets [dict get $before nets]
  set touched {}
  foreach inst [eco_changed_insts $block $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_terminals $net]} {
      dict set touched $name $net
    }
  }
  return [lmap net [dict values $touched] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }]
}

# A patch entry of a wire holds the offsets of its rectangle from the point
# before it; the wire decoder does not return them.
proc rect_offsets {wire index_name} {
  upvar $index_name index
  while {([$wire getOpcode $index] & 0x1f) != 14} {
    incr index
  }
  set offsets [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]
  incr index 4
  return $offsets
}

# The geometry of a wire, whatever the order of its entries: the centre-line
# length on each layer, every via with its place, and every patch.
proc wire_signature {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set vias {}
  set patches {}
  set index 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last $point([$decoder getJunctionValue])
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set now [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        dict incr lengths $layer [expr {abs([lindex $now 0] - [lindex $last 0]) + abs([lindex $now 1] - [lindex $last 1])}]
      }
      set last $now
      set point([$decoder getJunctionId]) $now
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend vias [list [$via getName] {*}$last]
      set point([$decoder getJunctionId]) $last
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [rect_offsets $wire index] dx1 dy1 dx2 dy2
      lassign $last x y
      lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  $decoder -delete
  return [list [lsort -stride 2 $lengths] [lsort $vias] [lsort $patches]]
}
