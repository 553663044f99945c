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

# Read a stage's database and the functional constraints
proc load_stage {stage} {
  read_views
  read_db $::out/$stage.odb
  read_constraints $::sdc
  source $::platform/setRC.tcl
  source flow/lib/wire_rc.tcl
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
