# Tisdale-TRK floorplan and scan check

source flow/tisdale_trk/setup.tcl

# Targets of the block plan
set target_aspect 1.4
set target_keep_out {0.2 0.3}
set target_utilisation 0.53
# Share of the standard-cell area that sized the outline which repair, the clock tree and tie cells may add
# The specification gives only the starting utilization, so this margin is the floorplan's own. It applies to
# the cells and not to the SRAMs, whose area stays the same.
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

# Read the design of any stage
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
set cells [expr {[cell_area] - [fill_area]}]
set used [expr {($cells + [macro_area]) / $remaining}]
set sized_cells [expr {$target_utilisation * $remaining - [macro_area]}]
set limit [expr {($sized_cells * (1.0 + $repair_allowance) + [macro_area]) / $remaining}]
puts [format "standard cells %.0f um2 without fill, %.0f um2 when the outline was sized, SRAMs %.0f um2" $cells $sized_cells [macro_area]]
judge [expr {$used >= $target_utilisation - 0.005 && $used <= $limit}] \
  [format "utilisation %.3f of the area outside the keep-out lies between %.2f and %.3f" $used $target_utilisation $limit]

# Decode a routed wire into shapes, each a kind, a layer and a box in database units
# A segment without an explicit extension reaches half its width past each end, as in DEF. Patches are read
# from the wire's raw entries, because the decoder returns their corners through reference arguments that Tcl
# cannot pass. Junctions, shorts and virtual wires are counted as unread, so that the check fails on them.
proc wire_shapes {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set shapes {}
  set start 0
  set raw 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set layer [$layer getName]
      set start 1
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {!$start} {
        incr ::unread_opcodes
      } elseif {[llength $last]} {
        lassign $last x0 y0 extension0
        set reach [expr {max($extension, $extension0)}]
        set half [expr {$width / 2}]
        if {$y == $y0} {
          lappend shapes [list segment $layer [expr {min($x, $x0) - $reach}] [expr {$y - $half}] [expr {max($x, $x0) + $reach}] [expr {$y + $half}]]
        } else {
          lappend shapes [list segment $layer [expr {$x - $half}] [expr {min($y, $y0) - $reach}] [expr {$x + $half}] [expr {max($y, $y0) + $reach}]]
        }
      }
      set last [list $x $y $extension]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $last x y
      foreach box [$via getBoxes] {
        set via_layer [$box getTechLayer]
        if {[$via_layer getType] eq "ROUTING"} {
          lappend shapes [list via [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [[$decoder getLayer] getName]
      set width [[$decoder getLayer] getWidth]
      set last [list $x $y [expr {$width / 2}]]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      while {$raw < [$wire length] && ([$wire getOpcode $raw] & 0x1f) != 14} {
        incr raw
      }
      if {$raw + 3 >= [$wire length]} {
        incr ::unread_opcodes
        continue
      }
      set corners [lmap index [list $raw [incr raw] [incr raw] [incr raw]] {$wire getData $index}]
      lassign $last x y
      lassign $corners x1 y1 x2 y2
      lappend shapes [list patch $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    } elseif {$opcode ni [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM]} {
      incr ::unread_opcodes
    }
  }
  return $shapes
}

# Read the routed signal wires once, for the keep-out and the layers
puts "\nrouted wires"
set keep_out [list 0 [expr {(1.0 - [lindex $target_keep_out 1]) * $height}] [expr {[lindex $target_keep_out 0] * $width}] $height]
set keep_out_dbu [lmap value $keep_out {ord::microns_to_dbu $value}]
lassign $keep_out_dbu keep_x1 keep_y1 keep_x2 keep_y2
set wire_decoder [odb::dbWireDecoder]
set unread_opcodes 0
set routed_nets 0
set routed_shapes 0
set wires_in_keep_out {}
set layer_use [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer x1 y1 x2 y2
    incr routed_shapes
    dict incr layer_use "$kind $layer"
    if {![dict exists $layer_use "$kind $layer net"]} {
      dict set layer_use "$kind $layer net" [$net getName]
    }
    if {$x1 < $keep_x2 && $keep_x1 < $x2 && $y1 < $keep_y2 && $keep_y1 < $y2} {
      lappend wires_in_keep_out [$net getName]
    }
  }
}
foreach key [lsort [dict keys $layer_use]] {
  if {![string match "* net" $key]} {
    puts [format "  %-16s %9d shapes" $key [dict get $layer_use $key]]
  }
}
judge [expr {$unread_opcodes == 0 && ($routed_nets == 0 || $routed_shapes > 0)}] \
  "routed signal wires read: $routed_nets nets, $routed_shapes shapes, $unread_opcodes entries unread"

# Check that the keep-out holds no cell, macro, row, pin or wire
puts "\nkeep-out"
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
}
lappend shapes {*}$wires_in_keep_out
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
  judge [expr {abs($m6_x1 - $m5_x1) < 1e-3 && $m6_y1 >= $m5_y2 - 1e-3}] "E6 state SRAM over the L5 one"
  lassign [dict get $boxes u_state_e1_a] a_x1 a_y1 a_x2 a_y2
  lassign [dict get $boxes u_state_e1_b] b_x1 b_y1 b_x2 b_y2
  judge [expr {$a_y1 <= $core_y1 + 1e-3 && $b_y1 <= $core_y1 + 1e-3}] "E1 state SRAMs on the south edge"
  judge [expr {$m5_y1 > $a_y2 && $e1_y1 > $m6_y2}] "middle pair between the south row and the north row"
  set closest {}
  foreach {name box} $boxes {
    foreach {other other_box} $boxes {
      if {[string compare $name $other] >= 0} {
        continue
      }
      lassign $box x1 y1 x2 y2
      lassign $other_box u1 v1 u2 v2
      set gap [expr {max($u1 - $x2, $x1 - $u2, $v1 - $y2, $y1 - $v2)}]
      if {$closest eq "" || $gap < [lindex $closest 0]} {
        set closest [list $gap $name $other]
      }
    }
  }
  lassign $closest gap name other
  judge [expr {$gap >= 2 * $sram_halo - 1e-3}] [format "no two SRAMs closer than a halo on each side (%.0f um): %s and %s are %.2f um apart" \
    [expr {2 * $sram_halo}] $name $other $gap]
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

# Hold routed segments and patches to the signal layers, and vias to Metal1 pins at the lowest
set signal_levels [lmap name {Metal2 Metal3 Metal4 Metal5} {[[ord::get_db_tech] findLayer $name] getRoutingLevel}]
set wrong {}
set top {}
foreach key [dict keys $layer_use "* net"] {
  lassign $key kind layer
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set lowest [expr {$kind eq "via" ? 1 : [lindex $signal_levels 0]}]
  if {$level < $lowest || $level > [lindex $signal_levels end]} {
    lappend wrong "$kind on $layer ([dict get $layer_use $key])"
  }
  if {$layer eq "TopMetal2"} {
    lappend top [dict get $layer_use $key]
  }
}
judge [expr {[llength $wrong] == 0}] "routed signal segments and patches on Metal2 to Metal5, vias from Metal1 to Metal5 [join $wrong {, }]"

# Check TopMetal2 in the grid and in the routed wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getName] eq "TopMetal2"} {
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

# Follow a net through buffers, hold delay cells and inverters to the scan inputs and ports that it reaches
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
      } elseif {[regexp {_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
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
  error "floorplan check failed on $database: [llength $failures] findings"
}
puts "floorplan check passed on $database"
