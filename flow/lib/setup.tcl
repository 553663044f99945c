# Flow setup

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(OUT)
set_thread_count $::env(THREADS)
set started [clock seconds]

# Print a progress line with the time since the stage started
proc step {text} {
  set seconds [expr {[clock seconds] - $::started}]
  puts [format "\[%3d:%02d\] %s" [expr {$seconds / 60}] [expr {$seconds % 60}] $text]
}

# Find a kit view, taking the SRAMs' own views ahead of the platform's copies
# The platform's 256x64 Liberty gives A_DOUT a maximum load of 6.4e-14 pF, which stops repair.
proc kit_view {kind pattern} {
  foreach folder [list $::sram_views $::platform] {
    set found [lsort [glob -nocomplain $folder/$kind/$pattern]]
    if {[llength $found]} {
      return [lindex $found 0]
    }
  }
  error "no $kind view matches $pattern"
}

# Read the technology, the cells and the macros at every corner
proc read_views {} {
  read_lef [kit_view lef sg13g2_tech.lef]
  read_lef [kit_view lef sg13g2_stdcell.lef]
  foreach macro $::macro_masters {
    read_lef [kit_view lef $macro.lef]
  }
  define_corners {*}[dict keys $::corners]
  dict for {corner condition} $::corners {
    read_liberty -corner $corner [kit_view lib sg13g2_stdcell_$condition.lib]
    foreach macro $::macro_masters {
      read_liberty -corner $corner [kit_view lib ${macro}_[lindex [split $condition _] 0]_*.lib]
    }
  }
}

# Read a stage's database, the wire models and the functional constraints
proc load_stage {stage} {
  read_views
  read_db $::out/$stage.odb
  source $::platform/setRC.tcl
  source flow/lib/wire_rc.tcl
  read_constraints $::sdc
}

# Read the functional constraints on extracted wires, as sign-off does, and then each corner's SPEF again
# The port budgets count from the register nearest the mean clock arrival, which the SDC finds as it is
# read, so it must see the extracted clock wires. The SPEF is read once more because the SDC's set_load
# after a SPEF is timed wrongly until the SPEF is read anew.
proc read_constraints_on_spef {spefs} {
  read_constraints $::sdc
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  puts "port budgets count from [reference_name $::core_ref] and [reference_name $::ring_ref]"
}

# Name the reference of a port budget: its clock and, once the tree is built, its register pin
proc reference_name {reference} {
  set at [lsearch $reference -reference_pin]
  if {$at < 0} {
    return [lindex $reference [expr {[lsearch $reference -clock] + 1}]]
  }
  return [get_full_name [lindex $reference [expr {$at + 1}]]]
}

# Extract the routed wires as sign-off does: the kit's rules at nominal, then the capacitance scaled to each
# corner (::wire_cap_scale of flow/lib/wire_rc.tcl), one SPEF a corner. adjust_rc scales the extraction as
# it came out, not the last scaled copy. The nominal SPEF serves the typical corner and the power figures.
proc extract_corners {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::out/$stage.spef
  dict for {corner condition} $::corners {
    set scale [dict get $::wire_cap_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::out/${stage}_$corner.spef
    read_spef -corner $corner $::out/${stage}_$corner.spef
  }
  set spefs {}
  foreach corner [dict keys $::corners] {
    dict set spefs $corner $::out/${stage}_$corner.spef
  }
  read_constraints_on_spef $spefs
}

# Write a stage's database
proc save_stage {stage} {
  write_db $::out/$stage.odb
  puts "saved $::out/$stage.odb"
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$sdc: $message"
  }
}

# Stop on an endpoint without a timing check, an unclocked register or a loop
# The scan inputs' first flip-flops are cut in functional mode and timed in shift mode, so they pass.
proc check_constrained {} {
  set report $::out/reports/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set entries [scan_entries]
  set faults {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} {
      continue
    }
    if {[dict exists $entries $name]} {
      continue
    }
    lappend faults $name
  }
  if {[llength $faults]} {
    puts [join [lrange $lines 0 20] "\n"]
    error "timing setup is not clean, see $report"
  }
  puts "every endpoint is constrained, or timed in shift mode from a scan input"
}

# Connect supply pins and stop on any that stays open or that the grid does not reach
# Before placement the grid is checked on its own shapes and the macros alone.
proc check_supplies {{before_placement 0}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}[expr {$before_placement ? "-floorplanning" : ""}]} message]} {
      error "the $net grid does not reach every supply pin: $message"
    }
  }
  puts "every supply pin is connected and reached by the grid"
}

# Report setup slack at a corner
proc report_setup {corner file} {
  set slack [sta::worst_slack -max -corner $corner]
  set total [sta::total_negative_slack -max -corner $corner]
  set report [open $file w]
  puts $report [format "worst_setup_slack_ns %.3f" $slack]
  puts $report [format "total_negative_slack_ns %.3f" $total]
  close $report
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $file
  puts [format "setup at %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $slack $total]
}

# Report hold slack at a corner
proc report_hold {corner file} {
  set slack [sta::worst_slack -min -corner $corner]
  set total [sta::total_negative_slack -min -corner $corner]
  set report [open $file w]
  puts $report [format "worst_hold_slack_ns %.3f" $slack]
  puts $report [format "total_negative_slack_ns %.3f" $total]
  close $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $file
  puts [format "hold at %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $slack $total]
}

# Find chains of the setup repair's rebuffering cells: min_length or more buffers in series, each driving only
# the next one. Returns the names of every cell in such chains.
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set buffers [$inst getName] $inst
    }
  }
  set names {}
  set longest 0
  dict for {name inst} $buffers {
    # Start only at a chain's head, whose driver is no rebuffering cell
    set driver [net_driver_inst [buffer_net $inst input]]
    if {$driver ne "" && [dict exists $buffers [$driver getName]]} {
      continue
    }
    set chain [list $name]
    set current $inst
    while 1 {
      set loads [net_load_insts [buffer_net $current output]]
      if {[llength $loads] != 1 || ![dict exists $buffers [[lindex $loads 0] getName]]} {
        break
      }
      set current [lindex $loads 0]
      lappend chain [$current getName]
    }
    set longest [expr {max($longest, [llength $chain])}]
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  puts "rebuffering cells: [dict size $buffers], longest chain [expr {$longest}], [llength $names] in chains of $min_length or more"
  return $names
}

proc buffer_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_driver_inst {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_load_insts {net} {
  set loads {}
  if {$net eq "NULL" || $net eq ""} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend loads PORT
  }
  return $loads
}

# Take out the chains of drive-1 buffers that setup repair strings along a path and then fails on
# (runs 21 and 26: up to 45 in series, 4.2 ns on one path), and repair the slew and load of the nets that
# they leave. The list is never empty when it reaches remove_buffers, which strips every buffer without one.
proc remove_rebuffer_chains {min_length parasitics} {
  set names [rebuffer_chains $min_length]
  if {[llength $names]} {
    remove_buffers {*}$names
    puts "removed [llength $names] rebuffering cells in chains"
    estimate_parasitics $parasitics
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  }
  return [llength $names]
}
