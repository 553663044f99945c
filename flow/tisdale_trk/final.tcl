# Tisdale-TRK final database, netlist and timing

source flow/tisdale_trk/setup.tcl
set clock_tree_built 1
load_stage 6_route

# Check the fill of the routing stage and the supplies of every cell
step "checking rows"
check_placement -verbose
check_supplies
report_design_area

# Write the database, the DEF for streaming and the netlist without supplies or fill
# They are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

# Report timing on the extracted wires of each corner
step "extracting parasitics"
extract_corners 6_final
report_setup slow $out/reports/6_final_setup.txt
report_hold slow $out/reports/6_final_hold_slow.txt
report_hold fast $out/reports/6_final_hold_fast.txt
