# Clock pins: every flip-flop, SRAM and clock gate clock pin traces back to a clock port

source flow/tisdale_trk/setup.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/4_place.odb"}]
step "reading $database"
read_db $database
step "tracing clock pins"
if {[catch {check_clock_pins} message]} {
  puts "FAIL  $message"
  error $message
}
puts "PASS  clock pins of $database"
