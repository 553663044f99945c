# Clock gates bypassed

source flow/tisdale_trk/setup.tcl

# Read the placed design
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/4_place.odb"}]
read_db $database
set block [ord::get_db_block]

# Move every load of each gated clock onto the gate's own clock input
# Nested gates come out right in any order, because each pass reads the nets as they stand.
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set source [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$source eq "NULL" || $gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
      incr moved
    }
  }
  incr gates
}
puts "bypassed $gates clock gates, moving $moved clock pins"

# Write the faulty database
file mkdir $::env(BAD_OUT)
write_db $::env(BAD_OUT)/gates_bypassed.odb
puts "wrote $::env(BAD_OUT)/gates_bypassed.odb"
