source flow/settings.tcl
source flow/library.tcl

# TIMING SESSION ON THE CHECK'S COPY
proc open_check_database {corner} {
  read_db $::env(CHECK_DB)
  read_kit_liberty [list $corner]
  set_parasitic_model
}

# A routed database is extracted. Before detailed routing the wires are
# estimated from the global routes, and before those from placement.
proc load_parasitics {} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {$routed} {
    if {![file exists $rules]} {
      error "the database is routed, but $rules is missing"
    }
    # The extraction reaches the timer only through a SPEF that is read back.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef [file rootname $::env(CHECK_DB)].[pid].spef
    write_spef $spef
    read_spef $spef
    return extracted
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return global_routing
  }
  estimate_parasitics -placement
  return placement
}

# Before the tree is built, registers hang on the clk port's own net.
proc clock_tree_built {} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return 0
    }
  }
  return 1
}
