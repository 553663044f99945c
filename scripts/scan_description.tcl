# Scan description for the tester

set description_database [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(OUT)/6_1_eco.odb"}]
set sync_chain [expr {[info exists ::env(SYNC_CHAIN)] ? $::env(SYNC_CHAIN) : 7}]
set sync_reset [expr {[info exists ::env(SYNC_RESET)] ? $::env(SYNC_RESET) : "core_reset_n"}]

# Trace the chains with the flush's tracer, which keeps each chain's flip-flops in shift order
# The tracer writes a netlist unless NETLIST is set, and the description needs none.
set ::env(DB) $description_database
set ::env(NETLIST) $description_database
source scripts/scan_chains.tcl

# Split the traced flip-flops into chains, in the order of the tracer's listing
set members [dict keys $chained]
set chain_order {}
set file [open $work/chains.txt]
set position 0
while {[gets $file line] >= 0} {
  lassign $line index length parity
  lappend chain_order [list $index $length $parity [lrange $members $position [expr {$position + $length - 1}]]]
  incr position $length
}
close $file
if {$position != [llength $members]} {
  error "the listing holds $position flip-flops, the tracer found [llength $members]"
}
set ports {}
dict for {clock chains} $scan_chains {
  foreach pair $chains {
    lappend ports [concat $clock $pair]
  }
}

# Follow a pin's net back through buffers, delay cells and inverters to its source
# The result holds the source's master or "port", its name, the inversions passed and the source net.
proc source_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions [$net getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName] $inversions [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {_(buf|inv|dlygate4sd\d)_} $master]} {
      return [list $master [$inst getName] $inversions [$net getName]]
    }
    incr inversions [regexp {_inv_} $master]
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions ""]
}

# Name instances as the Verilog netlist does, without the database's escapes
proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Write the shift order of every chain
step "writing the scan description"
set order_file [open $work/scan_order.txt w]
puts $order_file "# Scan order of $description_database, written by scripts/scan_description.tcl"
puts $order_file "# chain position instance master clock; position 1 takes scan_in, the last position drives scan_out"
set clock_of $clocks
foreach entry $chain_order {
  lassign $entry index length parity flops
  set position 0
  foreach inst $flops {
    incr position
    puts $order_file [format "%d %d %s %s %s" $index $position [plain $inst] [[$inst getMaster] getName] \
      [lindex [dict get $clock_of $inst] 0]]
  }
}
close $order_file

# Confirm what the synchronizer chain's last stage holds after reset
set failed 0
lassign [lindex $chain_order $sync_chain] index length parity flops
set last [lindex $flops end]
set first_source [source_of [$last findITerm D]]
set verdict ""
if {![regexp {^sg13g2_s?df} [lindex $first_source 0]]} {
  set verdict "chain $sync_chain does not end on a synchronizer stage: [plain $last] takes D from [lindex $first_source 1]"
} else {
  set first [[ord::get_db_block] findInst [lindex $first_source 1]]
  set tie [source_of [$first findITerm D]]
  set resets [list [source_of [$first findITerm RESET_B]] [source_of [$last findITerm RESET_B]]]
  if {[lindex $tie 0] ne "sg13g2_tiehi" || [lindex $first_source 2] % 2} {
    set verdict "chain $sync_chain ends on [plain $last], whose first stage takes D from [lindex $tie 1], not from a tie-high cell"
  }
  foreach reset $resets {
    if {[lindex $reset 3] ne $sync_reset || [lindex $reset 2] % 2} {
      set verdict "chain $sync_chain ends on [plain $last], whose stages are reset from [lindex $reset 3], not from $sync_reset"
    }
  }
}
if {$verdict ne ""} {
  puts "FAIL $verdict"
  incr failed
}

# Write the description
set text [open $work/scan_description.txt w]
puts $text "Scan description of $description_database, written by scripts/scan_description.tcl"
puts $text ""
puts $text [format "%-5s %-11s %-11s %-8s %6s %10s  %s" chain in out clock length inversions "first and last flip-flop"]
foreach entry $chain_order port $ports {
  lassign $entry index length parity flops
  lassign $port clock scan_in scan_out
  puts $text [format "%-5d %-11s %-11s %-8s %6d %10d  %s" $index $scan_in $scan_out $clock $length $parity \
    [plain [lindex $flops 0]]]
  puts $text [format "%58s  %s" "" [plain [lindex $flops end]]]
}
set longest [tcl::mathfunc::max {*}[lmap entry $chain_order {lindex $entry 1}]]
puts $text ""
puts $text "Shift: scan_en = 1, test_mode = 1, core_rst_n = ring_rst_n = 1, $longest shift cycles on core_clk and ring_clk"
puts $text "Capture: scan_en = 0, test_mode = 1, one pulse of core_clk or of ring_clk"
if {$verdict eq ""} {
  puts $text ""
  puts $text "Chain $sync_chain ends on [plain $last] ([lindex [dict get $clock_of $last] 0])."
  puts $text "Its D comes from [plain $first], whose D is tied high, and both stages are reset from $sync_reset."
  puts $text "scan_out\[$sync_chain\] is 0 while $sync_reset is low and 1 from the second rising edge of"
  puts $text "[lindex [dict get $clock_of $last] 0] after $sync_reset rises."
}
close $text
puts [exec cat $work/scan_description.txt]
puts "wrote $work/scan_order.txt and $work/scan_description.txt"
if {$failed} {
  puts "SCAN DESCRIPTION FAIL"
  exit 1
}
puts "SCAN DESCRIPTION PASS"
