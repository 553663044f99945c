# Floorplan procedures

# Sum the placement area of the standard cells in um2
proc cell_area {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

# Sum the area of the macros in um2
proc macro_area {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

# Round a length in um down to a multiple of a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find the one instance of a master whose name matches a pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Return the size of a master in um
proc master_size {master} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / $units}] [expr {[$cell getHeight] / $units}]]
}

# Place a macro with its lower-left corner at x, y in um and fix it
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %-14s %-36s at %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Block placement and routing on every layer inside a rectangle in um
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] left bottom right top
  odb::dbBlockage_create $block $left $bottom $right $top
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      odb::dbObstruction_create $block $layer $left $bottom $right $top
    }
  }
  puts [format "keep-out %.2f %.2f %.2f %.2f on every layer" $x1 $y1 $x2 $y2]
}

# Remove the parts of rows that fall inside a rectangle in um
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_bottom [$box yMin]
    odb::dbRow_destroy $row
    if {$left > $row_left} {
      set count [expr {($left - $row_left) / $pitch}]
      odb::dbRow_create $block ${name}_west $site $row_left $row_bottom $orient HORIZONTAL $count $pitch
    }
    if {$right < $row_right} {
      set start [expr {$row_left + (($right - $row_left + $pitch - 1) / $pitch) * $pitch}]
      set count [expr {($row_right - $start) / $pitch}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_east $site $start $row_bottom $orient HORIZONTAL $count $pitch
      }
    }
  }
}

# Return the rectangles of the placement blockages in um
proc keep_outs {} {
  set found {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  return $found
}

# Stop on a macro outside the core, off the grid, overlapping another or in a keep-out
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach region [keep_outs] {
      lassign [lmap value $region {expr {round($value * [$block getDbUnitsPerMicron])}}] left bottom right top
      if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
        lappend faults "$name enters the keep-out"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "[llength $macros] macros placed legally"
}

# Return the names of the ports that match a list of patterns
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
