# Tisdale-TRK global routing

source flow/tisdale_trk/setup.tcl
set clock_tree_built 1
load_stage 5_cts
set_dont_use $dont_use_cells

# Route signals and clocks on Metal2 to Metal5, with part of each layer left to detailed routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route every net
step "routing globally"
global_route -congestion_iterations 50 -congestion_report_file $out/reports/6_groute_congestion.rpt -verbose

# Add diodes where a net breaks the antenna rules, and route the changed nets again
step "repairing antennas"
repair_antennas $antenna_diode -iterations $antenna_iterations
check_antennas -report_file $out/reports/6_groute_antennas.txt
check_placement -verbose

# Repair the setup that the routed wires cost, with the test controls free
step "checking timing"
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -global_routing
# Hold waits for the extracted wires of the routed design. Its repair here added 2,300 buffers against
# estimates that read clock latency differently, and the incremental route then ended congested.
if {[sta::worst_slack -max] < 0} {
  step "repairing setup"
  global_route -start_incremental
  # Bound the setup repair, which stalls on clock-gate enable checks that only the tree can mend
  repair_timing -setup -setup_margin 0.0 -max_iterations 400
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/6_groute_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# Report with the test controls held as in functional mode
step "reporting"
dict for {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}
report_setup slow $out/reports/6_groute_setup.txt
report_hold slow $out/reports/6_groute_hold_slow.txt
report_hold fast $out/reports/6_groute_hold_fast.txt
report_design_area

save_stage 6_groute
