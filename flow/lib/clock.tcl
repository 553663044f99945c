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
