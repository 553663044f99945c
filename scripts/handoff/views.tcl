# Hand-off netlists and abstract

source flow/tisdale_trk/setup.tcl
set handoff $::env(HANDOFF_OUT)
set db $::env(DB)

# Read the technology, the cells, the SRAMs and the stage
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach macro $macro_masters {
  read_lef [kit_view lef $macro.lef]
}
if {![file exists $db]} {
  error "no database $db"
}
read_db $db
step "read $db"

# Write the netlists without fill, with and without supply pins
write_verilog -remove_cells $fill_cells $handoff/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/$design.pg.v
step "wrote $handoff/$design.v and $handoff/$design.pg.v"

# Write the abstract, whose obstructions the next step cuts at the keep-out and the pins
# With -bloat_occupied_layers every layer that has a shape is covered whole, the keep-out and
# TopMetal2 included, because the keep-out itself is an obstruction on every layer.
write_abstract_lef -bloat_occupied_layers $handoff/logs/$design.raw.lef
step "wrote $handoff/logs/$design.raw.lef"

# Record the keep-out from the database's blockages, the layers that the block uses and its SRAM straps
set regions [keep_outs]
if {[llength $regions] != 1} {
  error "expected one keep-out in the database, found [llength $regions]: $regions"
}
set file [open $handoff/logs/floorplan.txt w]
puts $file "keep_out [lindex $regions 0]"
puts $file "layers Metal1 Metal2 Metal3 Metal4 Metal5 $strap_layer"
puts $file "sram_strap_width $sram_strap_width"
close $file
step "keep-out [lindex $regions 0]"
