# Wire RC calibration table

source flow/tisdale_trk/setup.tcl

set db $::env(RC_DB)
set def $::env(RC_DEF)
set spef $::env(RC_SPEF)
set work $::env(OUT)
set table $::env(RC_TABLE)
set calibrated flow/lib/wire_rc.tcl
set sample_size 150
file mkdir $work

read_views
read_db $db
read_constraints $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sort every routed net into a kind by its pins and its driver
step "sorting nets by kind"
set kinds {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set pins 0
  set driver ""
  set sram 0
  set reset 0
  set clock_pins 0
  foreach iterm [$net getITerms] {
    incr pins
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$master getName]
      continue
    }
    if {[$master isBlock]} {
      set sram 1
    }
    switch -- $pin {
      RESET_B {set reset 1}
      CLK {incr clock_pins}
    }
  }
  incr pins [llength [$net getBTerms]]
  if {$driver eq ""} {
    set driver port
  }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {$sram} {
    set kind sram
  } elseif {[string match sg13g2_buf* $driver] && ([$net getSigType] eq "CLOCK" || $clock_pins)} {
    set kind clock
  } elseif {$reset && [string match sg13g2_buf* $driver]} {
    set kind reset
  } elseif {$pins >= 9 || $span >= 200.0} {
    set kind long
  } elseif {$pins <= 3 && $span < 50.0} {
    set kind short
  } else {
    set kind medium
  }
  dict lappend kinds $kind [list [$net getName] $pins $driver $span]
}

# Write the kinds and take an even sample of each
set listing [open $work/nets.txt w]
set sample {}
foreach kind [lsort [dict keys $kinds]] {
  set nets [lsort -index 0 [dict get $kinds $kind]]
  set stride [expr {max(1, [llength $nets] / $sample_size)}]
  set index 0
  foreach entry $nets {
    set picked [expr {$index % $stride == 0 && $index / $stride < $sample_size}]
    puts $listing "$kind [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] [format %.1f [lindex $entry 3]] $picked"
    if {$picked} {
      lappend sample [lindex $entry 0]
    }
    incr index
  }
  puts "$kind: [llength $nets] nets"
}
close $listing

# Record the pin loads of the sampled nets at the slow corner
step "recording pin loads of [llength $sample] nets"
set loads [open $work/pins.txt w]
foreach name $sample {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [$pin liberty_port]
    if {$port eq "NULL" || $port eq ""} {
      continue
    }
    puts $loads "$name [get_full_name $pin] [get_property $port capacitance]"
  }
}
close $loads

# Estimate parasitics with the platform's values and with the calibrated ones
set passes [list platform $platform/setRC.tcl]
if {[file exists $calibrated]} {
  lappend passes calibrated $calibrated
}
foreach {label rc} $passes {
  source $platform/setRC.tcl
  source $rc
  foreach mode {placement global_routing} {
    step "estimating parasitics from $mode with the $label values"
    if {[catch {estimate_parasitics -$mode -spef_file $work/${label}_$mode.spef} message]} {
      puts "estimate from $mode failed: $message"
      file delete $work/${label}_$mode.spef
    }
  }
}

# Compare the estimates with the extraction
step "comparing with $spef"
exec $::env(PYTHON_EXE) scripts/rc_calibration.py table --work $work --def $def --spef $spef \
  --database $db --output $table >@ stdout 2>@ stderr
step "table written to $table"
