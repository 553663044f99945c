# Tisdale-TRK global routing

source flow/tisdale_trk/setup.tcl
set clock_tree_built 1
load_stage 5_cts
set_dont_use $dont_use_cells

# Hold data slews well under the Liberty limit, since the slow slews of single drive-1 gates held most of the
# worst paths at global route (run 26d)
set_max_transition $data_max_slew [current_design]

# Route signals on Metal2 to Metal5 and clocks on Metal4 and Metal5, with part of each layer left to detailed routing
# On the lower layers the clock latency came out 0.3 to 0.6 ns above the tree's estimate.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route every net
step "routing globally"
global_route -congestion_iterations 50 -congestion_report_file $out/reports/6_groute_congestion.rpt -verbose

# Repair slew, capacitance, setup and hold on the global routes' parasitics, with the test controls free
# The tree's wires now lie on the layers that its estimate assumed, so hold is judged here as well.
step "repairing on the global routes"
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -global_routing
report_setup slow $out/reports/6_groute_setup_before_repair.txt
report_clock_tree slow $out/reports/6_groute_tree.txt
report_clock_tree fast $out/reports/6_groute_tree_fast.txt
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/6_groute_congestion_design.rpt

# Route every net again before setup and hold repair
# Run 23e's setup repair stopped inside the incremental update after design repair (GRT-0229), and in
# run 22i the incremental routes of the later repairs took detours that design repair never saw.
step "routing again after design repair"
global_route -congestion_iterations 50 -congestion_report_file $out/reports/6_groute_congestion_again.rpt
estimate_parasitics -global_routing
report_setup slow $out/reports/6_groute_setup_after_design.txt
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
  # Bound the setup repair, which can stall on a few paths that only the RTL can mend
  repair_timing -setup -setup_margin 0.0 -max_iterations 400 -skip_gate_cloning
  remove_rebuffer_chains $rebuffer_chain_length -global_routing
}
report_setup slow $out/reports/6_groute_setup_after_setup.txt
report_hold slow $out/reports/6_groute_hold_slow_before_repair.txt
report_hold fast $out/reports/6_groute_hold_fast_before_repair.txt
save_stage 6_groute_setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3 -skip_gate_cloning
detailed_placement
# The incremental routes of run 24e's setup repair ended with overflow (GRT-0116), so the stage keeps
# them only for the database below and routes every net again from scratch, which must end without.
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/6_groute_congestion_repair.rpt
save_stage 6_groute_repaired
step "routing again after timing repair"
global_route -congestion_iterations 50 -congestion_report_file $out/reports/6_groute_congestion_final.rpt
check_placement -verbose

# Count the cells that hold repair has added so far
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr delay_cells
  }
}
puts "$delay_cells cells added by hold repair"

# Repair the slew and capacitance of nets that the last full route has lengthened
# Run 24e's stage stopped here with EST-0104 (inconsistent parasitics state) when this came after the
# antenna repair's own incremental routes, so it comes first.
step "repairing design on the final routes"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental

# Add diodes where a net breaks the antenna rules, and route the changed nets again
step "repairing antennas"
repair_antennas $antenna_diode -iterations $antenna_iterations
check_antennas -report_file $out/reports/6_groute_antennas.txt
check_placement -verbose
estimate_parasitics -global_routing

# Report with the test controls held as in functional mode
step "reporting"
dict for {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}
report_setup slow $out/reports/6_groute_setup.txt
report_hold slow $out/reports/6_groute_hold_slow.txt
report_hold fast $out/reports/6_groute_hold_fast.txt
report_design_area

# Stop on a clock pin that repair has left open, before the database is saved
check_clock_pins $out/6_groute_unclocked.odb
save_stage 6_groute
