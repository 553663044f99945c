# Two scan flip-flops swapped

source flow/tisdale_trk/setup.tcl

# Read the placed design
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/4_place.odb"}]
read_db $database
set block [ord::get_db_block]

# Return the scan flip-flop whose scan input a net reaches through buffers and delay cells
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      # Follow buffers and the delay cells of hold repair
      if {[regexp {_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  error "net [$net getName] reaches no scan input"
}

# Walk chain 2 and take its flip-flops 500 and 1500
set net [[$block findBTerm {scan_in[2]}] getNet]
set chain {}
while {[llength $chain] < 1500} {
  set flop [next_flop $net]
  lappend chain $flop
  set net [[$flop findITerm Q] getNet]
}
set first [lindex $chain 499]
set second [lindex $chain 1499]

# Exchange their scan inputs, which cuts 1,000 flip-flops out of the chain into a loop
set first_pin [$first findITerm SCD]
set second_pin [$second findITerm SCD]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "exchanged the scan inputs of [$first getName] and [$second getName] on chain 2"

# Write the faulty database and its netlist
file mkdir $::env(BAD_OUT)
write_db $::env(BAD_OUT)/scan_swapped.odb
write_verilog $::env(BAD_OUT)/scan_swapped.v
puts "wrote $::env(BAD_OUT)/scan_swapped.odb and its netlist"
