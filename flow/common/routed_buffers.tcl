# ---------------------------------------------------------------------
# routed_buffers.tcl
# Buffers added to and cells resized on a routed database
# ---------------------------------------------------------------------

# An edit of a routed database locks every placed cell, so that only new
# and resized cells move, and opens an incremental global route. Returns
# the locked cells.
proc routed_edit_begin {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  return $held
}

# Legalizes the new and resized cells, frees the locked ones, routes the
# named nets again and extracts the wires. Returns the nets, sorted.
proc routed_edit_end {held touched} {
  set block [ord::get_db_block]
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

# Puts one buffer of the given cell after the driver of each net, places
# only the new cells, routes the nets on both sides of each buffer again
# and extracts the wires. Returns the names of those nets.
proc insert_routed_buffers {nets cell name} {
  set held [routed_edit_begin]
  set touched {}
  foreach net $nets {
    set buffer [insert_buffer -net $net -buffer_cell $cell -buffer_name $name -net_name $name]
    foreach pin {A X} {
      lappend touched [[[$buffer findITerm $pin] getNet] getName]
    }
  }
  return [routed_edit_end $held $touched]
}

# Gives each named cell the master paired with it, legalizes only those
# cells, routes every net on their pins again and extracts the wires.
# Returns the names of those nets.
proc resize_routed_cells {pairs} {
  set block [ord::get_db_block]
  set held [routed_edit_begin]
  set touched {}
  foreach {name master} $pairs {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name to resize"
    }
    replace_cell $name $master
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  return [routed_edit_end $held $touched]
}
