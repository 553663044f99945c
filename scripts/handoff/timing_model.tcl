# Block timing model at one corner

source flow/tisdale_trk/setup.tcl
# Read the SDC as sign-off and the chip read it, with the scan ports cut in functional mode
unset ::scan_port_hold
set condition $::env(CONDITION)
set db $::env(DB)
set spef $::env(SPEF)
set sdc $::env(SDC)
set result $::env(RESULT)
set library [file rootname [file tail $result]]

# Read the stage with this corner alone
# With several corners loaded, write_timing_model gives every model the slow corner's clock-to-output.
set corners [list [lindex [split $condition _] 0] $condition]
read_views
foreach path [list $db $spef $sdc] {
  if {![file exists $path]} {
    error "no file $path"
  }
}
read_db $db
read_spef $spef
step "read $db and $spef"

# Stop on a driver that carries a load but no parasitics, which shows a SPEF of another database
# Drivers without a load, such as the clock tree's dummy loads, have no wire to extract.
set block [ord::get_db_block]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics in $spef, among them [lrange $missing 0 4]"
}
step "every loaded driver is annotated, $unloaded drivers without a load are not"

# Read the hand-off constraints without the input drivers
# write_timing_model would count the driving cell into every arc.
set file [open $sdc]
set text [read $file]
close $file
set model_sdc $::env(OUT)/logs/$library.sdc
set file [open $model_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $file $line
  }
}
close $file
read_constraints $model_sdc
step "read $sdc without its drivers"

# Write the model
write_timing_model -library_name $library -cell_name $design $result
step "wrote $result"

# Declare the supply pins as power and ground pins
# The model lists them as plain inputs, which the chip's netlist without supplies would leave open.
set file [open $result]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "$result gives no nominal voltage"
}
set supplies {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$bterm getName] $type
  }
}
set voltages {}
dict for {name type} $supplies {
  set pin_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set group "pg_pin(\"$name\") {\n      pg_type : $pin_type;\n      voltage_name : \"$name\";\n    }"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text $group text]} {
    error "$result has no pin $name to declare as a supply"
  }
  lappend voltages "  voltage_map ($name, $level);"
}
regsub {(nom_voltage\s*:\s*[0-9.]+\s*;\n)} $text "\\1[join $voltages "\n"]\n" text
set file [open $result w]
puts -nonewline $file $text
close $file
step "declared [dict keys $supplies] as supply pins at $voltage V"
