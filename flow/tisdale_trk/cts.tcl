# Tisdale-TRK clock trees

source flow/tisdale_trk/setup.tcl
load_stage 4_place
set_dont_use $dont_use_cells

# Free the test controls, so that repair also sees the scan shift paths
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}

# Put every flip-flop behind a unit gate and a fine gate, with a copy of the fine gate for each small group
# of its flip-flops and a copy of the unit gate for each small group of fine gates
step "preparing clock gates"
repair_clock_inverters
nest_clock_gates $clock_gate_cell $tie_high_cell $scan_enable_port $unit_gate_span
set roots [buffer_clock_entries [dict keys $clock_ports] $clock_entry_buffer]
split_fine_gates $clock_gate_cell $fine_gate_span $fine_gate_sinks
split_unit_gates $clock_gate_cell $unit_gate_span $unit_gate_sinks
local_unit_enables $clock_gate_cell
# The copies of a gate tied open share its tie net: give each its own tie cell, which legalizes beside it
split_tie_nets 8
set roots [part_clock_roots $roots $clock_entry_buffer]
detailed_placement

# Build the trunk to the unit gates, and a buffer below each unit gate
# Fine gates drive their flip-flops directly. Non-default rules stay off, since they stop repair after the
# tree on this kit (ODB-0445).
step "building clock trees"
set tree_nets $roots
foreach gate [clock_gates $clock_gate_cell] {
  if {![llength [net_gate [[$gate findITerm CLK] getNet] $clock_gate_cell]]} {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -clk_nets [join $tree_nets] -apply_ndr none -repair_clock_nets
return_clock_entries [dict keys $clock_ports]
reconnect_cloned_gates $clock_gate_cell
repair_clock_nets
split_clock_fanout $cts_root_buffer
detailed_placement

# Read the constraints again, so that the clocks are propagated through the built tree before balancing
set clock_tree_built 1
read_constraints $sdc
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}

# Delay the early branches to the latest one, below the unit gates
# The trunk above the unit gates runs in every cycle, so it carries no delay buffer. The 1,047 balancing
# buffers that run 22i put on it took a third of the idle power.
estimate_parasitics -placement
report_clock_tree slow $out/reports/5_cts_tree_unbalanced.txt
balance_branches [unit_gate_nets $clock_gate_cell] $clock_gate_cell $cts_balance_cells slow fine
detailed_placement

# Read the constraints again, so that the port budgets count from the balanced tree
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
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
remove_rebuffer_chains $rebuffer_chain_length -placement
repair_timing -hold -hold_margin $hold_margin -skip_gate_cloning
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

# Stop on a clock pin that repair has left open, before the database is saved
check_clock_pins $out/5_cts_unclocked.odb
save_stage 5_cts
