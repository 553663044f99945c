# Tisdale-TRK timing ECO on the routed database

source flow/tisdale_trk/setup.tcl
set clock_tree_built 1
set spef_folder [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$out/signoff/parasitics"}]
eco_load 6_final $spef_folder

# Hold the test controls as in functional mode
dict for {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}

# Repair setup, then hold, on the extracted wires
step "repairing timing"
set before [eco_snapshot]
eco_begin
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
eco_legalize $before

# Route what the repair touched and fill again
step "routing the changed nets"
eco_reroute $before
eco_finish $fill_cells

# Report and save
step "checking"
estimate_parasitics -global_routing
report_setup slow $out/reports/6_1_eco_setup.txt
save_stage 6_1_eco
