# ---------------------------------------------------------------------
# lane_diodes.tcl
# Antenna diodes on the nets across the lane edges
# ---------------------------------------------------------------------

# The lane's abstract states no antenna areas, so the router's antenna
# repair sees neither the gates behind a lane input nor the lane's
# drivers. Every lane input therefore gets a diode beside its pin, and
# every gate that a lane output drives gets one beside that gate.

# The hook is sourced inside a procedure, so shared names are global.
set ::lane_diode [[ord::get_db] findMaster $::env(LANE_DIODE)]
if {$::lane_diode eq "NULL"} {
  error "no cell $::env(LANE_DIODE)"
}
set ::lane_diode_count 0

proc add_lane_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::lane_diode [format "lane_diode_%d" $::lane_diode_count]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::lane_diode_count
}

proc near_row {x y} {
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach &&
        $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set lane_inputs  0
set lane_driven  0
set lane_sinks   0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "eq_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Input: the diode beside the lane pin, or beside the net's driver
    # where no row lies near the pin, as under the lane row
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no shape for [$lane getName]/[[$iterm getMTerm] getName]"
      }
      if {![near_row $x $y]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lassign [$driver getAvgXY] found x y
            incr lane_driven
            break
          }
        }
      }
      add_lane_diode $net $x $y
      incr lane_inputs
      continue
    }

    # Output: a diode beside each gate that it drives
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {$gate eq $lane || [$gate getMaster] eq $::lane_diode || ![$sink isInputSignal]} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        lassign [$gate getLocation] x y
      }
      add_lane_diode $net $x $y
      incr lane_sinks
    }
  }
}

global_connect
detailed_placement
check_placement
puts [format "Lane edge diodes: %d on lane inputs (%d of them beside the driver), %d beside gates that lanes drive" \
  $lane_inputs $lane_driven $lane_sinks]
