# Netlist of a stage's database

source flow/tisdale_trk/setup.tcl

# Read the database and write its netlist
step "reading $::env(DB)"
read_db $::env(DB)
write_verilog $::env(NETLIST)
step "wrote $::env(NETLIST)"
