# Read-back of a mode's constraints

set sdc $::env(SDC)
set netlist $::env(NETLIST)
set view [file tail $sdc]

proc fail {reason} {
  puts "HANDOFF CHECK FAIL sdc $::view: $reason"
  exit 1
}

# Read the final netlist with the cells and SRAMs
foreach path [concat $::env(CELL_LIBS) [list $netlist $sdc]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
puts "sdc: reading $netlist"
foreach path $::env(CELL_LIBS) {
  read_liberty $path
}
if {[catch {read_verilog $netlist; link_design tisdale_trk} message] || ![llength [get_ports -quiet *]]} {
  fail "the netlist $netlist does not link: $message"
}

# Stop on a file that needs anything beyond plain SDC and Tcl
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|package)\s.*$} $text line]} {
  fail "it does not stand alone: '$line'"
}

# Read the constraints and keep every message
puts "sdc: reading $sdc"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {$failed} {
  fail "read_sdc stopped: $message"
}
if {[llength $warnings]} {
  fail "OpenSTA warned: [join [lrange $warnings 0 4] {; }]"
}

# Summarize the clocks and the constrained ports
set clocks [lmap clock [all_clocks] {format "%s %.2f ns" [get_name $clock] [get_property $clock period]}]
if {![llength $clocks]} {
  fail "it creates no clock"
}
puts "HANDOFF CHECK PASS sdc $view: read without a warning on [file tail $netlist], clocks [join $clocks {, }]"
