# Power session set-up

source flow/tisdale_trk/setup.tcl

# Read the cells and SRAMs at the typical corner
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
  read_lef [kit_view lef $macro.lef]
}
read_liberty [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macro_masters {
  read_liberty [kit_view lib ${macro}_typ_1p20V_25C.lib]
}

# Read the stage
if {![file exists $::env(DB)]} {
  error "no database $::env(DB)"
}
read_db $::env(DB)
step "read $::env(DB)"

# Replace '/' in instance and net names by '_'
# Verilator writes SAIF with '/' as its divider, so read_saif would take such a name for a path.
# The netlist and the power session rename alike, and the SPEF is read before the renaming.
proc replace_slashes {} {
  set renamed 0
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
      $object rename [string map {/ _} $name]
      incr renamed
    }
  }
  puts "$renamed instance and net names with '/' renamed"
}
