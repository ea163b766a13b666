source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_1_global_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# UTILIZATION
# Cells, spares, taps and macros over the core, before any repair buffer.
set core [$block getCoreArea]
set die [$block getDieArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {abs($utilization - 52.0) > 2.0} {
  fault [format "utilization %.1f%%, planned 52%%" $utilization]
}
if {abs($core_utilization - 0.52) > 1e-6} {
  fault "flow settings size the core at $core_utilization, not 0.52"
}
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - 2.0) > 0.01} {
  fault [format "die is %.3f:1, planned 2:1 with west and east the long edges" $aspect]
}

# MACRO COLUMNS
# West to east: tag (R0), accumulator (MY), channel, prefix (R0), member and
# result (MY), each column one x, centred with 2 um gaps.
set families {u_tag R0 0 u_acc MY 1 u_wlp R0 2 u_wlm MY 3 u_res MY 3}
set columns {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set matched 0
  foreach {family orient column} $families {
    if {[regexp "(^|\[./\])${family}\[0-9\]*\[./\]" $name]} {
      set matched 1
      if {[$inst getOrient] ne $orient} {
        fault "$name is [$inst getOrient], its column wants $orient"
      }
      dict lappend columns $column $inst
    }
  }
  if {!$matched} {
    fault "$name belongs to no macro column"
  }
}
if {[llength $macros] != 17} {
  fault "[llength $macros] macros, 17 planned"
}
set previous_right -1
set channel {}
foreach column [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $column]
  set xs [lsort -unique [lmap inst $members {[$inst getBBox] xMin}]]
  if {[llength $xs] != 1} {
    fault "column $column is not aligned: x = [lmap x $xs {microns $x}]"
  }
  set left [lindex $xs 0]
  if {$previous_right >= 0} {
    lappend channel [microns [expr {$left - $previous_right}]]
  }
  set previous_right [[lindex $members 0] getBBox]
  set previous_right [$previous_right xMax]
  set boxes [lsort -integer -index 0 [lmap inst $members {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [microns [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
    if {abs($gap - 2.0) > 0.05} {
      fault [format "column %d has a gap of %.3f um between macros, planned 2" $column $gap]
    }
  }
  set bottom [microns [expr {[lindex $boxes 0 0] - [$core yMin]}]]
  set top [microns [expr {[$core yMax] - [lindex $boxes end 1]}]]
  if {abs($bottom - $top) > 0.5} {
    fault [format "column %d is not centred: %.2f um below, %.2f um above" $column $bottom $top]
  }
}
if {[llength $channel] == 3} {
  lassign $channel first middle last
  if {$first > 0.5 || $last > 0.5} {
    fault "the column pairs are not back to back: gaps $first and $last um"
  }
  if {$middle < 18.0 || $middle > 24.0} {
    fault "logic channel of $middle um, planned about 20"
  }
}

# KEEP-OUTS
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fault "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set reach [expr {round(1.9 * $dbu)}]
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {$side < $reach} {
      fault "[$inst getName] has a halo side under 2 um"
      break
    }
  }
  foreach row $rows {
    if {[$row xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$row xMax] &&
        [$row yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$row yMax]} {
      fault "a row reaches into the keep-out of [$inst getName]"
      break
    }
  }
}

# PINS
# Ingress and crossbar request pins on the northern halves, response and
# return pins on the southern halves; M4 on west and east, M5 on north and south.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    in_*     { set want {west north M4} }
    rsp_*    { set want {west south M4} }
    xreq_*   { set want {east north M4} }
    xret_*   { set want {east south M4} }
    clk      { set want {north any M5} }
    rst_n    { set want {north any M5} }
    scan_*   { set want {south any M5} }
    default  { fault "port $name belongs to no interface"; continue }
  }
  lassign $want edge half layer
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side none
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {$side ne $edge} {
        fault "port $name is on the $side edge, planned $edge"
      }
      if {($half eq "north" && $y < $middle) || ($half eq "south" && $y > $middle)} {
        fault "port $name is off the $half half of the $edge edge"
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        fault "port $name is on [[$box getTechLayer] getName], planned $layer"
      }
    }
  }
}

# SCAN CHAINS
proc chain_successor {net} {
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend next [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        foreach item [chain_successor $out] {
          lappend next $item
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend next [list port $bterm]
    }
  }
  return $next
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set first_stage ""
set reset [[$block findBTerm rst_n] getNet]
foreach iterm [$reset getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set first_stage [$iterm getInst]
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set next [chain_successor $net]
    if {[llength $next] != 1} {
      fault "chain $chain breaks after $length flops: [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fault "chain $chain ends on [$object getName]"
      }
      break
    }
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      fault "chain $chain breaks at [$object getName]"
      break
    }
  }
  if {$last ne "" && $last eq $first_stage} {
    fault "chain $chain ends on the reset synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}
if {[$block findBTerm "scan_in\[16\]"] ne "NULL" || $scan_chains != 16} {
  fault "16 scan chains planned"
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fault "chains differ by $spread flops: $lengths"
  }
}
if {$chained != $scan_flops} {
  fault "$chained of $scan_flops scan flops are on a chain"
}

# SPARE CELLS
# Spares make up 2 to 3% of the standard-cell area, and every spare flop is
# clocked by the clk port's own net: a flop on a gated leaf would see no edge in
# the cycle after an isolated result, and could not hold the B stepping's flag.
set clock_net [[$block findBTerm clk] getNet]
set spare_area 0.0
set cell_area 0.0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {[$master isSequential]} {
    incr spare_flops
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} {
      fault "spare flop [$inst getName] is clocked by [[$clock_pin getNet] getName], not the ungated clock"
    }
  }
}
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
if {$spare_share < 2.0 || $spare_share > 3.0} {
  fault [format "spare cells are %.2f%% of the standard-cell area, planned 2 to 3%%" $spare_share]
}
if {$spare_flops < 16} {
  fault "$spare_flops spare flops, too few for the B stepping"
}

# ROUTING LAYERS
# Signal routing stays within M1 to M7, and the M9 straps carry the supply pins.
set levels {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  lassign $layers bottom top
  if {![dict exists $levels $bottom] || ![dict exists $levels $top] ||
      [dict get $levels $top] > 7 || [dict get $levels $bottom] > [dict get $levels $top]} {
    fault "$kind routing layers $bottom to $top leave M1 to M7"
  }
  if {$kind eq "signal" && $top ne "M7"} {
    fault "signal routing tops out at $top, planned M7"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            fault "supply pin [$bterm getName] on [[$box getTechLayer] getName], planned M9"
          }
        }
      }
    }
  }
}

puts [format "utilization %.1f%%, %d macros, %d ports, chains %s, spares %.2f%% with %d flops" $utilization \
  [llength $macros] [llength [$block getBTerms]] $lengths $spare_share $spare_flops]
if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] violations in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
exit 0
