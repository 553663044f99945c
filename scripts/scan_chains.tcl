# Scan chain listing and netlist

source flow/tisdale_trk/setup.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/4_place.odb"}]
set work $::env(WORK)
file mkdir $work

# Read the database
step "reading $database"
read_db $database
set block [ord::get_db_block]

# Follow a net through buffers, delay cells and inverters to the scan inputs and output ports that it reaches
# Each load comes with the number of inverters passed on the way.
proc scan_reach {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && ![string match *gcp* $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {_(buf|inv|dlygate4sd\d)_} $master]} {
        set passed [expr {$inversions + [regexp {_inv_} $master]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $passed]
          }
        }
      }
    }
  }
  return $found
}

# Trace every chain from its scan input to its scan output
step "tracing the scan chains"
set clocks [flop_clocks]
set chained [dict create]
set listing [open $work/chains.txt w]
set broken 0
dict for {clock chains} $scan_chains {
  foreach pair $chains {
    lassign $pair scan_in scan_out
    set index [regexp -inline {\d+} $scan_in]
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set inversions 0
    set end ""
    set domains {}
    while {$net ne "NULL"} {
      set reach [scan_reach $net]
      set flops [lmap entry $reach {expr {[lindex $entry 0] eq "flop" ? $entry : [continue]}}]
      set ports [lmap entry $reach {expr {[lindex $entry 0] eq "port" ? $entry : [continue]}}]
      if {[llength $flops] != 1} {
        foreach entry $ports {
          if {[lindex $entry 1] eq $scan_out} {
            lassign $entry kind end passed
            incr inversions $passed
          }
        }
        break
      }
      lassign [lindex $flops 0] kind next passed
      if {[dict exists $chained $next]} {
        break
      }
      dict set chained $next 1
      incr length
      incr inversions $passed
      lappend domains [lindex [dict get $clocks $next] 0]
      set net [[$next findITerm Q] getNet]
    }
    set domains [lsort -unique $domains]
    set parity [expr {$inversions % 2}]
    puts [format "chain %d  %-12s to %-12s %5d flip-flops on %s, %d inversions" $index $scan_in $end $length [join $domains {, }] $inversions]
    if {$end ne $scan_out || $domains ne [list $clock] || $length == 0} {
      puts "chain $index does not run on $clock from $scan_in to $scan_out"
      incr broken
    }
    puts $listing "$index $length $parity"
  }
}
close $listing
if {$broken} {
  error "$broken scan chains cannot be traced, so the flush cannot run"
}

# Stop unless the chains hold every scan flip-flop, since a flush shows nothing of the others
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match *gcp* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set left [expr {$scan_flops - [dict size $chained]}]
puts "[dict size $chained] of $scan_flops scan flip-flops on the chains"
if {$left} {
  error "$left scan flip-flops lie on no chain, so the flush cannot cover them"
}
puts "wrote $work/chains.txt"

# Write the netlist for simulation, unless another netlist is to be flushed against these chains
if {![info exists ::env(NETLIST)] || $::env(NETLIST) eq ""} {
  step "writing the netlist"
  write_verilog $work/tisdale_trk.v
  puts "wrote $work/tisdale_trk.v"
}
