# Netlist for the power runs

source scripts/power_setup.tcl
replace_slashes

# Write the netlist without supply pins or fill
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)
step "wrote $::env(NETLIST)"
