# Pin map of the block

source flow/tisdale_trk/setup.tcl

# Ports by interface, in the order of the integration notes
set interfaces {
  "Core clock and reset" {core_clk core_rst_n}
  "Sample streams" {smp_e1_* smp_e6_* smp_l5_*}
  "Code generator" {code_req_* code_rsp_*}
  "Measurement stream" {m_axis_*}
  "Register ring" {ring_clk ring_rst_n ring_in_* ring_out_*}
  "Test" {scan_en test_mode scan_in* scan_out*}
}
set supplies {VDD VSS}

# Read the design
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/6_1_eco.odb"}]
set result [expr {[info exists ::env(PIN_MAP)] ? $::env(PIN_MAP) : "doc/pin_map.rst"}]
puts "reading $database"
read_views
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

# Convert database units to a length in um with two decimals
proc um {value} {
  return [format "%.2f" [ord::dbu_to_microns $value]]
}

# Split a port name into its base and bit index, so that buses sort by bit
proc sort_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

# Name the die edge that a pin box touches
proc edge_of {box} {
  if {[$box xMin] == $::die_left} {
    return west
  }
  if {[$box xMax] == $::die_right} {
    return east
  }
  if {[$box yMin] == $::die_bottom} {
    return south
  }
  if {[$box yMax] == $::die_top} {
    return north
  }
  return inside
}

# Write one reStructuredText table with a title
proc write_table {channel title header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat "=" $width}] "  "]
  puts $channel ".. table:: $title"
  puts $channel ""
  foreach line [list $rule [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "] $rule] {
    puts $channel "   [string trimright $line]"
  }
  foreach row $rows {
    puts $channel "   [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]"
  }
  puts $channel "   $rule"
  puts $channel ""
}

# Collect every signal port with its pin shape
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $supplies} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "port $name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set ports $name [list $name $direction [edge_of $box] [[$box getTechLayer] getName] $x $y]
}
puts "found [dict size $ports] signal ports"

# Group the ports by interface and stop on any that no interface takes
set groups {}
set taken {}
foreach {title patterns} $interfaces {
  set rows {}
  foreach pattern $patterns {
    set names {}
    foreach name [dict keys $ports] {
      if {[string match $pattern [lindex [sort_key $name] 0]] && $name ni $taken} {
        lappend names $name
      }
    }
    set names [lsort -command {apply {{a b} {
      lassign [sort_key $a] a_base a_bit
      lassign [sort_key $b] b_base b_bit
      set order [string compare $a_base $b_base]
      return [expr {$order != 0 ? $order : $a_bit - $b_bit}]
    }}} $names]
    foreach name $names {
      lappend rows [dict get $ports $name]
      lappend taken $name
    }
  }
  if {![llength $rows]} {
    error "no port matches the interface $title"
  }
  lappend groups $title $rows
  puts [format "%-22s %3d ports" $title [llength $rows]]
}
set left_over [lmap name [dict keys $ports] {expr {$name in $taken ? [continue] : $name}}]
if {[llength $left_over]} {
  error "ports in no interface: [join $left_over {, }]"
}

# Find the keep-out, the one placement blockage of the block
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected one placement blockage for the keep-out, found [llength $blockages]"
}
set keep_out [[lindex $blockages 0] getBBox]
set keep_out_text "x = [um [$keep_out xMin]] to [um [$keep_out xMax]] um, y = [um [$keep_out yMin]] to [um [$keep_out yMax]] um"
puts "keep-out $keep_out_text"

# Summarize the supply straps of each net, those that stop below the keep-out apart
set straps {}
foreach net $supplies {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "the database has no $net port"
  }
  set classes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set class [expr {[$box yMax] <= [$keep_out yMin] ? "below the keep-out" : "full height"}]
      dict lappend classes $class [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName] \
        [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
    }
  }
  foreach class {"full height" "below the keep-out"} {
    if {![dict exists $classes $class]} {
      continue
    }
    set shapes [lsort -integer -index 0 [dict get $classes $class]]
    set centres [lmap shape $shapes {lindex $shape 0}]
    set pitches [lsort -integer -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
    if {[llength $pitches] > 1} {
      error "$net straps $class have no single pitch: [lmap pitch $pitches {um $pitch}] um"
    }
    set pitch --
    if {[llength $pitches]} {
      set pitch [um [lindex $pitches 0]]
    }
    lappend straps [list $net $class [join [lsort -unique [lmap shape $shapes {lindex $shape 1}]] ", "] [llength $shapes] \
      [join [lmap width [lsort -integer -unique [lmap shape $shapes {lindex $shape 2}]] {um $width}] ", "] \
      [um [lindex $centres 0]] [um [lindex $centres end]] $pitch \
      [um [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 3}]]] \
      [um [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]]]
    puts "$net: [llength $shapes] straps $class at a pitch of $pitch um"
  }
}

# Write the tables
set channel [open $result w]
puts $channel ".. Generated by scripts/pin_map.tcl. Edit the script or the floorplan, not this file."
puts $channel ""
puts $channel "This pin map is generated by ``scripts/pin_map.tcl`` from the database ``[file tail $database]``."
puts $channel "The die measures [um [expr {$die_right - $die_left}]] x [um [expr {$die_top - $die_bottom}]] um, and the\
  keep-out's placement blockage covers"
puts $channel "$keep_out_text. Coordinates are pin centres in um from the lower-left corner of the die."
puts $channel ""
foreach {title rows} $groups {
  write_table $channel $title {port dir edge layer "x (um)" "y (um)"} $rows
}
write_table $channel "Supply straps" {net extent layer straps "width (um)" "first x (um)" "last x (um)" \
  "pitch (um)" "y from (um)" "y to (um)"} $straps
close $channel
puts "wrote $result"
