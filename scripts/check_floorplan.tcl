# Tisdale-TRK floorplan and scan check

source flow/tisdale_trk/setup.tcl

# Targets of the block plan
set target_aspect 1.4
set target_keep_out {0.2 0.3}
set target_utilisation 0.53
# Share of cell area that repair and tie cells may add after scan synthesis sized the outline
set repair_allowance 0.15
set target_pin_front 60.0
set target_chains {core_clk 7 ring_clk 1}
set target_layers {Metal2 Metal5}
set sides {
  u_ring_e1 south u_ring_e6 south u_ring_l5 south u_state_e6 north u_state_l5 south
  u_state_e1_a north u_state_e1_b north
}

# Print a result and keep each failure
set failures {}
proc judge {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    lappend ::failures $text
  }
}

# Test two rectangles in um for overlap
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}

# Convert a database box to um
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Sum the area of the fill cells in um2, which a routed design holds and utilization leaves out
proc fill_area {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

# Read the placed design
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/4_place.odb"}]
puts "checking $database"
read_views
read_db $database
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x1 die_y1 width height
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# Check the flow's settings against the plan
puts "\nsettings"
judge [expr {$aspect == $target_aspect}] "aspect setting $aspect is $target_aspect"
judge [expr {$utilisation == $target_utilisation}] "utilisation setting $utilisation is $target_utilisation"
judge [expr {[list $keep_out_width $keep_out_height] eq $target_keep_out}] "keep-out setting is $target_keep_out of width and height"
judge [expr {$pin_front >= $target_pin_front}] "logic depth in front of SRAM pins $pin_front um is at least $target_pin_front um"
set chain_counts [dict map {clock chains} $scan_chains {llength $chains}]
judge [expr {$chain_counts eq $target_chains}] "scan chains by clock $chain_counts are $target_chains"
judge [expr {[lsort $pin_layers] eq {Metal2 Metal3}}] "pin layers $pin_layers are Metal2 and Metal3"

# Check the outline and utilisation
puts "\noutline"
judge [expr {abs($width / $height - $target_aspect) < 0.005}] [format "outline %.2f x %.2f um has aspect %.3f" $width $height [expr {$width / $height}]]
set remaining [expr {$width * $height * (1.0 - [lindex $target_keep_out 0] * [lindex $target_keep_out 1])}]
set used [expr {([cell_area] - [fill_area] + [macro_area]) / $remaining}]
judge [expr {$used >= $target_utilisation - 0.005 && $used <= $target_utilisation * (1.0 + $repair_allowance)}] \
  [format "utilisation %.3f of the area outside the keep-out lies between %.2f and %.3f" $used $target_utilisation [expr {$target_utilisation * (1.0 + $repair_allowance)}]]

# Check that the keep-out holds no cell, macro, row, pin or wire
puts "\nkeep-out"
set keep_out [list 0 [expr {(1.0 - [lindex $target_keep_out 1]) * $height}] [expr {[lindex $target_keep_out 0] * $width}] $height]
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keep_out]} {
    lappend inside [$inst getName]
  }
}
judge [expr {[llength $inside] == 0}] "no instance in the keep-out [lrange $inside 0 4]"
set rows [lmap row [$block getRows] {expr {[overlaps [box_um [$row getBBox]] $keep_out] ? [$row getName] : [continue]}}]
judge [expr {[llength $rows] == 0}] "no row in the keep-out [lrange $rows 0 4]"
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [box_um $box] $keep_out]} {
        lappend shapes [$net getName]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps [box_um $box] $keep_out]} {
        lappend shapes [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $shapes] == 0}] "no pin, wire or grid shape in the keep-out [lrange [lsort -unique $shapes] 0 4]"
# A routed wire's bounding box cannot be read from Tcl, so a routed database fails here
judge [expr {![info exists routed]}] "no routed signal wire, whose place this check cannot read"
set covered [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign [box_um $box] x1 y1 x2 y2
  if {$x1 <= 1e-3 && $y1 <= [lindex $keep_out 1] + 1e-3 && $x2 >= [lindex $keep_out 2] - 1e-3 && $y2 >= $height - 1e-3} {
    dict set covered [[$box getTechLayer] getName] 1
  }
}
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
    lappend open [$layer getName]
  }
}
judge [expr {[llength $open] == 0}] "routing blockage over the keep-out on every layer [join $open]"
set blocked 0
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
  if {$x1 <= 1e-3 && $y1 <= [lindex $keep_out 1] + 1e-3 && $x2 >= [lindex $keep_out 2] - 1e-3 && $y2 >= $height - 1e-3} {
    set blocked 1
  }
}
judge $blocked "placement blockage over the keep-out"

# Check the SRAMs' places, orientations and pin fronts
puts "\nSRAMs"
set boxes [dict create]
dict for {name entry} $srams {
  lassign $entry master pattern orient
  set found [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] ? $inst : [continue]}}]
  judge [expr {[llength $found] == 1}] "$name found once as $master $pattern"
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  dict set boxes $name [box_um [$inst getBBox]]
  set actual [$inst getOrient]
  judge [expr {$actual eq $orient}] "$name orientation $actual is $orient"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
}
if {[dict size $boxes] == 7} {
  lassign [dict get $boxes u_ring_e1] e1_x1 e1_y1 e1_x2 e1_y2
  lassign [dict get $boxes u_ring_e6] e6_x1 e6_y1 e6_x2 e6_y2
  lassign [dict get $boxes u_ring_l5] l5_x1 l5_y1 l5_x2 l5_y2
  judge [expr {$e1_y2 >= $core_y2 - 1e-3 && $e6_y2 >= $core_y2 - 1e-3 && $l5_y2 >= $core_y2 - 1e-3}] "rings on the north edge"
  judge [expr {[lindex $keep_out 2] < $e1_x1 && $e1_x2 < $e6_x1 && $e6_x2 < $l5_x1}] "rings east of the keep-out in band order e1, e6, l5"
  lassign [dict get $boxes u_state_e6] m6_x1 m6_y1 m6_x2 m6_y2
  lassign [dict get $boxes u_state_l5] m5_x1 m5_y1 m5_x2 m5_y2
  judge [expr {abs(($m6_x1 + $m6_x2) / 2.0 - $width / 2.0) < 1.0 && abs(($m5_x1 + $m5_x2) / 2.0 - $width / 2.0) < 1.0}] "E6 and L5 state SRAMs centred at half the width"
  judge [expr {abs($m6_y1 - $m5_y2) < 1e-3}] "E6 state SRAM back to back over the L5 one"
  lassign [dict get $boxes u_state_e1_a] a_x1 a_y1 a_x2 a_y2
  lassign [dict get $boxes u_state_e1_b] b_x1 b_y1 b_x2 b_y2
  judge [expr {$a_y1 <= $core_y1 + 1e-3 && $b_y1 <= $core_y1 + 1e-3}] "E1 state SRAMs on the south edge"
  judge [expr {$m5_y1 > $a_y2 && $e1_y1 > $m6_y2}] "middle pair between the south row and the north row"
  dict for {name box} $boxes {
    lassign $box x1 y1 x2 y2
    set depth [expr {$sram_halo + $target_pin_front}]
    if {[dict get $sides $name] eq "south"} {
      set front [list $x1 [expr {$y1 - $depth}] $x2 $y1]
    } else {
      set front [list $x1 $y2 $x2 [expr {$y2 + $depth}]]
    }
    set clear [expr {[lindex $front 1] >= $core_y1 - 1e-3 && [lindex $front 3] <= $core_y2 + 1e-3 && ![overlaps $front $keep_out]}]
    dict for {other other_box} $boxes {
      if {$other ne $name && [overlaps $front $other_box]} {
        set clear 0
      }
    }
    judge $clear "$name has [format %.0f $depth] um of core in front of its [dict get $sides $name] pins"
  }
}

# Check the pins by edge
puts "\npins"
# Pin box in um and its layer
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [concat [box_um $box] [[$box getTechLayer] getName]]
}
set wrong {}
foreach name [port_names $west_pins] {
  lassign [pin_place $name] x1 y1 x2 y2
  if {$x1 > 1e-3 || $y2 >= [lindex $keep_out 1]} {
    lappend wrong $name
  }
}
judge [expr {[llength $wrong] == 0}] "clock, reset and sample pins west below the keep-out [lrange $wrong 0 4]"
set wrong {}
set code_east 0
foreach name [port_names $south_pins] {
  lassign [pin_place $name] x1 y1 x2 y2
  set code_east [expr {max($code_east, $x2)}]
  if {$y1 > 1e-3} {
    lappend wrong $name
  }
}
judge [expr {[llength $wrong] == 0}] "code pins south [lrange $wrong 0 4]"
set wrong {}
foreach name [port_names $test_pins] {
  lassign [pin_place $name] x1 y1 x2 y2
  if {$y1 > 1e-3 || $x1 <= $code_east} {
    lappend wrong $name
  }
}
judge [expr {[llength $wrong] == 0}] "scan and test pins south, east of the code pins [lrange $wrong 0 4]"
set wrong {}
foreach name [port_names $east_pins] {
  lassign [pin_place $name] x1 y1 x2 y2
  if {$x2 < $width - 1e-3} {
    lappend wrong $name
  }
}
judge [expr {[llength $wrong] == 0}] "stream and ring pins east [lrange $wrong 0 4]"

# Check the layers
puts "\nlayers"
set wrong {}
foreach bterm [$block getBTerms] {
  set layer [lindex [pin_place [$bterm getName]] 4]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $strap_layer} {
      lappend wrong [$bterm getName]
    }
  } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend wrong [$bterm getName]
  }
}
judge [expr {[llength $wrong] == 0}] "signal pins on Metal2 to Metal5 and supply pins on $strap_layer [lrange $wrong 0 4]"
set range {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  lappend range [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
}
judge [expr {$range eq $target_layers}] "signal routing layers [join $range { to }] are [join $target_layers { to }]"
set top {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend top [$net getName]
      }
    }
  }
}
judge [expr {[llength $top] == 0}] "TopMetal2 empty [lrange [lsort -unique $top] 0 4]"

# Check the scan chains by tracing them from port to port
puts "\nscan"
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && ![string match *gcp* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 1
  }
}
set plain [lmap inst [$block getInsts] {expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
judge [expr {[llength $plain] == 0}] "every flip-flop is a scan flip-flop [lrange $plain 0 4]"
set loose {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [lindex [clock_source $pin] 0] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
judge [expr {[llength $loose] == 0}] "every scan flip-flop and clock gate takes scan_en [lrange $loose 0 4]"
set clocks [flop_clocks]

# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [dict exists $::scan_flops $inst]} {
        lappend found [list flop $inst]
      } elseif {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained [dict create]
set found_chains [dict create]
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
    set ports [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
    if {[llength $flops] != 1 || [dict exists $chained [lindex $flops 0]]} {
      set end [expr {"scan_out\[$index\]" in $ports ? "scan_out\[$index\]" : [join $ports]}]
      break
    }
    set next [lindex $flops 0]
    dict set chained $next 1
    incr length
    lappend domains [lindex [dict get $clocks $next] 0]
    set net [[$next findITerm Q] getNet]
  }
  set domains [lsort -unique $domains]
  dict lappend found_chains [lindex $domains 0] $index
  judge [expr {$end eq "scan_out\[$index\]" && [llength $domains] == 1 && [dict exists $clock_ports $domains] && $length > 0}] \
    "chain $index runs $length flip-flops on [join $domains {, }] from scan_in\[$index\] to $end"
}
set counts [dict map {clock chains} $found_chains {llength $chains}]
judge [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $target_chains]}] "chains by clock $counts"
set left [expr {[dict size $scan_flops] - [dict size $chained]}]
judge [expr {$left == 0}] "every scan flip-flop is on a chain ($left left out)"

# Report the result
puts ""
if {[llength $failures]} {
  error "floorplan check failed: [llength $failures] findings"
}
puts "floorplan check passed"
