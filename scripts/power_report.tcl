# Standard-cell power of one testbench run

set run $::env(RUN)
set saif $::env(SAIF)
set spef $::env(SPEF)
set result $::env(RESULT)

# Limits and supply of the power runs
set window_cycles 20000
set minimum_annotated 0.95
set supply_voltage 1.20

# Check that the activity file belongs to this run
if {![file exists $saif] || [file size $saif] == 0} {
  error "activity file $saif is missing or empty"
}
set file [open $saif]
set head [read $file 4096]
close $file
if {![regexp {// power window: run (\S+), (\d+) cycles} $head -> saif_run saif_cycles]} {
  error "$saif carries no power window line, so its run is unknown"
}
if {$saif_run ne $run} {
  error "$saif holds the activity of run $saif_run, not of run $run"
}
if {$saif_cycles != $window_cycles} {
  error "$saif covers $saif_cycles cycles, not $window_cycles"
}

source scripts/power_setup.tcl

# Read the constraints and the parasitics
read_constraints $sdc
if {$spef ne ""} {
  read_spef $spef
  step "read parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  step "estimated parasitics from placement"
}
replace_slashes

# Read the activity
read_saif -scope power_window/bench/dut $saif
step "read activity of run $run from $saif"

# Find the SRAMs, which stay out of every figure
set block [ord::get_db_block]
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend sram_names [$inst getName]
  }
}
if {[llength $sram_names] != [dict size $srams]} {
  error "found [llength $sram_names] SRAMs, expected [dict size $srams]"
}

# Count the standard-cell signal pins that the activity file annotates
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set cell_pins 0
foreach inst [$block getInsts] {
  if {[$inst getName] in $sram_names} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr cell_pins
    }
  }
}
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Unannotated pins:*" $name]} {
    set listing 1
    continue
  }
  if {!$listing || $name eq "" || [string first / $name] < 0} {
    continue
  }
  if {[lindex [split $name /] 0] ni $sram_names} {
    incr unannotated
  }
}
set share [expr {$cell_pins ? double($cell_pins - $unannotated) / $cell_pins : 0.0}]
puts [format "activity annotates %d of %d standard-cell pins (%.1f%%)" [expr {$cell_pins - $unannotated}] $cell_pins \
  [expr {100.0 * $share}]]

# Stop on an activity file that leaves too many pins without activity
if {$share < $minimum_annotated} {
  error [format "activity of run %s annotates %.1f%% of standard-cell pins, below %.0f%%" $run [expr {100.0 * $share}] \
    [expr {100.0 * $minimum_annotated}]]
}

# Report power at the typical corner without the SRAMs
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
lassign [lrange $design 0 3] internal switching leakage total
foreach name $sram_names {
  lassign [sta::instance_power [get_cells $name] $scene] sram_internal sram_switching sram_leakage sram_total
  set internal [expr {$internal - $sram_internal}]
  set switching [expr {$switching - $sram_switching}]
  set leakage [expr {$leakage - $sram_leakage}]
  set total [expr {$total - $sram_total}]
}
set clock_network [lindex $design 15]
report_power -digits 4 > [file rootname $result].report.txt
step "reported power of run $run"

# Write the class and power of every cell, and the pins of every signal net, for the split by unit
# A cell counts as a clock cell when all its outputs lie in the clock network, which is how the report
# forms its clock group. Cells without signal pins (fill) are left out.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set cells [open [file rootname $result].cells w]
puts $cells "# cell NAME MASTER CLASS INTERNAL SWITCHING LEAKAGE (W), net NAME INSTANCE PIN ..., output MASTER PIN"
set written 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set pins [get_pins -of_objects $cell]
  if {[llength $pins] == 0} {
    continue
  }
  set outputs 0
  set clock_outputs 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      incr outputs
      if {[sta::is_clock $pin]} {
        incr clock_outputs
      }
    }
  }
  if {$name in $sram_names} {
    set class sram
  } elseif {$outputs && $clock_outputs == $outputs} {
    set class clock
  } elseif {[dict exists $registers $name]} {
    set class register
  } else {
    set class logic
  }
  lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage
  puts $cells [format "cell %s %s %s %.6e %.6e %.6e" $name [get_property $cell ref_name] $class \
    $cell_internal $cell_switching $cell_leakage]
  incr written
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set line "net [$net getName]"
  foreach iterm [$net getITerms] {
    append line " [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    append line " PIN [$bterm getName]"
  }
  puts $cells $line
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        puts $cells "output [$master getName] [$mterm getName]"
      }
    }
  }
}
close $cells
step "wrote the power of $written cells and the nets to [file rootname $result].cells"

# Estimate the clock nets that ports drive, which no cell's power includes
# Before the clock tree each clock port drives its gates and ungated flip-flops directly.
set port_clocks {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set port_net [[$block findBTerm $name] getNet]
    set net [get_nets [$port_net getName]]
    set capacitance [$net capacitance $scene max]
    set clock_power [expr {$capacitance * $supply_voltage * $supply_voltage / [get_property $clock period] * 1e9}]
    set loads 0
    set direct 0
    foreach iterm [$port_net getITerms] {
      incr loads
      if {![regexp {_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    lappend port_clocks $name $loads $direct $capacitance $clock_power
    puts [format "clock port %s drives %d pins (%d not buffers) and %.3f pF, %.3f mW outside the totals" \
      $name $loads $direct [expr {$capacitance * 1e12}] [expr {$clock_power * 1e3}]]
    if {$direct} {
      puts "no clock tree on $name: its buffers and the wires of its clock nets are missing from the figures"
    }
  }
}

# Write the figures in mW
set figures [open $result w]
puts $figures [format "run %s total %.6f internal %.6f switching %.6f leakage %.6f clock_network %.6f annotated %.4f" \
  $run [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {$clock_network * 1e3}] $share]
foreach {port loads direct capacitance clock_power} $port_clocks {
  puts $figures [format "port %s loads %d direct %d capacitance_pf %.3f power %.4f" $port $loads $direct \
    [expr {$capacitance * 1e12}] [expr {$clock_power * 1e3}]]
}
close $figures
puts [format "run %s: %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $run [expr {$total * 1e3}] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
