# Clock network queries

# Return the driver of a net, as an instance pin, or the port name when a port drives it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Trace a clock pin back to its port through clock gates, buffers and inverters
# The result is the port name, the number of clock gates passed and the number of those whose enable is not
# tied high.
proc clock_source {iterm} {
  set gates 0
  set enabled 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $gates $enabled]
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    set function [[$inst getMaster] getName]
    if {[string match *gcp* $function]} {
      incr gates
      if {![tied_high [[$inst findITerm GATE] getNet]]} {
        incr enabled
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv|dlygate4sd\d)_} $function]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list {} $gates $enabled]
}

# Return whether a tie cell drives a net
proc tied_high {net} {
  if {$net eq "NULL"} {
    return 0
  }
  lassign [net_driver $net] kind driver
  return [expr {$kind eq "pin" && [string match *tiehi* [[[$driver getInst] getMaster] getName]]}]
}

# List the flip-flops of the block, each with its clock port and gate count
proc flop_clocks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match *gcp* [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    dict set found $inst [clock_source $clock]
  }
  return $found
}

# Report the share of flip-flops behind at least one clock gate
proc report_gating {} {
  set total 0
  set gated 0
  dict for {inst source} [flop_clocks] {
    incr total
    if {[lindex $source 2] > 0} {
      incr gated
    }
  }
  set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
  puts [format "%d of %d flip-flops behind clock gates (%.1f%%)" $gated $total $share]
  return $share
}

# Find the flip-flops that a macro's output pins reach through at most a few logic cells
proc capture_registers {inst pattern {depth 4}} {
  set found {}
  set seen {}
  set front {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isOutputSignal] || [dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        if {[string match sg13g2_*df* [[$cell getMaster] getName]]} {
          lappend found $cell
        } elseif {[[$cell getMaster] isCore]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Return the mean clock arrival of a list of instance clock pins at a corner, in ns
proc mean_arrival {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    dict for {clock corners} $arrivals {
      if {[dict exists $corners $corner]} {
        set total [expr {$total + [dict get $corners $corner]}]
        incr count
      }
    }
  }
  return [expr {$count ? 1e9 * $total / $count : 0.0}]
}

# Report each macro's clock arrival against the flip-flops that capture its outputs
proc report_macro_clocks {corner file} {
  sta::worst_slack -max
  set report [open $file w]
  puts $report [format "%-22s %10s %10s %10s %6s" macro clock_ns capture_ns offset_ns flops]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set flops [capture_registers $inst A_DOUT*]
    set macro [mean_arrival [list [$inst getName]/A_CLK] $corner]
    set capture [mean_arrival [lmap flop $flops {format %s/CLK [$flop getName]}] $corner]
    set line [format "%-22s %10.3f %10.3f %10.3f %6d" [$inst getName] $macro $capture [expr {$capture - $macro}] [llength $flops]]
    puts $report $line
    puts $line
  }
  close $report
}

# Walk every clock tree from its port, with each net's driver, sinks and span
# The result maps each net to its driving cell, level, sink count and half-perimeter in um.
proc clock_nets {ports} {
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set found {}
  foreach port $ports {
    set front [list [list [[$block findBTerm $port] getNet] $port 0]]
    while {[llength $front]} {
      set next {}
      foreach entry $front {
        lassign $entry net driver level
        set box [odb::newSetFromRect 0 0 0 0]
        set xs {}
        set ys {}
        set sinks 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          incr sinks
          lassign [$iterm getAvgXY] ok x y
          lappend xs $x
          lappend ys $y
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {_(buf|inv|slgcp|lgcp|dlygate4sd\d)_} $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] $master [expr {$level + 1}]]
              }
            }
          }
        }
        set span 0.0
        if {[llength $xs]} {
          set xs [lsort -integer $xs]
          set ys [lsort -integer $ys]
          set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
        }
        dict set found [$net getName] [list $driver $level $sinks $span]
      }
      set front $next
    }
  }
  return $found
}

# Report the built tree: latency and skew by gate depth, buffers by kind, the widest leaf nets
proc report_clock_tree {corner file} {
  sta::worst_slack -max
  set report [open $file w]
  puts $report "latency at the $corner corner by clock, clock gates passed and gates among them not tied open (ns)"
  puts $report [format "%-10s %6s %7s %7s %8s %8s %8s %8s" clock gates enabled flops min mean max skew]
  set groups {}
  dict for {inst source} [flop_clocks] {
    dict lappend groups $source "[$inst getName]/CLK"
  }
  foreach key [lsort [dict keys $groups]] {
    set arrivals {}
    foreach pin [dict get $groups $key] {
      lappend arrivals [mean_arrival [list $pin] $corner]
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach value $arrivals {
      set total [expr {$total + $value}]
    }
    lassign $key clock gates enabled
    if {$clock eq ""} {
      set clock (none)
    }
    puts $report [format "%-10s %6d %7d %7d %8.3f %8.3f %8.3f %8.3f" $clock $gates $enabled [llength $arrivals] [lindex $arrivals 0] \
      [expr {$total / [llength $arrivals]}] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  puts $report "\nmean latency at the $corner corner by unit gate (ns)"
  dict for {key latency} [branch_latencies $::clock_gate_cell $corner] {
    puts $report [format "%-10s %-44s %8.3f" {*}$key $latency]
  }
  set nets [clock_nets [dict keys $::clock_ports]]
  set kinds {}
  set levels 0
  dict for {net entry} $nets {
    lassign $entry driver level
    dict incr kinds $driver
    set levels [expr {max($levels, $level)}]
  }
  puts $report "\ncells driving clock nets, by kind"
  dict for {kind count} $kinds {
    puts $report [format "%-20s %6d" $kind $count]
  }
  puts $report "deepest net: $levels cells below the port"

  # Count the balancing buffers above any gate, which run in every cycle, and the longest run in series
  set balancing 0
  set trunk 0
  set longest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match balance_* [$inst getName]]} {
      continue
    }
    incr balancing
    if {![llength [gate_above [$inst findITerm A] $::clock_gate_cell]]} {
      incr trunk
    }
    set run 1
    set cell $inst
    while {1} {
      lassign [net_driver [[$cell findITerm A] getNet]] kind driver
      if {$kind ne "pin" || ![string match balance_* [[$driver getInst] getName]]} {
        break
      }
      set cell [$driver getInst]
      incr run
    }
    set longest [expr {max($longest, $run)}]
  }
  puts $report "balancing buffers: $balancing, $trunk of them above every gate, at most $longest in series"
  puts $report "\nclock nets with the widest span"
  puts $report [format "%-50s %-18s %6s %6s %9s" net driver level sinks span_um]
  set ranked [lsort -real -decreasing -index 4 [lmap {net entry} $nets {list $net {*}$entry}]]
  foreach entry [lrange $ranked 0 19] {
    puts $report [format "%-50s %-18s %6d %6d %9.1f" {*}$entry]
  }
  set over 0
  foreach entry $ranked {
    if {[lindex $entry 3] > 8} {
      incr over
    }
  }
  puts $report "\nclock nets with more than 8 sinks: $over"
  close $report
  puts "wrote $file"
}

# Return the SRAM outlines of the block, each as {xMin yMin xMax yMax} in database units
# The SRAMs are fixed from the floorplan on, so the list is read once.
proc macro_boxes {} {
  if {![info exists ::macro_box_list]} {
    set ::macro_box_list {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::macro_box_list
}

# Return the height at which to part a group of sink pins that an SRAM lies between, or nothing
# The SRAMs block Metal1 to Metal4, so no vertical wire crosses one: a net with pins above and below an SRAM
# and within its width detours round the SRAM's end. On run 24g's global routes eleven tree nets did so, up to
# 400 um each, and the tree's skew rose from 0.20 ns on its estimate to 1.32 ns. Metal5 crosses SRAMs
# horizontally, so sinks beside an SRAM stay together.
proc sram_between {sinks} {
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    set above 0
    set below 0
    foreach entry $sinks {
      lassign $entry pin x y
      if {$x >= $x0 && $x <= $x1} {
        if {$y > $y1} {
          set above 1
        } elseif {$y < $y0} {
          set below 1
        }
      }
    }
    if {$above && $below} {
      return [expr {($y0 + $y1) / 2}]
    }
  }
  return {}
}

# Split a list of sink pins at the median of their wider axis until each part is small and local
# A group that an SRAM lies between is first parted at the SRAM, so that no part's wires have to cross it.
proc split_sinks {sinks max_span max_sinks} {
  set cut [sram_between $sinks]
  if {$cut ne ""} {
    set low {}
    set high {}
    foreach entry $sinks {
      if {[lindex $entry 2] < $cut} {
        lappend low $entry
      } else {
        lappend high $entry
      }
    }
    return [concat [split_sinks $low $max_span $max_sinks] [split_sinks $high $max_span $max_sinks]]
  }
  set xs [lsort -integer [lmap entry $sinks {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $sinks {lindex $entry 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_sinks && max($width, $height) <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_span $max_sinks] \
    [split_sinks [lrange $sorted $half end] $max_span $max_sinks]]
}

# Give every group of a clock gate's registers a copy of the gate at the group's centre
# A gate whose registers spread over the die otherwise gets a subtree as wide as the die, and the tree
# builder then delays every other branch to match it. Each copy shares the gate's clock, enable and test
# enable, so the registers behind it still pass exactly one gate.
proc split_clock_gates {gate_cell max_span max_sinks {gates {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $gate_cell]
  if {![llength $gates]} {
    set gates [clock_gates $gate_cell]
  }
  set copies 0
  set split 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set groups [split_sinks $sinks [expr {round($max_span * $units)}] $max_sinks]
    set index 0
    foreach group $groups {
      set x [expr {round([::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_split$index"]
        foreach pin [$gate getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            [$inst findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          }
        }
        set net [odb::dbNet_create $block "[$gate getName]_split${index}_clock"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach entry $group {
          set sink [lindex $entry 0]
          $sink disconnect
          $sink connect $net
        }
        incr copies
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    if {$index > 1} {
      incr split
    }
  }
  puts "split $split of [llength $gates] clock gates into $copies more copies"
}

# Drive each clock port's net from a strong buffer at the pin, and return the nets that the tree starts from
# The port's modelled driver then sees one short wire, and buffers that repair put on the net go. The buffer
# is moved to the pin by hand, because insert_buffer puts it at the centre of the loads.
proc buffer_clock_entries {ports cell} {
  set block [ord::get_db_block]
  set roots {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {_buf_} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      }
    }
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set buffer [insert_buffer -buffer_cell $cell -net $port -buffer_name ${port}_entry -net_name ${port}_root]
    set inst [$block findInst [get_full_name $buffer]]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend roots [[[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet] getName]
  }
  return $roots
}

# Return the clock gates of the block, and the gate that drives a net, if any
proc clock_gates {gate_cell} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] eq $gate_cell ? $inst : [continue]}}
}

proc net_gate {net gate_cell} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $gate_cell} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Add a clock gate with its enable tied high, clocked from a net, and move the given clock pins behind it
proc add_open_gate {name clock sinks gate_cell tie_cell test_enable {enable {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  if {$enable eq ""} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] ${name}_tie]
    set enable [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $enable
  }
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect [$block findNet $test_enable]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm GCLK] connect $output
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] ok sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    $sink disconnect
    $sink connect $output
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {[info exists tie]} {
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
  return $gate
}

# OR a list of nets through a tree of OR cells of up to four inputs, each placed at its first driver
proc or_tree {name nets {location {}}} {
  set block [ord::get_db_block]
  set masters {2 sg13g2_or2_1 3 sg13g2_or3_1 4 sg13g2_or4_1}
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
      set group [lrange $nets $first [expr {$first + 3}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $masters [llength $group]]] \
        ${name}_or_${level}_$first]
      foreach net $group pin {A B C D} {
        if {$net ne ""} {
          [$cell findITerm $pin] connect $net
        }
      }
      set output [odb::dbNet_create $block ${name}_or_${level}_${first}_out]
      [$cell findITerm X] connect $output
      lassign [net_driver [lindex $group 0]] kind driver
      if {[llength $location]} {
        $cell setLocation {*}$location
      } elseif {$kind eq "pin"} {
        $cell setLocation {*}[[$driver getInst] getLocation]
      }
      $cell setPlacementStatus PLACED
      lappend next $output
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

# Give every gated flip-flop exactly two gates, a unit gate and a fine gate
# A unit gate's own flip-flops get a fine gate whose enable is tied high, and fine gates on the root clock get
# a unit gate for each region of the die that their registers occupy, enabled by the OR of their enables. The
# tree builder then balances branches of equal depth, and idle units stop their whole subtree at the unit gate.
# With those unit gates tied high instead, their subtrees took 1.9 mW of the measurement FIFO in idle.
proc nest_clock_gates {gate_cell tie_cell test_enable region_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set fine_added 0
  set unit_added 0
  set roots {}
  foreach gate [clock_gates $gate_cell] {
    set clock [[$gate findITerm CLK] getNet]
    if {[llength [net_gate $clock $gate_cell]]} {
      continue
    }
    set flops {}
    set children 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq $gate_cell} {
        incr children
      } else {
        lappend flops $iterm
      }
    }
    if {$children && [llength $flops]} {
      add_open_gate [$gate getName]_open [[$gate findITerm GCLK] getNet] $flops $gate_cell $tie_cell $test_enable
      incr fine_added
    } elseif {!$children} {
      lassign [$gate getLocation] x y
      dict lappend roots [$clock getName] [list [$gate findITerm CLK] $x $y]
    }
  }
  # Put the free-running flip-flops on each root clock behind a unit gate tied open, one for each region,
  # so that they hang from the trunk like the gated branches and are balanced below it. A fine gate tied open
  # below it as well had cost 0.98 mW of idle power in its 188 copies (run 23d).
  set free_added 0
  foreach port [dict keys $::clock_ports] {
    set clock [[$block findBTerm $port] getNet]
    set pins {}
    foreach iterm [$clock getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master getName] ne $gate_cell && ![$master isBlock]} {
        lassign [$iterm getAvgXY] ok x y
        lappend pins [list $iterm $x $y]
      }
    }
    if {![llength $pins]} {
      continue
    }
    set index 0
    foreach group [split_sinks $pins [expr {round($region_span * $units)}] 100000] {
      set flops [lmap entry $group {lindex $entry 0}]
      add_open_gate ${port}_free_$index $clock $flops $gate_cell $tie_cell $test_enable
      incr index
      incr free_added
    }
  }
  puts "put the free-running flip-flops behind $free_added gates tied open"

  # A fine gate whose enable comes from an input port in the same cycle goes under a unit gate tied high:
  # the unit gate is clocked near the root, before the port's data arrive, so an OR of such an enable missed
  # setup by 1.3 ns (run 21b, code_req_ready into a unit gate)
  set open_added 0
  set skip [concat [dict keys $::clock_ports] [dict keys $::test_controls]]
  dict for {clock pins} $roots {
    set index 0
    set registered {}
    set from_port {}
    foreach entry $pins {
      set net [[[[lindex $entry 0] getInst] findITerm GATE] getNet]
      set ports [expr {$net eq "NULL" ? {} : [enable_ports $net $skip port_memo]}]
      if {[llength $ports]} {
        lappend from_port $entry
        puts "fine gate [[[lindex $entry 0] getInst] getName] takes its enable from [join $ports {, }]"
      } else {
        lappend registered $entry
      }
    }
    foreach {pins tied} [list $registered 0 $from_port 1] {
      foreach group [split_sinks $pins [expr {round($region_span * $units)}] 100000] {
        set enable {}
        if {!$tied} {
          set enables {}
          foreach entry $group {
            set net [[[[lindex $entry 0] getInst] findITerm GATE] getNet]
            if {$net ne "NULL" && $net ni $enables} {
              lappend enables $net
            }
          }
          set enable [or_tree ${clock}_unit_$index $enables]
        } else {
          incr open_added
        }
        add_open_gate ${clock}_unit_$index [$block findNet $clock] [lmap entry $group {lindex $entry 0}] \
          $gate_cell $tie_cell $test_enable $enable
        incr index
        incr unit_added
      }
    }
  }
  puts "added $fine_added fine gates with their enables tied high under unit gates, and $unit_added unit gates\
    above fine gates, $open_added of them tied high over fine gates enabled from ports and the others enabled by\
    the OR of the enables below them"
}

# Return the input ports, other than those skipped, in the combinational fan-in of a net
# The search stops at flip-flops, latches, clock gates and SRAMs.
proc enable_ports {net skip memo_name} {
  upvar $memo_name memo
  set name [$net getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set memo($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $skip} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(df|dlh|dll|sdf|slgcp|lgcp)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach port [enable_ports [$input getNet] $skip memo] {
          if {$port ni $found} {
            lappend found $port
          }
        }
      }
    }
  }
  set memo($name) $found
  return $found
}

# Split the second-level gates, those clocked by another gate, into local copies
proc split_fine_gates {gate_cell max_span max_sinks} {
  set fine {}
  foreach gate [clock_gates $gate_cell] {
    if {[llength [net_gate [[$gate findITerm CLK] getNet] $gate_cell]]} {
      lappend fine $gate
    }
  }
  split_clock_gates $gate_cell $max_span $max_sinks $fine
}

# Return the mean clock arrival, at a corner, of the flip-flops behind each gate and of the ungated ones
# The gate is the highest one above each flip-flop (level unit) or the nearest one (level fine).
proc branch_latencies {gate_cell corner {level unit}} {
  sta::worst_slack -max
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set unit ungated
    while {$net ne "NULL"} {
      lassign [net_driver $net] kind driver
      if {$kind ne "pin"} {
        break
      }
      set cell [$driver getInst]
      if {[[$cell getMaster] getName] eq $gate_cell && ($level eq "unit" || $unit eq "ungated")} {
        set unit [$cell getName]
      }
      set input [expr {[[$cell getMaster] getName] eq $gate_cell ? "CLK" : "A"}]
      if {[$cell findITerm $input] eq "NULL"} {
        break
      }
      set net [[$cell findITerm $input] getNet]
    }
    dict lappend groups [list [lindex [clock_source [$inst findITerm CLK]] 0] $unit] "[$inst getName]/CLK"
  }
  set result {}
  dict for {unit pins} $groups {
    dict set result $unit [mean_arrival $pins $corner]
  }
  return $result
}

# Delay the early branches of each clock tree until every branch arrives with the latest
# The tree builder balances the tree below one net, but not the branches behind different unit gates. Each
# round times the tree, takes for every clock net the smallest lead of the branches below it over the latest
# branch, and puts one delay cell in front of the highest cells whose branches all lead by at least the
# smallest cell's delay. The cell is the slowest one that the lead allows, so a long lead takes one delay cell
# where drive-1 buffers had run ten in series (run 23b), and no branch is delayed past the target. A delay
# shared by a whole subtree costs one cell at its top. The target stays the latest branch before balancing,
# since chasing the latest as it moves had raised it from 3.77 to 4.49 ns.
proc balance_branches {roots gate_cell delay_cells corner {level unit}} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics -placement
    set latencies [branch_latencies $gate_cell $corner $level]
    if {$round == 0} {
      set latest {}
      dict for {key latency} $latencies {
        set clock [lindex $key 0]
        if {![dict exists $latest $clock] || $latency > [dict get $latest $clock]} {
          dict set latest $clock $latency
        }
      }
    }
    set leads {}
    dict for {key latency} $latencies {
      dict set leads [lindex $key 1] [expr {[dict get $latest [lindex $key 0]] - $latency}]
    }
    set moved 0
    foreach root $roots {
      set net [$block findNet $root]
      lassign [net_driver $net] kind driver
      set own {}
      if {$kind eq "pin" && [dict exists $leads [[$driver getInst] getName]]} {
        set own [dict get $leads [[$driver getInst] getName]]
      }
      set moved [expr {$moved + [balance_net $net $leads $gate_cell $delay_cells $own]}]
    }
    incr added $moved
    if {!$moved} {
      break
    }
  }
  dict for {clock latency} $latest {
    puts [format "latest branch of %s at %.3f ns" $clock $latency]
  }
  puts "added $added buffers to balance the branches"
  return $added
}

# Return the smallest lead of the branches below a clock net, or nothing when none is known
proc net_lead {net leads gate_cell memo_name {own {}}} {
  upvar $memo_name memo
  set name [$net getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set lead {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set below {}
    if {$master eq $gate_cell} {
      if {[dict exists $leads [$inst getName]]} {
        set below [dict get $leads [$inst getName]]
      }
    } elseif {[regexp {_(buf|clkbuf|dlygate4sd\d)_} $master]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        set below [net_lead [$output getNet] $leads $gate_cell memo $own]
      }
    } elseif {$own ne ""} {
      set below $own
    } elseif {[dict exists $leads ungated]} {
      set below [dict get $leads ungated]
    }
    if {$below ne "" && ($lead eq "" || $below < $lead)} {
      set lead $below
    }
  }
  set memo($name) $lead
  return $lead
}

# Put one delay cell at the input of the highest cells below a clock net whose branches all lead by at least
# the smallest cell's delay, and return the number of cells put
# The cell drives only that cell's clock pin, so a small one keeps its slew. Drive-8 buffers put after the
# driver of each such net, in front of its whole load, had taken 6.4 mW of the trunk in every run (run 22h).
proc balance_net {net leads gate_cell delay_cells {own {}}} {
  set put 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $gate_cell} {
      if {[dict exists $leads [$inst getName]]} {
        set cell [delay_cell [dict get $leads [$inst getName]] $delay_cells]
        if {$cell ne ""} {
          delay_pin $load $cell
          incr put
        }
      }
    } elseif {[regexp {_(buf|clkbuf|dlygate4sd\d)_} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      set lead [net_lead [[$inst findITerm X] getNet] $leads $gate_cell memo $own]
      set cell [expr {$lead eq "" ? "" : [delay_cell $lead $delay_cells]}]
      if {$cell ne ""} {
        delay_pin $load $cell
        incr put
      } else {
        incr put [balance_net [[$inst findITerm X] getNet] $leads $gate_cell $delay_cells $own]
      }
    } elseif {$own ne "" && [string match sg13g2_*df* $master]} {
      set cell [delay_cell $own $delay_cells]
      if {$cell ne ""} {
        delay_pin $load $cell
        incr put
      }
    }
  }
  return $put
}

# Return the slowest delay cell whose delay, less a small margin, fits in a lead, or nothing
# The cells come as pairs of name and delay in ns, slowest first.
proc delay_cell {lead delay_cells} {
  foreach {cell delay} $delay_cells {
    if {$delay <= $lead + 0.02} {
      return $cell
    }
  }
  return {}
}

# Return the clock nets below the highest clock gates, those with no gate above them
proc unit_gate_nets {gate_cell} {
  set nets {}
  foreach gate [clock_gates $gate_cell] {
    if {![llength [gate_above [$gate findITerm CLK] $gate_cell]] && [[$gate findITerm GCLK] getNet] ne "NULL"} {
      lappend nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  return $nets
}

# Return the clock gate that drives a clock pin through buffers, or nothing
proc gate_above {iterm gate_cell} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $gate_cell} {
      return $inst
    }
    if {![regexp {_(buf|clkbuf|dlygate4sd\d)_} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Put a delay buffer in front of one clock pin, at its cell
proc delay_pin {pin cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$pin getAvgXY] ok x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name balance_ -net_name balance_net_
}

# Give every clock net with more than eight sinks a level of buffers, one for each group of up to eight nearby
# sinks, until no clock net has more, because the Liberty fanout limit of 8 binds clock nets too
# The tree builder drives the leaf buffers of a subtree a few hundred micrometres wide straight from its root,
# up to 32 of them (run 23b).
proc split_clock_fanout {buffer_cell {max_sinks 8}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          lappend sinks [list $iterm $x $y]
        }
      }
      if {[llength $sinks] > $max_sinks} {
        lappend wide $sinks
      }
    }
    if {![llength $wide]} {
      break
    }
    foreach sinks $wide {
      foreach group [split_sinks $sinks [expr {100000 * $units}] $max_sinks] {
        if {[llength $group] < 2} {
          continue
        }
        set x [expr {[::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $units}]
        set y [expr {[::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]) / $units}]
        set pins [lmap entry $group {
          set iterm [lindex $entry 0]
          get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
          -buffer_name fanout_ -net_name fanout_net_
        incr added
      }
    }
  }
  puts "added $added buffers to clock nets with more than $max_sinks sinks"
  return $added
}

# Give every copy of a unit gate that an OR enables its own OR of the enables of the fine gates below it, placed
# at the copy, and remove the ORs that no gate reads any more
# One OR for all copies of a unit gate drove copies up to 800 um apart and missed setup by 1.0 ns into the
# combiner's unit gate copies (run 23c).
proc local_unit_enables {gate_cell} {
  set block [ord::get_db_block]
  set rebuilt 0
  foreach gate [clock_gates $gate_cell] {
    set enable [[$gate findITerm GATE] getNet]
    if {$enable eq "NULL"} {
      continue
    }
    lassign [net_driver $enable] kind driver
    if {$kind ne "pin" || ![string match *_or_* [[$driver getInst] getName]]} {
      continue
    }
    set enables {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $gate_cell} {
        set net [[[$iterm getInst] findITerm GATE] getNet]
        if {$net ne "NULL" && $net ni $enables} {
          lappend enables $net
        }
      }
    }
    if {![llength $enables]} {
      continue
    }
    [$gate findITerm GATE] disconnect
    [$gate findITerm GATE] connect [or_tree [$gate getName]_local $enables [$gate getLocation]]
    incr rebuilt
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match *_or_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  puts "gave $rebuilt unit gates an OR of their own fine gates' enables, and removed $removed OR cells"
}

# Split the unit gates, those on a root clock, into a copy for each region of the die that their sinks occupy
proc split_unit_gates {gate_cell max_span max_sinks} {
  set units {}
  foreach gate [clock_gates $gate_cell] {
    if {![llength [net_gate [[$gate findITerm CLK] getNet] $gate_cell]]} {
      lappend units $gate
    }
  }
  split_clock_gates $gate_cell $max_span $max_sinks $units
}

# Drive the sinks on each side of an SRAM that lies between a root clock's sinks from a buffer of their own,
# and return the nets that the tree builder is to start from
# The tree builder clusters sinks by distance alone, so a tree over the whole die has nets that cross the
# middle SRAM pair, whose wires then detour round it (see sram_between). Each part's tree stays on its side,
# and only the parts' buffers' own nets, each from the clock pin to its part's tree, go round the SRAMs (see
# return_clock_entries). The parts' buffers must differ from the tree's own buffers, which the tree builder takes for a built tree (CTS-0105).
proc part_clock_roots {roots cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set starts {}
  foreach root $roots {
    set sinks {}
    foreach iterm [[$block findNet $root] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [split_sinks $sinks [expr {100000 * $units}] 1000000]
    if {[llength $groups] < 2} {
      lappend starts $root
      continue
    }
    set index 0
    foreach group $groups {
      set x [expr {[::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $units}]
      set y [expr {[::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]) / $units}]
      set pins [lmap entry $group {
        set iterm [lindex $entry 0]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${root}_part$index -net_name ${root}_part${index}_net]
      set inst [$block findInst [get_full_name $buffer]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
          lappend starts [[$iterm getNet] getName]
        }
      }
      puts [format "root %s: part %d, %d sinks, buffer at %.0f %.0f um" $root $index [llength $group] $x $y]
      incr index
    }
  }
  return $starts
}

# Return the net that an entry buffer drives
proc entry_output {entry} {
  foreach iterm [$entry getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "entry buffer [$entry getName] drives no net"
}

# Return the buffers of a root's parts (part_clock_roots) below a net, through any repeaters between
proc part_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *_part* [$inst getName]]} {
      lappend found $inst
    } elseif {[regexp {_buf_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[part_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Put each clock's entry buffer back at its pin after the tree is built, without the buffers put before it
# The tree builder moves the driver of a root net to the centre of the tree, so the port's modelled driver
# then had a wire of 1.4 mm and a repeater to drive, 0.9 ns in all.
proc return_clock_entries {ports} {
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match ${port}_entry* [$inst getName]]} {
        lappend buffers [$inst getName]
      }
    }
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    set entry {}
    foreach iterm [$net getITerms] {
      if {[string match ${port}_entry* [[$iterm getInst] getName]]} {
        set entry [$iterm getInst]
      }
    }
    if {$entry eq ""} {
      error "no entry buffer on $port"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$entry getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$entry getMaster] getHeight])}]
    $entry setLocation $x $y
    $entry setPlacementStatus PLACED
    # Put the buffers of the root's parts (part_clock_roots) beside the entry buffer, so that the long wire to
    # each part's tree is a net of its own, with two pins, that can take its shortest way round the SRAMs.
    # Left where the tree builder put them, at each part's centre, one net from the entry reached both parts,
    # its Steiner tree crossed the middle SRAM pair, and on run 25a's global routes it carried 0.83 pF and
    # one part's clock arrived 0.95 ns after the other's.
    # The repeaters that the tree builder put between the entry and the parts go first (the stage repairs the
    # long wires of the parts' own nets afterwards). A root without parts keeps its tree as built.
    if {![llength [part_buffers [entry_output $entry]]]} {
      continue
    }
    while {1} {
      set repeaters {}
      foreach iterm [[entry_output $entry] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match *_part* [$inst getName]] \
            && [regexp {_buf_} [[$inst getMaster] getName]]} {
          lappend repeaters [$inst getName]
        }
      }
      if {![llength $repeaters]} {
        break
      }
      remove_buffers {*}$repeaters
    }
    foreach inst [part_buffers [entry_output $entry]] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts "moved [$inst getName] to the [$bterm getName] pin"
    }
  }
}

# Fail when a flip-flop, an SRAM or a clock gate has a clock pin that no clock port reaches
# An open pin has no net, a driverless net or a net that traces back to no port through gates and buffers;
# repair that clones a clock gate and leaves the clone's clock pin open shows up here.
# With a file name given, a failing check first writes the database there, for inspection.
proc check_clock_pins {{keep {}}} {
  set open {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      set pin [$inst findITerm CLK]
    } elseif {[string match sg13g2_*df* $master] || [string match RM_IHPSG13_* $master]} {
      set pin [$inst findITerm [expr {[string match RM_* $master] ? "A_CLK" : "CLK"}]]
    } else {
      continue
    }
    if {$pin eq "NULL"} {
      continue
    }
    incr checked
    if {[$pin getNet] eq "NULL"} {
      lappend open "[$inst getName] ($master): clock pin on no net"
      continue
    }
    lassign [clock_source $pin] port gates
    if {$port eq ""} {
      lappend open "[$inst getName] ($master): clock net [[$pin getNet] getName] reaches no clock port"
    }
  }
  if {!$checked} {
    error "check_clock_pins: no clock pin found"
  }
  foreach line [lrange $open 0 19] {
    puts "FAIL unclocked $line"
  }
  if {[llength $open]} {
    if {$keep ne ""} {
      write_db $keep
      puts "wrote $keep"
    }
    error "check_clock_pins: [llength $open] of $checked clock pins reach no clock port"
  }
  puts "clock pins: $checked, each reaches a clock port"
}

# Connect the open inputs of clock gates that the tree builder cloned to the nets of the gate they copy
# The tree builder of this OpenROAD version copies a clock gate now and then, named clone_N_ and the
# original's name, and leaves the copy's clock pin open, so its flip-flops get no clock (run 21).
proc reconnect_cloned_gates {gate_cell} {
  set block [ord::get_db_block]
  set fixed 0
  foreach gate [clock_gates $gate_cell] {
    if {![regexp {^clone_[0-9]+_(.+)$} [$gate getName] -> name]} {
      continue
    }
    set original [$block findInst $name]
    if {$original eq "NULL"} {
      error "cloned clock gate [$gate getName] has no original $name"
    }
    foreach pin [$gate getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] ne "NULL"} {
        continue
      }
      set pin_name [[$pin getMTerm] getName]
      set net [[$original findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        error "cloned clock gate [$gate getName]: pin $pin_name is open on the original as well"
      }
      $pin connect $net
      puts "connected $pin_name of cloned clock gate [$gate getName] to [$net getName]"
      incr fixed
    }
  }
  puts "connected $fixed open pins of cloned clock gates"
}

# Give every load of a tie cell that drives more than a few loads its own tie cell beside it
# The tree stage's copies of a gate tied open share the first gate's tie net, which then spans the unit:
# the combiner's one net reached 152 enables over 930 by 1,000 um with 4 ns of slew at the slow corner
# (run 30). The old net keeps its first load. On a routed database it loses its wires, which an incremental
# route then redraws.
proc split_tie_nets {limit} {
  set block [ord::get_db_block]
  set ties [lsearch -all -inline -glob [$block getInsts] *]
  set split 0
  foreach tie $ties {
    set master [$tie getMaster]
    if {![string match *tie* [$master getName]]} {
      continue
    }
    foreach output [$tie getITerms] {
      set net [$output getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$output isOutputSignal]} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
      if {[llength $loads] <= $limit} {
        continue
      }
      foreach load [lrange $loads 1 end] {
        incr split
        set name [$tie getName]_split$split
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $load disconnect
        $load connect $copy_net
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        $copy setLocation {*}[[$load getInst] getLocation]
        $copy setPlacementStatus PLACED
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "added $split tie cells beside the loads of shared tie nets"
  return $split
}
