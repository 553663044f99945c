# Tisdale-TRK timing ECO on the routed database

source flow/tisdale_trk/setup.tcl
source flow/lib/eco.tcl
set clock_tree_built 1
# The ECO reads ECO_FROM with the parasitics in SPEF_DIR and writes ECO_TO. One round only: a second round on
# the first's own extraction (run 32b) took setup from -0.288 to -0.673 ns and hold at fast from +0.017 to
# -0.427 ns, since its routes took nets on long detours: a clock leaf net whose buffer it had resized, from
# 181 to 345 fF, and in run 32a a data net behind a drive-1 buffer that no round had changed, to 518 fF.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
eco_load $from $::env(SPEF_DIR)

# Free the test controls, so that hold repair also sees the scan shift paths
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}

# Repair slew, capacitance and fanout, then setup, then hold, on the extracted wires
# The wires of the routed design load the drivers more than the placement estimate did. At sign-off 550
# pins broke their slew limit at the slow corner, and 96 clock pins had over 150 ps of slew at typical.
# Setup repair removes no buffer here. Once buffers were taken off routed nets, the next repair
# stopped on a pin that the incremental route no longer reached (GRT-0703).
step "repairing timing"
set before [eco_snapshot]
eco_begin
# The tree stage splits the tie nets of its gate copies; on a database from before that, the ECO does
split_tie_nets 8
eco_repair_clock_slew 0.22 $clock_gate_cell sg13g2_buf_4 \
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
repair_clock_nets
set diode_nets [eco_protect_diode_fanout 8]
repair_design
if {[llength $diode_nets]} {
  unset_dont_touch [get_nets $diode_nets]
}
# Delay the clocks of missing flip-flops where the paths after them can give it, size, and once more for what
# sizing has left. No subtree is clocked earlier (eco_early_launch): on run 34 three faster balancing cells,
# one above 646 flip-flops, took hold at the fast corner from -0.023 to -0.137 ns (68 endpoints, from
# u_combiner.op_log2 below balance_47602 into u_combiner.taps), which the hold repair on estimated wires
# did not see. Setup repair neither buffers nor swaps pins here. Its buffering strung 36 drive-1 buffers
# on a side path that the routes then read at -1.318 ns, and the incremental route cannot take them off
# again (GRT-0703). Without pin swaps, the nets that repair changes are those of new and resized cells, which
# the ECO routes again (run 32a).
eco_useful_skew $cts_balance_cells 0.05 0.10
repair_timing -setup -setup_margin 0.02 -max_iterations 2000 -skip_buffer_removal -skip_gate_cloning \
  -skip_buffering -skip_pin_swap
eco_useful_skew $cts_balance_cells 0.05 0.10
repair_timing -setup -setup_margin 0.02 -max_iterations 2000 -skip_buffer_removal -skip_gate_cloning \
  -skip_buffering -skip_pin_swap
# The margin covers the 0.035 ns by which the ECO read the input port paths into u_sample_e1 better than
# sign-off did after the reroute (run 32c).
repair_timing -hold -hold_margin 0.065 -skip_gate_cloning
eco_legalize $before
eco_reroute $before

# Route what the repairs touched and fill again
step "routing the changed nets"
eco_finish $fill_cells $antenna_diode
check_antennas -report_file $out/reports/${to}_antennas.txt

# Save before extraction, which drops the router's patches
step "writing"
# Stop on a clock pin that repair has left open, before the database is saved
check_clock_pins $out/${to}_unclocked.odb
save_stage $to
write_def $out/$to.def
write_verilog -remove_cells $fill_cells $out/$to.v

# Report on the new wires with the test controls held as in functional mode
dict for {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}
extract_corners $to
report_setup slow $out/reports/${to}_setup.txt
report_hold slow $out/reports/${to}_hold_slow.txt
report_hold fast $out/reports/${to}_hold_fast.txt
