source flow/settings.tcl
source flow/library.tcl

# The router only ever sees a scratch copy of the design, in which the nets
# to route are the only signal nets. Every other wire near them becomes an
# obstruction, every cell away from them is deleted, and a wall closes
# the region around their guides, so a router worker has nothing to do away
# from the change and no wire that stays can move. The new wires are then
# copied into the design, read a second time, which is written out.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
open_stage $eco_in {}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set start [clock seconds]

# GCELLS
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set columns [llength $xs]
set rows [llength $ys]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

proc gcell_range {x1 y1 x2 y2} {
  global pitch_x pitch_y columns rows
  return [list [expr {max(0, $x1 / $pitch_x)}] [expr {max(0, $y1 / $pitch_y)}] \
    [expr {min($columns - 1, max(0, $x2 - 1) / $pitch_x)}] [expr {min($rows - 1, max(0, $y2 - 1) / $pitch_y)}]]
}

proc guide_box {net} {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  if {![llength $boxes]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# Gcells are marked in an array, and a summed-area table of the marks tells
# at once whether a box touches one.
proc mark {marks_name x1 y1 x2 y2 halo} {
  upvar $marks_name marks
  global columns rows
  lassign [gcell_range $x1 $y1 $x2 $y2] i1 j1 i2 j2
  for {set i [expr {max(0, $i1 - $halo)}]} {$i <= min($columns - 1, $i2 + $halo)} {incr i} {
    for {set j [expr {max(0, $j1 - $halo)}]} {$j <= min($rows - 1, $j2 + $halo)} {incr j} {
      set marks($i,$j) 1
    }
  }
}

proc summed {marks_name table_name} {
  upvar $marks_name marks $table_name table
  global columns rows
  for {set i -1} {$i < $columns} {incr i} {
    set table($i,-1) 0
  }
  for {set j 0} {$j < $rows} {incr j} {
    set table(-1,$j) 0
    set left 0
    for {set i 0} {$i < $columns} {incr i} {
      incr left [info exists marks($i,$j)]
      set table($i,$j) [expr {$left + $table($i,[expr {$j - 1}])}]
    }
  }
}

proc touches {table_name x1 y1 x2 y2} {
  upvar #0 $table_name table
  lassign [gcell_range $x1 $y1 $x2 $y2] i1 j1 i2 j2
  set i0 [expr {$i1 - 1}]
  set j0 [expr {$j1 - 1}]
  return [expr {$table($i2,$j2) - $table($i0,$j2) - $table($i2,$j0) + $table($i0,$j0) > 0}]
}

# NETS TO ROUTE
# Every signal net with two terminals or more and no wire. A large change is
# routed in windows, sessions of their own from south to north, each taking
# the nets whose guides are centred in its band of the die, so that the
# router's memory stays bounded. A window does not see the nets left for a
# later one, and the later one sees its wires.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
set window [expr {[info exists ::env(ECO_WINDOW)] ? $::env(ECO_WINDOW) : 1}]
set windows [expr {[info exists ::env(ECO_WINDOWS)] ? $::env(ECO_WINDOWS) : 1}]
set band [expr {double([$die dy]) / $windows}]

# ECO_NETS names a file that lists the nets to route. Another net without a
# wire is then left as it is, and no held net is released, because a metal
# ECO may reroute only the nets it changed.
set named [info exists ::env(ECO_NETS)]
set listed {}
if {$named} {
  set channel [open $::env(ECO_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
      error "ECO route: $name of $::env(ECO_NETS) is not in $eco_in"
    }
    dict set listed $name 1
  }
  close $channel
}
set routed {}
set held {}
set later {}
set open_elsewhere 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] ne "NULL" || $terms < 2} {
    lappend held $net
    continue
  }
  if {$named && ![dict exists $listed [$net getName]]} {
    lappend held $net
    incr open_elsewhere
    continue
  }
  set box [guide_box $net]
  if {![llength $box]} {
    error "ECO route: [$net getName] has no guides"
  }
  set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2.0 - [$die yMin]}]
  set home [expr {min($windows, int($centre / $band) + 1)}]
  set kept [odb::dbIntProperty_find $net eco_window]
  if {$kept ne "NULL" && [$kept getValue] >= 1 && [$kept getValue] <= $windows} {
    set home [$kept getValue]
  }
  if {$home == $window} {
    lappend routed $net
  } else {
    lappend later $net
  }
}
set names [lmap net $routed {$net getName}]
set routing {}
foreach name $names {
  dict set routing $name 1
}
puts "ECO route: window $window of $windows, [llength $routed] nets to route,\
  [llength $later] left to other windows, [llength $held] held"
if {$named} {
  puts "ECO route: [dict size $listed] nets listed in $::env(ECO_NETS),\
    $open_elsewhere other nets without a wire left as they are"
}
if {![llength $routed]} {
  close [open $report_dir/${eco_out}_released.txt w]
  file copy -force $build/$eco_in.odb $build/$eco_out.odb
  exit
}
set design_db [odb::dbDatabase_create]
odb::read_db $design_db $build/$eco_in.odb
set design_block [[$design_db getChip] getBlock]
set design_tech [$design_db getTech]

# REGION
# The gcells of the routed nets' guides and one around them. The guides come
# from an incremental global route, which saw every other wire. The router
# works from M2 up and meets M1 only at the pins of the routed nets, so held
# M1 and V1 shapes are kept only around those pins.
array set active {}
array set pins {}
foreach net $routed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark active [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    mark active [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
    mark pins [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
  }
}
summed active region
summed pins pin_region
puts "ECO route: [array size active] of [expr {$columns * $rows}] gcells in the region,\
  [array size pins] near pins"

# WIRE SHAPES
# The path iterator leaves out patches, which are read from the raw wire.
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc wire_shapes {wire} {
  global path_itr wire_path path_shape decoder
  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set index 0
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [rect_offsets $wire index] dx1 dy1 dx2 dy2
      lappend shapes [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

# SCRATCH
# Held wires and ports in the region become obstructions, then every net but
# the routed ones goes, and every cell outside the region, spares and kept
# nets included. A cell in the region stays whole: its pins and obstructions
# reach M2 and above, the macros' up to M4. A held net whose guides keep two
# gcells clear of the region is not read.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set low {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    set level [expr {$below eq "NULL" ? 0 : [$below getRoutingLevel]}]
  }
  if {$level < $bottom} {
    dict set low $layer 1
  }
}
set reach [expr {2 * $pitch_x}]
set obstructions 0
foreach net $held {
  set wire [$net getWire]
  set box [guide_box $net]
  if {$wire ne "NULL" && [llength $box]} {
    lassign $box x1 y1 x2 y2
    if {![touches region [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] \
          [expr {$y2 + $reach}]]} {
      set wire NULL
    }
  }
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2
      if {[touches [expr {[dict exists $low $layer] ? "pin_region" : "region"}] $x1 $y1 $x2 $y2]} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        lassign [gcell_range $x1 $y1 $x2 $y2] i1 j1 i2 j2
        for {set i $i1} {$i <= $i2} {incr i} {
          for {set j $j1} {$j <= $j2} {incr j} {
            lappend owners($i,$j) [list [$layer getName] $x1 $y1 $x2 $y2 [$net getName]]
          }
        }
        incr obstructions
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr obstructions
      }
    }
  }
  odb::dbNet_destroy $net
}
foreach net $later {
  odb::dbNet_destroy $net
}
set deleted 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![touches region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr deleted
  }
}

# A wall one gcell thick around the region blocks every routing layer, so the
# router cannot leave the region for the space where nothing was kept.
array set wall {}
foreach gcell [array names active] {
  lassign [split $gcell ,] i j
  for {set x [expr {max(0, $i - 1)}]} {$x <= min($columns - 1, $i + 1)} {incr x} {
    for {set y [expr {max(0, $j - 1)}]} {$y <= min($rows - 1, $j + 1)} {incr y} {
      if {![info exists active($x,$y)]} {
        set wall($x,$y) 1
      }
    }
  }
}
set routing_layers {}
for {set level $bottom} {$level <= $top} {incr level} {
  lappend routing_layers [$tech findRoutingLayer $level]
}
set blocks 0
for {set j 0} {$j < $rows} {incr j} {
  set run -1
  for {set i 0} {$i <= $columns} {incr i} {
    set closed [info exists wall($i,$j)]
    if {$closed && $run < 0} {
      set run $i
    } elseif {!$closed && $run >= 0} {
      foreach layer $routing_layers {
        odb::dbObstruction_create $block $layer [lindex $xs $run] [lindex $ys $j] \
          [lindex $xs $i] [lindex $ys [expr {$j + 1}]]
        incr blocks
      }
      set run -1
    }
  }
}
puts "ECO route: $obstructions held shapes and $blocks blocks, $deleted cells deleted"
set prepared [clock seconds]

# ROUTING
set_thread_count $threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# An earlier pass stops after iteration 3, because iteration 4 can be a
# stubborn-tiles iteration, whose large workers took one window from 5.4 GB
# past 9.5 GB. The last pass has few nets and no pass after it, so its router
# goes on longer, into the iterations that try each violation with other costs.
set iterations [expr {$pass < $passes ? $eco_route_iterations : $eco_last_iterations}]
detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1 -droute_end_iter $iterations
set routed_at [clock seconds]
puts "ECO route: [detailed_route_num_drvs] violations after detailed routing"
puts [format "ECO route: scratch built in %d s, detailed routing %d s" \
  [expr {$prepared - $start}] [expr {$routed_at - $prepared}]]

# VIOLATIONS LEFT
# A violation against a held wire means that a new pin or route cannot be
# reached beside it. Unless this is the last pass, the routed nets in a
# violation stay unrouted and the held nets in it are released, so that a
# further pass routes them together.
set offenders {}
set released {}
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/${eco_out}_drc.rpt a+]
seek $report 0
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
          -> x1 y1 x2 y2 layer]} {
    continue
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.*)$} $source -> name] && [dict exists $routing $name]} {
      dict set offenders $name 1
    }
  }
  if {[string first obstruction: $sources] < 0} {
    continue
  }
  lassign [gcell_range $x1 $y1 $x2 $y2] i1 j1 i2 j2
  for {set i $i1} {$i <= $i2} {incr i} {
    for {set j $j1} {$j <= $j2} {incr j} {
      if {![info exists owners($i,$j)]} {
        continue
      }
      foreach shape $owners($i,$j) {
        lassign $shape name a1 b1 a2 b2 net
        if {$name eq $layer && $a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2} {
          dict set released $net 1
        }
      }
    }
  }
}
close $report
if {$pass >= $passes || ![dict size $offenders]} {
  set offenders {}
  set released {}
}
if {$named} {
  set released {}
}
set channel [open $report_dir/${eco_out}_released.txt w]
foreach name [dict keys $released] {
  puts $channel $name
}
close $channel

# COPY INTO THE DESIGN
proc copy_wire {source target} {
  global design_block design_tech
  set wire [odb::dbWire_create $target]
  set encoder [odb::dbWireEncoder]
  set reader [odb::dbWireDecoder]
  $encoder begin $wire
  $reader begin [$source getWire]
  set index 0
  array set junction {}
  while {[set op [$reader next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 - 1 {
        set layer [$design_tech findLayer [[$reader getLayer] getName]]
        set type [$reader getWireType]
        set path [expr {$op == 0 ? [list $layer] : [list $junction([$reader getJunctionValue])]}]
        if {[$reader peek] == $odb::dbWireDecoder_RULE} {
          $reader next
          set ndr [$design_block findNonDefaultRule [[[$reader getRule] getNonDefaultRule] getName]]
          $encoder newPath {*}$path $type [$ndr getLayerRule $layer]
        } else {
          $encoder newPath {*}$path $type
        }
      }
      4 {
        lassign [$reader getPoint] x y
        set junction([$reader getJunctionId]) [$encoder addPoint $x $y]
      }
      5 {
        lassign [$reader getPoint_ext] x y ext
        set junction([$reader getJunctionId]) [$encoder addPoint $x $y $ext]
      }
      6 {
        set via [$design_block findVia [[$reader getVia] getName]]
        set junction([$reader getJunctionId]) [$encoder addVia $via]
      }
      7 {
        set via [$design_tech findVia [[$reader getTechVia] getName]]
        set junction([$reader getJunctionId]) [$encoder addTechVia $via]
      }
      8 {
        $encoder addRect {*}[rect_offsets [$source getWire] index]
      }
      9 {
        set iterm [$reader getITerm]
        $encoder addITerm [[$design_block findInst [[$iterm getInst] getName]] findITerm \
          [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$design_block findBTerm [[$reader getBTerm] getName]]
      }
      default {
        error "ECO route: wire entry $op of [$source getName] cannot be copied"
      }
    }
  }
  $encoder end
}

# The copy must equal the scratch wire entry by entry.
proc same_wire {a b} {
  if {[$a length] != [$b length]} {
    return 0
  }
  for {set k 0} {$k < [$a length]} {incr k} {
    if {[$a getOpcode $k] != [$b getOpcode $k] || [$a getData $k] != [$b getData $k]} {
      return 0
    }
  }
  return 1
}

# A released net and the net it blocked keep this window for the next pass,
# wherever their guides are centred, so that the router meets them together:
# routed in windows of their own, the one taken first would block the other
# again (record 26).
proc keep_window {net window} {
  set kept [odb::dbIntProperty_find $net eco_window]
  if {$kept ne "NULL"} {
    odb::dbProperty_destroy $kept
  }
  if {$window > 0} {
    odb::dbIntProperty_create $net eco_window $window
  }
}
foreach name [dict keys $released] {
  set net [$design_block findNet $name]
  odb::dbWire_destroy [$net getWire]
  keep_window $net $window
}
foreach name [dict keys $offenders] {
  keep_window [$design_block findNet $name] $window
}
foreach name $names {
  if {[dict exists $offenders $name]} {
    continue
  }
  keep_window [$design_block findNet $name] 0
  set source [$block findNet $name]
  set target [$design_block findNet $name]
  if {[$source getWire] eq "NULL"} {
    error "ECO route: $name has no wire"
  }
  copy_wire $source $target
  if {![same_wire [$source getWire] [$target getWire]]} {
    error "ECO route: the copy of $name differs from its route"
  }
}
odb::write_db $design_db $build/$eco_out.odb
puts "ECO route: [expr {[llength $names] - [dict size $offenders]}] nets copied into $eco_out,\
  [dict size $offenders] left and [dict size $released] released for another pass,\
  [expr {[clock seconds] - $start}] s"

# The last pass has no pass after it, so a violation left there stays in the
# layout. A short fails the stage, with its database and router report
# written for the diagnosis. Other rule markers against held wires, which the
# scratch copy holds as obstructions, are listed and left to sign-off's
# routing check (record 26): the B stepping's route ends with two
# end-of-line keep-out markers of that kind.
if {$pass >= $passes && [detailed_route_num_drvs] > 0} {
  set shorts 0
  set kinds {}
  set report [open $report_dir/${eco_out}_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (\S+)} $line -> kind]} {
      dict incr kinds $kind
      if {$kind eq "Short"} {
        incr shorts
      }
    }
  }
  close $report
  if {![dict size $kinds]} {
    error "ECO route: [detailed_route_num_drvs] violations counted but none read in $report_dir/${eco_out}_drc.rpt"
  }
  if {$shorts} {
    error "ECO route: $shorts shorts left after the last pass, in $report_dir/${eco_out}_drc.rpt"
  }
  puts "ECO route: violations left after the last pass, none a short, for sign-off's routing check: $kinds"
}
