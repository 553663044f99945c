# Engineering change orders on a routed database

# Read a routed stage with the sign-off parasitics of each corner
# Timing then starts from the extracted wires, not from the placement estimate.
proc eco_load {stage spef_folder} {
  read_views
  read_db $::out/$stage.odb
  read_constraints $::sdc
  source $::platform/setRC.tcl
  source flow/lib/wire_rc.tcl
  dict for {corner condition} $::corners {
    set spef $spef_folder/$corner.spef
    if {![file exists $spef]} {
      error "no parasitics for corner $corner: $spef"
    }
    read_spef -corner $corner $spef
  }
}

# Record the master and location of every instance, to find what an edit touched
proc eco_snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Open an incremental route and free the fill, so that new and resized cells have room
proc eco_begin {} {
  remove_fillers
  global_route -start_incremental
}

# Lock every cell that the edit did not touch, legalize the rest, and release the lock
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Remove the wires of every net on an instance that was added, resized or moved
# The router then routes those nets again, and keeps every other wire.
proc eco_reroute {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[dict size $nets] nets to route again"
  global_route -end_incremental
  return [dict size $nets]
}

# Route the freed nets, add diodes where rerouted nets break the antenna rules, fill the rows again
# and join every new cell to the supplies
proc eco_finish {fill_cells diode} {
  detailed_route -output_drc $::out/reports/eco_route_drc.rpt -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $diode
    detailed_placement
    detailed_route -output_drc $::out/reports/eco_route_drc.rpt -verbose 1
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
