# Clock-gate enable depth

set netlist $::env(NETLIST)
set bar [expr {[info exists ::env(DEPTH_BAR)] ? $::env(DEPTH_BAR) : 4}]
set scope [expr {[info exists ::env(DEPTH_SCOPE)] ? $::env(DEPTH_SCOPE) : "*"}]
set gate_cell sg13g2_slgcp_1

# Read the cells, the SRAMs and the netlist
puts "reading $netlist"
foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN)

# Tabulate each library cell's combinational inputs by output
# An output without a combinational arc, such as a flip-flop's Q or an SRAM's data, starts a path.
proc combinational_inputs {cell} {
  global arcs_known
  set name [$cell name]
  if {![info exists arcs_known($name)]} {
    set arcs_known($name) {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] in {combinational "tristate enable" "tristate disable"}} {
        dict lappend arcs_known($name) [[$arc_set to] name] [[$arc_set from] name]
      }
    }
  }
  return $arcs_known($name)
}

# Find the one driver of a net, or fail
proc net_driver {net} {
  set drivers {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      lappend drivers $pin
    }
  }
  $pins finish
  if {[llength $drivers] != 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Give the depth of a net in cells and the start of its longest path, remembering both per net
proc net_depth {net} {
  global depth start visiting through
  if {[info exists depth($net)]} {
    return [list $depth($net) $start($net)]
  }
  if {[info exists visiting($net)]} {
    error "combinational loop through net [get_full_name $net]"
  }
  set visiting($net) 1
  set driver [net_driver $net]
  set deepest 0
  set through($net) {}
  if {[$driver is_top_level_port]} {
    set origin "port [$driver port_name]"
  } else {
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      error "instance [get_full_name $inst] has no library cell"
    }
    set origin "[get_full_name $inst]/[$driver port_name] ([$cell name])"
    set output [[$driver liberty_port] name]
    set arcs [combinational_inputs $cell]
    if {[dict exists $arcs $output]} {
      foreach input [lsort -unique [dict get $arcs $output]] {
        set input_pin [$inst find_pin $input]
        set input_net [$input_pin net]
        if {$input_net eq "NULL"} {
          error "pin [get_full_name $input_pin] is not connected"
        }
        lassign [net_depth $input_net] input_depth input_start
        if {$input_depth + 1 > $deepest} {
          set deepest [expr {$input_depth + 1}]
          set origin $input_start
          set through($net) [list $input_net "[get_full_name $inst] ([$cell name])"]
        }
      }
    }
  }
  unset visiting($net)
  set depth($net) $deepest
  set start($net) $origin
  return [list $deepest $origin]
}

# Name the unit of a gate after the flip-flops that it clocks
# The fine gates that synthesis adds outside the lanes carry no unit in their own names.
proc gate_unit {gate} {
  if {[regexp {^(u_[a-z0-9_]+)\.} [get_full_name $gate] -> unit]} {
    return $unit
  }
  set clock_net [[$gate find_pin GCLK] net]
  set pins [$clock_net connected_pin_iterator]
  set unit "(top)"
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_top_level_port]
        && [regexp {^(u_[a-z0-9_]+)\.} [get_full_name [$pin instance]] -> load_unit]} {
      set unit $load_unit
      break
    }
  }
  $pins finish
  return $unit
}

# List the cells on the longest path into a net, from its start
proc path_cells {net} {
  global through
  set cells {}
  while {$through($net) ne {}} {
    lassign $through($net) net cell
    set cells [linsert $cells 0 $cell]
  }
  return $cells
}

# Measure every gate's enable
set gates [get_cells -filter "ref_name == $gate_cell" *]
if {[llength $gates] == 0} {
  error "no $gate_cell in $netlist"
}
puts "measuring [llength $gates] clock gates"
set rows {}
foreach gate $gates {
  set enable_net [[$gate find_pin GATE] net]
  if {$enable_net eq "NULL"} {
    error "GATE of [get_full_name $gate] is not connected"
  }
  lassign [net_depth $enable_net] cells origin
  lappend rows [list $cells [gate_unit $gate] [get_full_name $gate] $origin $enable_net]
}
set rows [lsort -integer -decreasing -index 0 $rows]

# Print the worst depth of each unit
set units [dict create]
foreach row $rows {
  lassign $row cells unit
  dict update units $unit counts {
    if {![info exists counts]} {
      set counts [list 0 0 $cells]
    }
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    lset counts 1 [expr {[lindex $counts 1] + ($cells > $bar)}]
  }
}
puts [format "\n%-18s %6s %8s %6s" unit gates "over $bar" worst]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count over worst
  puts [format "%-18s %6d %8d %6d" $unit $count $over $worst]
}

# Print every gate, worst first
puts [format "\n%5s  %-16s %-34s %s" cells unit gate "start of the longest path"]
foreach row $rows {
  lassign $row cells unit name origin
  puts [format "%5d  %-16s %-34s %s" $cells $unit $name $origin]
}

# Print the longest path of each unit's worst gate
foreach unit [lsort [dict keys $units]] {
  foreach row $rows {
    lassign $row cells row_unit name origin net
    if {$row_unit eq $unit} {
      puts "\nworst path of $unit, $cells cells to $name/GATE"
      puts "  from $origin"
      foreach cell [path_cells $net] {
        puts "  $cell"
      }
      break
    }
  }
}

# Judge the gates of the units in scope against the bar
# A gate's latch is clocked ahead of the flip-flops behind it, so its enable may pass only a few cells
# after a flip-flop. Cells are counted whatever their delay, so the bar holds before placement.
set judged 0
set over {}
foreach row $rows {
  lassign $row cells unit name
  if {[string match $scope $unit]} {
    incr judged
    if {$cells > $bar} {
      lappend over $name
    }
  }
}
puts ""
if {$judged == 0} {
  puts "FAIL  no clock gate in a unit matching $scope"
  error "gate enable depth cannot be judged"
}
set text "[llength $over] of $judged clock gates in units matching $scope have enables more than $bar cells deep"
if {[llength $over] == 0} {
  puts "PASS  $text"
} else {
  puts "FAIL  $text, worst [lindex $over 0]"
  error "gate enables too deep"
}
