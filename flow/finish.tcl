source flow/settings.tcl
source flow/library.tcl

open_stage 5_4_eco {}

global_connect
require_connected_supplies

# DATABASE AND VIEWS
save_stage 6_final
write_def $build/6_final.def
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build/6_final.v
