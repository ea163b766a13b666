# SPARE CELLS
# A spare cluster is one of each cell in spare_masters beside its own tie cell.
# Clusters stand on a regular grid over the free core, with a second grid at
# half pitch where the B stepping's changes will land: the west region (L1
# compare, configuration) and the south-east region (return logic).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cluster_area [master_area [lindex $tie_low 0]]
foreach name $spare_masters {
  set cluster_area [expr {$cluster_area + [master_area $name]}]
}
set target_clusters [expr {int(ceil($spare_fraction * $cell_area / $cluster_area))}]

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

set keepouts {}
set west_limit $x1
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo - 2.0}] \
                         [expr {[$box yMin] / double($dbu) - $macro_halo - 1.0}] \
                         [expr {[$box xMax] / double($dbu) + $macro_halo + 2.0}] \
                         [expr {[$box yMax] / double($dbu) + $macro_halo + 1.0}]]
  set west_limit [expr {min($west_limit, [$box xMin] / double($dbu))}]
}
set east_limit $x0
foreach inst [macro_instances] {
  set east_limit [expr {max($east_limit, [[$inst getBBox] xMax] / double($dbu))}]
}
set middle_y [expr {($y0 + $y1) / 2.0}]

proc spare_site_free {x y} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

proc spare_dense {x y} {
  return [expr {$x < $::west_limit || ($x > $::east_limit && $y < $::middle_y)}]
}

proc spare_sites {pitch} {
  global x0 y0 x1 y1
  set sites {}
  set margin 3.0
  for {set y [expr {$y0 + $margin}]} {$y < $y1 - $margin} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x0 + $margin}]} {$x < $x1 - $margin - 4.0} {set x [expr {$x + $pitch}]} {
      if {[spare_site_free $x $y]} {
        lappend sites [list $x $y]
      }
      set xd [expr {$x + $pitch / 2.0}]
      set yd [expr {$y + $pitch / 2.0}]
      if {$yd < $y1 - $margin && $xd < $x1 - $margin - 4.0 && [spare_dense $xd $yd] && [spare_site_free $xd $yd]} {
        lappend sites [list $xd $yd]
      }
    }
  }
  return $sites
}

# The pitch is found by bisection, so that the clusters make up spare_fraction
# of the standard-cell area.
set low 2.0
set high 60.0
for {set step 0} {$step < 30} {incr step} {
  set pitch [expr {($low + $high) / 2.0}]
  if {[llength [spare_sites $pitch]] > $target_clusters} {
    set low $pitch
  } else {
    set high $pitch
  }
}
set sites [spare_sites $high]

set row_height 0.27
set site_width 0.054
set spare_flops {}
set spare_logic {}
set spare_count 0
set spare_area 0.0
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach site $sites {
  lassign $site x y
  set x [expr {round(($x - $x0) / $site_width) * $site_width + $x0}]
  set y [expr {round(($y - $y0) / $row_height) * $row_height + $y0}]

  set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm [lindex $tie_low 1]] connect $tie_net
  $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus PLACED
  lappend spare_logic $tie
  set cursor [expr {$x + [[$tie getMaster] getWidth] / double($dbu)}]

  foreach name $spare_masters {
    set master [$db findMaster $name]
    set kind [string tolower [lindex [split $name _] 0]]
    set inst [odb::dbInst_create $block $master spare_${index}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK     { [$inst findITerm CLK] connect $clock }
        SE      { [$inst findITerm SE] connect $scan_enable }
        SI      { }
        default { [$inst findITerm [$mterm getName]] connect $tie_net }
      }
    }
    $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth] / double($dbu)}]
    # Spare flops stay free of dont_touch, which would stop the clock tree
    # builder, and join the scan chains like every other flop.
    if {[$master isSequential]} {
      lappend spare_flops $inst
    } else {
      lappend spare_logic $inst
    }
    set spare_area [expr {$spare_area + [master_area $name]}]
    incr spare_count
  }
  set spare_area [expr {$spare_area + [master_area [lindex $tie_low 0]]}]
  incr index
}
# Supplies first: global_connect skips cells marked dont_touch.
global_connect
foreach inst $spare_logic {
  $inst setDoNotTouch 1
}

set report [open $report_dir/spares.txt w]
puts $report [format "spare_clusters %d" [llength $sites]]
puts $report [format "spare_cells %d" $spare_count]
puts $report [format "spare_flops %d" [llength $spare_flops]]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "spare_area_pct %.2f" [expr {100.0 * $spare_area / $cell_area}]]
puts $report [format "spare_pitch_um %.2f" $high]
close $report
puts [format "%d spare clusters, %.2f%% of standard-cell area" [llength $sites] [expr {100.0 * $spare_area / $cell_area}]]
