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

# Fence each lane in its region, spread the cells once, then place the pins against them
# Unfenced, each lane split into two or three clusters up to 2,000 um apart (run 22's placement).
step "spreading cells in the lane regions"
set fences [fence_units $unit_regions]
global_placement -skip_io -density $density
step "placing pins"
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 \
  -min_distance_in_tracks -corner_avoidance 20

# Build the designed distributions of the synchronized core reset and the scan enable
# Every repair that touched one of their 15,600 and 16,300 loads estimated the whole net again, and design
# repair had not ended after 40 minutes; the plan asks for a buffered reset tree that the flow builds. A tree
# buffer whose loads all lie in one fence joins that fence.
step "building the reset and scan enable trees"
foreach {kind name prefix} $buffer_trees {
  buffer_tree [tree_net $kind $name] {*}$buffer_tree_cells $prefix
}

# Place again against the pins, still fenced, then take the fences down
# Timing-driven placement stops inside the fences (RSZ-2008, no wire step options for a lane cell), and
# legalization with them finds no rows for the repair buffers and tie cells outside every fence (DPL-0036).
step "placing against the pins"
global_placement -density $density
remove_fences $fences

# Finish the placement for timing without the fences, from where the fenced placement left the cells
# Its buffering is kept, as before the fences. The pass's overflow rises to about 67% before it falls to 7%,
# but each lane stays one cluster near its region (run 24).
# Routability mode stays off, because at this size it only traded cell inflation back and forth.
step "placing for timing"
global_placement -timing_driven -skip_initial_place -density $density -overflow 0.07 \
  -init_density_penalty 0.001 -timing_driven_net_reweight_overflow {9 8}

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

# Take out the chains of drive-1 buffers that the setup repair strung along a path
# On ed406fd's placement (run 26) one chain of 38 held the worst path, a 14-bit counter in an E1 lane, at
# -0.447 ns; without it the worst slack is -0.306 ns.
step "removing rebuffering chains"
estimate_parasitics -placement
if {[remove_rebuffer_chains $rebuffer_chain_length -placement]} {
  detailed_placement
}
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
