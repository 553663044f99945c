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
# The result is the port name and the number of clock gates passed.
proc clock_source {iterm} {
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $gates]
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    set function [[$inst getMaster] getName]
    if {[string match *gcp* $function]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} $function]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list {} $gates]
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
    if {[lindex $source 1] > 0} {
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
