# Tisdale-TRK clock trees

source flow/tisdale_trk/setup.tcl
load_stage 4_place
set_dont_use $dont_use_cells

# Free the test controls, so that repair also sees the scan shift paths
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}

# Build a tree for each clock, with a subtree below every clock gate
# Non-default rules stay off, since they stop repair after the tree on this kit (ODB-0445).
step "building clock trees"
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets
detailed_placement

# Read the constraints again, so that the port budgets count from the built tree
set clock_tree_built 1
read_constraints $sdc
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
report_macro_clocks slow $out/reports/5_cts_macro_clocks.txt
report_clock_tree slow $out/reports/5_cts_tree.txt
report_clock_skew -setup -digits 3 > $out/reports/5_cts_skew.txt
report_setup slow $out/reports/5_cts_setup_before_repair.txt

# Repair setup, then hold at both corners
step "repairing timing"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Take out the rebuffer chains that setup repair strings along side paths, and size the rest again
# One chain of 40 buffers on a lane's phase adder cost 1.7 ns once the repair had moved on.
set chained [lmap cell [get_cells -quiet rebuffer*] {get_full_name $cell}]
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Count the cells that hold repair has added so far
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr delay_cells
  }
}
puts "$delay_cells cells added by hold repair"

# Check and report with the test controls held as in functional mode
step "checking"
dict for {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}
check_supplies
estimate_parasitics -placement
report_setup slow $out/reports/5_cts_setup.txt
report_hold slow $out/reports/5_cts_hold_slow.txt
report_hold fast $out/reports/5_cts_hold_fast.txt
report_clock_skew -hold -digits 3 >> $out/reports/5_cts_skew.txt
report_gating

save_stage 5_cts
