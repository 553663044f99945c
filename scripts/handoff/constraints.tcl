# Hand-off constraints of one mode

source flow/tisdale_trk/setup.tcl
# Read the SDC as sign-off and the chip read it, with the scan ports cut in functional mode
unset ::scan_port_hold
set mode $::env(MODE)
set source constraints/$mode.sdc
set db $::env(DB)
set handoff $::env(HANDOFF_OUT)
set result $::env(RESULT)

# Read the stage with the parasitics of every corner
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_views
if {![file exists $db]} {
  error "no database $db"
}
read_db $db
dict for {corner condition} $corners {
  read_spef -corner $corner $handoff/${design}_$condition.spef
}
step "read $db and the hand-off parasitics of every corner"

# Read the mode's constraints with the clocks propagated through the built tree
set clock_tree_built 1
read_constraints $source
step "read $source"

# Copy the constraints, naming for each port budget the register that the mean-arrival helper picks
# The helper belongs to the sign-off installation, which the chip team does not have. The budgets
# then count from that register's clock pin, at every corner, exactly as in the block's own timing.
set file [open $source]
set lines [split [string trimright [read $file]] "\n"]
close $file
set copy {}
set latencies {}
set helper 0
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    incr helper
    lappend copy "# The clocks are propagated through the block's tree, and each budget counts from the clock pin of the"
    lappend copy "# register whose arrival lies nearest the mean at every corner of this database."
    lappend copy "set_propagated_clock \[all_clocks\]"
    continue
  }
  while {[regexp -indices {\[at_mean_arrival\s+(\w+)\]} $line call name]} {
    set clock [string range $line {*}$name]
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "at_mean_arrival $clock gave '$words', no reference pin, so the clock has no tree in $db"
    }
    set pin [get_full_name [lindex $words 3]]
    if {[regexp {[{}\\\s]} $pin]} {
      error "reference pin '$pin' needs quoting that this script does not write"
    }
    set line [string replace $line {*}$call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"]
    if {![dict exists $latencies $clock]} {
      dict for {corner condition} $corners {
        dict lappend latencies $clock [format "%.2f ns (%s)" [mean_clock_arrival $clock $corner] $corner]
      }
    }
    step "$clock budgets count from $pin"
  }
  lappend copy $line
}

# Stop on anything that still needs the helper
set text [join $copy "\n"]
if {$helper != 1 || [regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]} {
  error "$source does not take the mean-arrival helper in the one way that this script replaces"
}

# Write the copy under a header
set title [string trimleft [lindex $lines 0] "# "]
set header [list "# $title, hand-off copy" \
  "# Written by scripts/handoff/constraints.tcl from $source on $db and the parasitics handed" \
  "# off beside it. Rebuild it with 'make handoff' rather than editing it." \
  "# Mean clock arrival at the registers:"]
dict for {clock values} $latencies {
  lappend header "#   $clock [join $values {, }]"
}
set file [open $result w]
puts $file [join $header "\n"]
puts $file [join [lrange $copy 1 end] "\n"]
close $file
step "wrote $result"
