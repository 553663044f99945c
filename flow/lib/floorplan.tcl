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

# Fence each unit's cells in its rectangles in um for global placement, and return the fences
# Units maps an instance name prefix to a list of rectangles {x1 y1 x2 y2}. Each fence is an exclusive
# region with one group of the unit's cells; placement blockages are set aside while the fences stand,
# since the placer counts a blockage inside every region.
proc fence_units {units} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set fences {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::fenced_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  dict for {unit boxes} $units {
    set region [odb::dbRegion_create $block $unit]
    if {$region eq "NULL"} {
      error "cannot make a region for $unit"
    }
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $scale)}}] left bottom right top
      odb::dbBox_create $region $left $bottom $right $top
      set area [expr {$area + double($right - $left) * ($top - $bottom) / $scale / $scale}]
    }
    set group [odb::dbGroup_create $region $unit]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
      if {[string match $unit.* [$inst getName]] && [[$inst getMaster] isCore]} {
        $group addInst $inst
        incr cells
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
      }
    }
    if {!$cells} {
      error "no cell of $unit to fence"
    }
    puts [format "fence %-12s %6d cells, %8.0f um2 in %8.0f um2, %.2f" $unit $cells $cell_area $area \
      [expr {$cell_area / $area}]]
    lappend fences $region
  }
  return $fences
}

# Take the fences down again and put back the placement blockages
proc remove_fences {fences} {
  set block [ord::get_db_block]
  foreach region $fences {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  foreach box $::fenced_blockages {
    odb::dbBlockage_create $block {*}$box
  }
  set ::fenced_blockages {}
  puts "fences removed, [llength [$block getBlockages]] placement blockages back"
}
set fenced_blockages {}

# Drive every load of a high-fanout net through a tree of buffers built by place
# Loads are split in halves across their longer extent until each group has at most leaf_fanout loads;
# each group gets a leaf buffer at its centre, and each level above joins up to 2^levels buffers, so that
# no tree net has more than leaf_fanout or 2^levels loads. The driver drives the top buffer alone.
proc buffer_tree {net leaf_cell branch_cell leaf_fanout levels prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $leaf_fanout} {
    error "[$net getName] has only [llength $loads] loads"
  }
  set ::buffer_tree_count 0
  set nodes [lmap group [split_by_place $loads $leaf_fanout] {tree_buffer $prefix $leaf_cell $group 1}]
  while {[llength $nodes] > 1} {
    set nodes [lmap group [split_by_place $nodes [expr {1 << $levels}]] {tree_buffer $prefix $branch_cell $group 0}]
  }
  [[lindex $nodes 0 2] findITerm A] connect $net
  puts [format "buffer tree on %s: %d loads, %d buffers" [$net getName] [llength $loads] $::buffer_tree_count]
}

# Split a list of {x y object} into groups of at most size items, halving across the longer extent
proc split_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  # Cut at a multiple of the group size, so that the groups come out full
  set groups [expr {int(ceil([llength $items] / double($size)))}]
  set half [expr {($groups / 2) * $size}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

# Make one buffer at the centre of a group of {x y object} and move the group's inputs onto its output
# Objects are load pins at a leaf and buffers of the level below otherwise; returns {x y buffer}.
proc tree_buffer {prefix cell group leaf} {
  set block [ord::get_db_block]
  set n [incr ::buffer_tree_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$n]
  set output [odb::dbNet_create $block ${prefix}_net_$n]
  [$buffer findITerm X] connect $output
  set sx 0
  set sy 0
  foreach item $group {
    lassign $item x y object
    incr sx $x
    incr sy $y
    set iterm [expr {$leaf ? $object : [$object findITerm A]}]
    $iterm disconnect
    $iterm connect $output
  }
  set x [expr {$sx / [llength $group]}]
  set y [expr {$sy / [llength $group]}]
  # Join the placement group that holds every instance below, if there is one
  set groups [lsort -unique [lmap item $group {
    [expr {$leaf ? [[lindex $item 2] getInst] : [lindex $item 2]}] getGroup
  }]]
  if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
    [lindex $groups 0] addInst $buffer
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y $buffer]
}

# Return the net that a port's buffer drives, or the port's own net when it has no buffer
proc port_load_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Return the net of a buffer tree entry: a net by name, or the net after a port's buffer
proc tree_net {kind name} {
  set net [expr {$kind eq "port" ? [port_load_net $name] : [[ord::get_db_block] findNet $name]}]
  if {$net eq "NULL" || $net eq ""} {
    error "no net $name for a buffer tree"
  }
  return $net
}
