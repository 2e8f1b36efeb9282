# ---------------------------------------------------------------------
# routed_buffers.tcl
# Buffers added to a routed database
# ---------------------------------------------------------------------

# Puts one buffer of the given cell after the driver of each net, places
# only the new cells, routes the nets on both sides of each buffer again
# and extracts the wires. Returns the names of those nets.
proc insert_routed_buffers {nets cell name} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  set touched {}
  foreach net $nets {
    set buffer [insert_buffer -net $net -buffer_cell $cell -buffer_name $name -net_name $name]
    foreach pin {A X} {
      lappend touched [[[$buffer findITerm $pin] getNet] getName]
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched [lsort -unique $touched]
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  return $touched
}
