# Tisdale-TRK global placement

source flow/tisdale_trk/setup.tcl
load_stage 3_floorplan

# Give every tied pin its own tie cell, since one cell cannot drive thousands of SRAM and reset pins
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# Free the test controls until the final report
# Repair leaves nets under case analysis alone, so scan_en and test_mode would stay unbuffered.
dict for {port value} $test_controls {
  unset_case_analysis [get_ports $port]
}

# Spread the cells once, then place the pins against them
step "spreading cells"
global_placement -skip_io -density $density
step "placing pins"
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 \
  -min_distance_in_tracks -corner_avoidance 20

# Place for timing
# Routability mode stays off, because at this size it only traded cell inflation back and forth.
step "placing for timing"
global_placement -timing_driven -density $density

# Stitch the scan chains by place
step "stitching scan chains"
stitch_scan_chains $scan_chains

# Buffer every port, so that each port sees one cell of known drive and load
# Ports under case analysis are skipped, so the test controls stay free until the final report.
step "buffering ports"
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Buffer long and high-fanout nets, then legalize
step "repairing and legalizing"
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# Resize and buffer the remaining setup misses, then legalize again
step "repairing setup"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement -verbose

# Check and report with the test controls held as in functional mode
step "checking"
dict for {port value} $test_controls {
  set_case_analysis $value [get_ports $port]
}
check_supplies
check_macros
estimate_parasitics -placement
check_constrained
report_setup slow $out/reports/4_place_setup.txt
report_gating

save_stage 4_place
