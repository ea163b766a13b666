source flow/settings.tcl
source flow/library.tcl

open_stage 2_2_pdn {}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of
# the same drive and flavor under its own name. SDFH has only QN, as DFFHQN.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive flavor]} {
    lappend refused "[$inst getName] ([$master getName])"
    continue
  }
  set target [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $target $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $refused]} {
  error "[llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
puts "$swapped flops swapped to SDFH"

# CLOCK GATE TEST ENABLES
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has its SE pin off scan_en"
    }
  }
}

global_connect
require_connected_supplies
save_stage 2_3_scan
