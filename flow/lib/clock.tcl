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
          if {[regexp {_(buf|inv|slgcp|lgcp)_} $master]} {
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
  puts $report "latency at the $corner corner by clock and clock gates passed (ns)"
  puts $report [format "%-10s %6s %7s %8s %8s %8s %8s" clock gates flops min mean max skew]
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
    lassign $key clock gates
    puts $report [format "%-10s %6d %7d %8.3f %8.3f %8.3f %8.3f" $clock $gates [llength $arrivals] [lindex $arrivals 0] \
      [expr {$total / [llength $arrivals]}] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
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
