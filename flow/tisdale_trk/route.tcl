# Tisdale-TRK detailed routing

source flow/tisdale_trk/setup.tcl
set clock_tree_built 1
load_stage 6_groute

# Fill the rows ahead of detailed routing, so that the router sees the fill and leaves it clean
step "filling rows"
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route on the global routes' layers and guides
step "routing in detail"
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set route_options [list -droute_end_iter $route_iterations -output_drc $out/reports/6_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# Add diodes where the routed wires still break the antenna rules, and route again
# A diode needs room in the rows, so the fill gives way around it and comes back after.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  step "repairing antennas"
  remove_fillers
  repair_antennas $antenna_diode
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $out/reports/6_route_antennas.txt

save_stage 6_route
