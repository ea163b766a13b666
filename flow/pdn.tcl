source flow/settings.tcl
source flow/library.tcl

open_stage 2_1_floorplan {}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# B STEPPING NETS
# The metal-only ECO cuts or moves these nets, so they keep their names
# through every repair, and so do their kept buffer and tie cells. A logic
# driver stays free: the resizer stops with an error when it must buffer a
# net that has a dont_touch load. They are marked once their supply pins are
# connected, since global_connect skips a dont_touch cell.
set block [ord::get_db_block]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "B stepping net $name is missing from the netlist"
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# The M5 and M6 straps stand 10.8 um apart, as in the kit's own grid. Each M5
# strap drops a via stack from M2 at every rail of its net, and each stack
# blocks M3 and M4 tracks where the cells' pins are reached; at 5.4 um those
# stacks doubled, and the router's first pass left most of its violations on
# M2 and M3 (runs, record 06). The mesh on M7 to M9 above carries the current.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# MESH TO THE SUPPLY PINS
# M8 and M9 carry no signals, so their straps cost no routing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch_m7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch_m8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width_m9 -spacing 1.6 -pitch $mesh_pitch_m9 -offset 4.0

# CHANNEL MESH
# The logic channel between the two macro column pairs draws the densest
# current, and with the bumps a package gives, its drop was the block's worst
# (VDD 3.7%, runs, record 12). An extra M7 pair stands halfway between the
# regular ones over the channel and 5.4 um either side of it.
set core_x0 [expr {[[$block getCoreArea] xMin] / 1000.0}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spans [list [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] xMax] / 1000.0}]]
  }
}
set merged {}
foreach span [lsort -real -index 0 $spans] {
  if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1] + 0.1} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
  } else {
    lappend merged $span
  }
}
set channel {0 0}
for {set index 1} {$index < [llength $merged]} {incr index} {
  set gap [list [lindex $merged [expr {$index - 1}] 1] [lindex $merged $index 0]]
  if {[lindex $gap 1] - [lindex $gap 0] > [lindex $channel 1] - [lindex $channel 0]} {
    set channel $gap
  }
}
set first_offset [expr {2.0 + $mesh_pitch_m7 / 2.0}]
set offsets {}
for {set offset $first_offset} {$core_x0 + $offset <= [lindex $channel 1] + 5.4} {set offset [expr {$offset + $mesh_pitch_m7}]} {
  if {$core_x0 + $offset >= [lindex $channel 0] - 5.4} {
    lappend offsets $offset
  }
}
if {![llength $offsets]} {
  error "no logic channel found between the macro columns"
}
puts [format "channel %.2f to %.2f um, %d extra M7 pairs" {*}$channel [llength $offsets]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch_m7 \
  -offset [lindex $offsets 0] -number_of_straps [llength $offsets]

# CHANNEL STRAPS
# The macro halos cut the M5 straps that fall beside the columns, so the
# channel's rows reach one M5 pair only and their M1/M2 rails carry the
# current of up to 10.6 um of row to it. The drop along that stretch of rail
# was 11 mV of the block's worst 21.2 mV on VSS, at the row ends beside the
# wlp column (runs, record 31). An extra M5 pair halfway between the regular
# ones, wherever it clears the halos, halves that stretch.
set halo_x0 [expr {[lindex $channel 0] + $macro_halo}]
set halo_x1 [expr {[lindex $channel 1] - $macro_halo}]
set strap_offsets {}
for {set offset [expr {0.300 + $strap_pitch / 2.0}]} {$core_x0 + $offset < $halo_x1} {set offset [expr {$offset + $strap_pitch}]} {
  if {$core_x0 + $offset > $halo_x0 + 0.2 && $core_x0 + $offset + 0.5 < $halo_x1} {
    lappend strap_offsets $offset
  }
}
if {![llength $strap_offsets]} {
  error "no room for a channel M5 pair between [format %.2f $halo_x0] and [format %.2f $halo_x1] um"
}
puts [format "channel rows %.2f to %.2f um, %d extra M5 pairs" $halo_x0 $halo_x1 [llength $strap_offsets]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [lindex $strap_offsets 0] -number_of_straps [llength $strap_offsets]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps over each macro join its M4 rails, and the core's M6 straps pass
# over the macros to pick them up.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
require_connected_supplies

save_stage 2_2_pdn
