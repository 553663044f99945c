# Engineering change orders on a routed database

# Read a routed stage with the sign-off parasitics of each corner
# Timing then starts from the extracted wires, not from the placement estimate.
proc eco_load {stage spef_folder} {
  read_views
  read_db $::out/$stage.odb
  source $::platform/setRC.tcl
  source flow/lib/wire_rc.tcl
  set spefs {}
  dict for {corner condition} $::corners {
    set spef $spef_folder/$corner.spef
    if {![file exists $spef]} {
      error "no parasitics for corner $corner: $spef"
    }
    read_spef -corner $corner $spef
    dict set spefs $corner $spef
  }
  read_constraints_on_spef $spefs
  eco_estimate_touched
}

# Let the resizer estimate the nets that it changes from their placement, and keep the SPEF on all others
# With no source set, a net that repair touched lost its parasitics (EST-0027, "using wire load models"), so
# repair judged it without wire: in run 31b, sizing read -0.105 ns where the extraction of its result read
# -0.654 on the same paths; its hold repair left +0.030 ns where sign-off read -0.019 ns.
proc eco_estimate_touched {} {
  est::set_parasitics_src placement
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

# Sharpen the clock edges at flip-flops whose clock slew reaches a limit at the slow corner
# A leaf buffer gets the next size. The kit's clock gates come in one drive only, so a gate whose six or
# so flip-flops lie far apart gets a buffer after it, among them; their latency rises by that buffer.
# At 0.23 ns here, 243 clock pins of run 30 were over sign-off's 150 ps at the typical corner.
proc eco_repair_clock_slew {limit gate_cell buffer_cell sizes} {
  set block [ord::get_db_block]
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] $iterm
      }
    }
  }
  set kept 0
  set buffered 0
  dict for {name output} $drivers {
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $sizes $master]} {
      # A clock buffer is left as it is: the ECO routes the net of a resized cell again, and on run 36 the
      # new route of clkbuf_4_3_0's net, which feeds copies of the combiner's unit gate, put them about
      # 0.23 ns later and took hold at the fast corner from -0.024 to -0.144 ns (92 endpoints)
      incr kept
    } elseif {$master eq $gate_cell} {
      set net [$output getNet]
      set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
      set x 0
      set y 0
      foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${name}_slew]
      set branch [odb::dbNet_create $block ${name}_slew_net]
      $branch setSigType CLOCK
      foreach sink $sinks {
        $sink disconnect
        $sink connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
      $buffer setPlacementStatus PLACED
      incr buffered
    }
  }
  puts "clock pins at $limit ns or more: [dict size $drivers] drivers, $kept clock buffers kept, $buffered gates buffered"
}

# Keep design repair off the nets that pass the fanout limit only by their antenna diodes
# The resizer counts a diode as a load where sign-off does not, and in run 30 it split 53 such routed nets
# with drive-1 buffers, one of them driving 0.44 pF with a 2.8 ns slew.
proc eco_protect_diode_fanout {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
        incr diodes
      }
    }
    if {$loads > $limit && $loads - $diodes <= $limit} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets]} {
    set_dont_touch [get_nets $nets]
  }
  puts "[llength $nets] nets over $limit loads only by their diodes kept from design repair"
  return $nets
}

# Delay the clock of each flip-flop that misses setup by a delay cell at its clock pin, where the paths that
# the flip-flop launches have the slack to give, and return the number of pins delayed
# The cell is the slowest of delay_cells (pairs of name and delay at the slow corner, slowest first) that fits
# both the miss plus need_margin and the launched paths' slack less out_margin. Hold into the flip-flop loses
# the same delay, and the hold repair that follows mends it. The tree builder balances to one latency and has
# no notion of the paths between branches: in run 31b the combiner's request registers were clocked 0.58 ns
# before the registers that drive them (runs/31-signoff-in-one-piece.rst).
proc eco_useful_skew {delay_cells need_margin out_margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set data [get_pins -quiet $name/D]
    if {![llength $data]} {
      continue
    }
    set slack [get_property $data slack_max]
    if {$slack eq "" || $slack >= 0} {
      continue
    }
    set room {}
    foreach output {Q Q_N} {
      set pin [get_pins -quiet $name/$output]
      if {[llength $pin]} {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && ($room eq "" || $pin_slack < $room)} {
          set room $pin_slack
        }
      }
    }
    if {$room eq ""} {
      continue
    }
    set want [expr {min(-$slack + $need_margin, $room - $out_margin)}]
    set cell {}
    foreach {candidate delay} $delay_cells {
      if {$delay <= $want} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      continue
    }
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name skew_ -net_name skew_net_
    puts [format "useful skew: %s missed by %.3f ns, launches with %.3f ns, clock delayed by %s" \
      $name [expr {-$slack}] $room $cell]
    incr added
  }
  puts "useful skew: $added clock pins delayed"
  return $added
}

# Return the flip-flops below a clock net, through buffers, delay cells and clock gates
proc eco_flops_below {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
      lappend flops [$inst getName]
      continue
    }
    set output [$inst findITerm [expr {[string match *gcp* $master] ? "GCLK" : "X"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend flops {*}[eco_flops_below [$output getNet]]
    }
  }
  return $flops
}
# Return the worst setup slack of the paths that a set of flip-flops capture and of those they launch
proc eco_flop_slacks {flops} {
  set capture 1e9
  set launch 1e9
  foreach flop $flops {
    foreach {pins kind} [list D capture {Q Q_N} launch] {
      foreach name $pins {
        set pin [get_pins -quiet $flop/$name]
        if {![llength $pin]} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < [set $kind]} {
          set $kind $slack
        }
      }
    }
  }
  return [list $capture $launch]
}
# Clock earlier the subtrees below balancing cells whose flip-flops launch paths that miss setup, by giving the
# balancing cell a faster one of delay_cells, as far as the paths that the subtree captures keep margin
# The tree balances every branch to one latency. In run 32b the combiner's entry and busy registers launched
# paths that missed by up to 0.288 ns while the paths into them had 0.35 to 0.67 ns to spare. Hold on the
# paths that the subtree launches loses the same time, and the hold repair that follows mends it.
proc eco_early_launch {delay_cells margin} {
  set delays [dict create {*}$delay_cells]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match balance_* $name] || ![dict exists $delays $master]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set flops [eco_flops_below [$output getNet]]
    lassign [eco_flop_slacks $flops] capture launch
    if {$launch >= 0} {
      continue
    }
    # The faster cell that best evens the launched and the captured paths, keeping margin on the captured
    set best {}
    set best_worst $launch
    foreach {cell delay} $delay_cells {
      set advance [expr {[dict get $delays $master] - $delay}]
      if {$advance <= 0 || $capture - $advance < $margin} {
        continue
      }
      set worst [expr {min($launch + $advance, $capture - $advance)}]
      if {$worst > $best_worst} {
        set best $cell
        set best_worst $worst
      }
    }
    if {$best eq ""} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "early launch: %s %s to %s, %d flip-flops, launched %.3f, captured %.3f ns" \
      $name $master $best [llength $flops] $launch $capture]
    incr swapped
  }
  puts "early launch: $swapped balancing cells made faster"
  return $swapped
}
