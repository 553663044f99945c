# Clock gate with an open clock pin, as gate cloning in repair once left one

source flow/tisdale_trk/setup.tcl

# Read the placed design
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/4_place.odb"}]
read_db $database

# Open the clock pin of the first clock gate found
set opened {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [[$inst findITerm CLK] getNet] ne "NULL"} {
    [$inst findITerm CLK] disconnect
    set opened [$inst getName]
    break
  }
}
if {$opened eq ""} {
  error "no clock gate found in $database"
}
puts "opened the clock pin of $opened"

# Write the faulty database
file mkdir $::env(BAD_OUT)
write_db $::env(BAD_OUT)/clock_gate_open.odb
puts "wrote $::env(BAD_OUT)/clock_gate_open.odb"
