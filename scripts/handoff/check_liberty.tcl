# Read-back of a timing model

set model $::env(LIB)
set netlist $::env(NETLIST)
set view [file tail $model]

proc fail {reason} {
  puts "HANDOFF CHECK FAIL liberty $::view: $reason"
  exit 1
}

# Read the block's ports from its netlist, with the cells and SRAMs that it instantiates
puts "liberty: reading $netlist"
foreach path [concat $::env(CELL_LIBS) [list $netlist $model]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
foreach path $::env(CELL_LIBS) {
  read_liberty $path
}
if {[catch {read_verilog $netlist; link_design tisdale_trk} message] || ![llength [get_ports -quiet *]]} {
  fail "the netlist $netlist does not link: $message"
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# Read the model
puts "liberty: reading $model"
if {[catch {read_liberty $model} message]} {
  fail "OpenSTA cannot read it: $message"
}
set cells [get_lib_cells -quiet [file rootname $view]/tisdale_trk]
if {[llength $cells] != 1} {
  fail "no cell tisdale_trk in a library named [file rootname $view]"
}

# Compare its pins with the netlist's ports, names and directions
set pins {}
foreach pin [get_lib_pins [file rootname $view]/tisdale_trk/*] {
  dict set pins [get_name $pin] [get_property $pin direction]
}
set faults {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "port $name is missing"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend faults "port $name is [dict get $pins $name], the netlist has $direction"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name] && [lsearch -glob [dict keys $ports] "$name\\\[*"] < 0} {
    lappend faults "pin $name is not a port of the netlist"
  }
}
if {[llength $faults] > 10} {
  fail "[join [lrange $faults 0 9] {; }]; and [expr {[llength $faults] - 10}] more"
} elseif {[llength $faults]} {
  fail [join $faults {; }]
}

# Count the arcs by role
set arcs [lindex [get_timing_edges -of_objects $cells] 0]
set roles {}
foreach arc $arcs {
  dict incr roles [$arc role]
}
if {![dict exists $roles setup] || ![dict exists $roles hold] || ![dict exists $roles {Reg Clk to Q}]} {
  fail "it lacks setup, hold or clock-to-output arcs: $roles"
}
set counts [lmap {role count} $roles {expr {"$count $role"}}]
puts "HANDOFF CHECK PASS liberty $view: [dict size $ports] ports as in the netlist, [llength $arcs] arcs ([join $counts {, }])"
