# Scan replacement and stitching

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Replace every flip-flop by its scan twin under the same name
# swapMaster refuses masters with more pins, so each flip-flop is rebuilt and its nets moved over.
proc replace_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $plain]} {
      continue
    }
    set name [$inst getName]
    $inst rename ${name}.plain
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::scan_twins $plain]] $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$twin findITerm SCE] connect $enable
    incr count
  }
  puts "replaced $count flip-flops by scan flip-flops"
}

# Move the test enable of every clock gate to the scan enable port
proc connect_gate_enables {enable_port gate_cell} {
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {[[$inst getMaster] getName] ne $gate_cell || [$pin getNet] eq $enable} {
      continue
    }
    set old [$pin getNet]
    $pin disconnect
    $pin connect $enable
    remove_unloaded_tie $old
    incr count
  }
  puts "moved the test enable of $count clock gates to $enable_port"
}

# Remove a tie cell and its net once nothing else is on the net
proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    return
  }
  set inst [[lindex $pins 0] getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Order a chain's flip-flops so that each one feeding only the next one's D keeps that neighbour
# Synchronizer stages therefore stay together and no chain ends on a first stage.
proc scan_runs {flops} {
  set member [dict create]
  foreach inst $flops {
    dict set member $inst 1
  }
  set next [dict create]
  set previous [dict create]
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set target [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $member $target] && ![dict exists $previous $target] && $target ne $inst} {
      dict set next $inst $target
      dict set previous $target $inst
    }
  }
  set runs {}
  foreach inst $flops {
    if {[dict exists $previous $inst]} {
      continue
    }
    set run [list $inst]
    set seen [dict create $inst 1]
    while {[dict exists $next [lindex $run end]]} {
      set following [dict get $next [lindex $run end]]
      if {[dict exists $seen $following]} {
        break
      }
      dict set seen $following 1
      lappend run $following
    }
    lappend runs $run
  }
  return $runs
}

# Stitch the flip-flops of one clock into chains by place
# The domain is cut into vertical strips, one a chain, and each chain runs north on the west half
# of its strip and back south on the east half, so that both its ends lie near the south edge.
# A chain named in ::scan_chain_ends ends on the run of flip-flops whose last one matches its pattern.
proc stitch_domain {flops chains} {
  set block [ord::get_db_block]
  set runs [scan_runs $flops]
  set tails [dict create]
  foreach chain $chains {
    set scan_out [lindex $chain 1]
    if {![info exists ::scan_chain_ends] || ![dict exists $::scan_chain_ends $scan_out]} {
      continue
    }
    set pattern [dict get $::scan_chain_ends $scan_out]
    set found [lsearch -all -inline -glob [lmap run $runs {[lindex $run end] getName}] $pattern]
    if {[llength $found] != 1} {
      error "[llength $found] runs of flip-flops end on '$pattern', the end of the chain to $scan_out"
    }
    set index [lsearch -exact [lmap run $runs {[lindex $run end] getName}] [lindex $found 0]]
    dict set tails $scan_out [lindex $runs $index]
    set runs [lreplace $runs $index $index]
  }
  set placed {}
  foreach run $runs {
    lassign [[lindex $run 0] getLocation] x y
    lappend placed [list $x $y $run]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $flops]
  set per_chain [expr {double($total) / [llength $chains]}]
  set strips {}
  set strip {}
  set count 0
  set index 0
  foreach entry $placed {
    lappend strip $entry
    incr count [llength [lindex $entry 2]]
    if {$count >= round(($index + 1) * $per_chain) && $index < [llength $chains] - 1} {
      lappend strips $strip
      set strip {}
      incr index
    }
  }
  lappend strips $strip
  foreach chain $chains strip $strips {
    lassign $chain scan_in scan_out
    set middle [expr {([lindex $strip 0 0] + [lindex $strip end 0]) / 2}]
    set north [lsort -integer -index 1 [lmap entry $strip {expr {[lindex $entry 0] <= $middle ? $entry : [continue]}}]]
    set south [lsort -integer -decreasing -index 1 [lmap entry $strip {expr {[lindex $entry 0] > $middle ? $entry : [continue]}}]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order {*}[lindex $entry 2]
    }
    if {[dict exists $tails $scan_out]} {
      lappend order {*}[dict get $tails $scan_out]
    }
    connect_chain $order $scan_in $scan_out
  }
}

# Wire one chain from its scan input port through its flip-flops to its scan output port
proc connect_chain {order scan_in scan_out} {
  set block [ord::get_db_block]
  set source [[$block findBTerm $scan_in] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$inst getName].scan]
      $output connect $source
    }
  }
  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  $port disconnect
  if {[llength [$source getBTerms]]} {
    set plain [string map {[ _ ] {}} $scan_out]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${plain}_buffer]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block ${plain}_net]
    [$buffer findITerm X] connect $source
  }
  $port connect $source
  remove_unloaded_tie $old
  puts [format "chain %-12s to %-12s %5d flip-flops" $scan_in $scan_out [llength $order]]
}

# Stitch every chain, clock by clock
# The chains argument maps each clock port to its list of scan input and output port pairs.
proc stitch_scan_chains {chains} {
  set domains [dict create]
  dict for {inst source} [flop_clocks] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
      error "[$inst getName] is no scan flip-flop"
    }
    dict lappend domains [lindex $source 0] $inst
  }
  dict for {clock flops} $domains {
    if {![dict exists $chains $clock]} {
      error "[llength $flops] flip-flops on clock '$clock' have no chain"
    }
    stitch_domain $flops [dict get $chains $clock]
  }
}

# Collect the scan input pins that the scan input ports reach through buffers, by timing name
proc scan_entries {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          dict set found [string map {\\ {}} [$inst getName]]/SCD 1
        } elseif {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return $found
}
