# Tisdale-TRK flow settings

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/tisdale_trk/clock.tcl

set design tisdale_trk
set sdc constraints/func.sdc
# Time the scan ports' hold at shift mode's budget in every stage, so that the hold repairs, which run with
# scan_en free, reach the paths from the scan inputs. Sign-off reads the SDC without it.
set scan_port_hold 1
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Outline, fixed at RTL freeze from the synthesized area at 53% utilization outside the keep-out
set outline {2481.60 1772.82}
set aspect 1.4
set utilisation 0.53
set keep_out_width 0.2
set keep_out_height 0.3
set core_margin {7.68 7.56}

# SRAMs by master and instance path, with orientation (R0 has the pins south, MX north)
set srams {
  u_ring_e1    {RM_IHPSG13_1P_256x32_c2_bm_bist u_ring_e1.* R0}
  u_ring_e6    {RM_IHPSG13_1P_256x32_c2_bm_bist u_ring_e6.* R0}
  u_ring_l5    {RM_IHPSG13_1P_256x32_c2_bm_bist u_ring_l5.* R0}
  u_state_e6   {RM_IHPSG13_1P_256x64_c2_bm_bist u_state_e6.* MX}
  u_state_l5   {RM_IHPSG13_1P_256x64_c2_bm_bist u_state_l5.* R0}
  u_state_e1_a {RM_IHPSG13_1P_256x64_c2_bm_bist u_state_e1_a.* MX}
  u_state_e1_b {RM_IHPSG13_1P_256x64_c2_bm_bist u_state_e1_b.* MX}
}
set sram_halo 20.0
# Channel between two SRAMs, a halo on each side
set sram_channel [expr {2 * $sram_halo}]
# Depth of rows that every SRAM's pin edge faces, beyond its halo
set pin_front 60.0
# Share of the height between the south row and the north row that the E6 lanes take
set e6_share 0.35

# Pins by edge
set west_pins {core_clk core_rst_n smp_e1_data* smp_e1_valid smp_e6_data* smp_e6_valid smp_l5_data* smp_l5_valid}
set south_pins {code_req_valid code_req_ready code_req_channel* code_rsp_valid code_rsp_ready code_rsp_chips*}
set test_pins {scan_en test_mode scan_in* scan_out*}
set east_pins {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready ring_clk ring_rst_n ring_in_data* ring_in_valid ring_out_data* ring_out_valid}
set pin_layers {Metal3 Metal2}

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 50.4
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# Placement
set density 0.62

# High-fanout nets that get a buffer tree by place: net or port (the net after its port buffer), name, prefix
# Leaves take sg13g2_buf_2, the levels above sg13g2_buf_8; at most 8 loads per tree net, 3 levels of
# halving between two levels of buffers.
set buffer_trees {
  net core_reset_n core_reset_tree
  port scan_en scan_en_tree
}
set buffer_tree_cells {sg13g2_buf_2 sg13g2_buf_8 8 3}

# Unit regions for global placement, rectangles x1 y1 x2 y2 in um on the fixed outline
# The E6 lanes take the band between the E6 state SRAM's pin front and the rings' pin front, west and east.
# The E1 and L5 lanes take the west and east columns, E1 to the south next to the E1 state SRAMs' row.
# The combiner, about 0.6 mm2 of cells that take operands from all six lanes, is left the centre around the
# middle SRAM pair, since the plan's east strip cannot hold it. The strips along the SRAM pin edges and
# 20 um channels between the fences stay free for the state ports and the other units.
# The measurement FIFO has no region: one next to the east column (run 25d) took its ready input's setup miss
# away, but global routing of that placement ended with overflow and 7% more wire than run 24e's (not traced).
# The code port answers every lane's request in the same cycle, so its flip-flops start below the middle SRAM
# pair, about 1,000 um from the farthest lane's request logic. Unfenced, placement left them at the east edge,
# 2,350 um from E1 lane 0's, and the request's round trip missed setup by 0.725 ns at placement and 0.662 ns
# after the tree (run 35, which was stopped there; 0.008 ns at placement in run 34, with the port 280 um
# further south). Its other cells are unnamed after synthesis and follow them.
set unit_regions {
  u_code_port {{1190 740 1290 840}}
  u_lane_e6_0 {{516 1282 1360 1580}}
  u_lane_e6_1 {{1380 1282 2224 1580}}
  u_lane_e1_0 {{7.68 196 620 700}}
  u_lane_l5_0 {{7.68 720 620 1220}}
  u_lane_e1_1 {{1860 196 2473.92 700}}
  u_lane_l5_1 {{1860 720 2473.92 1262}}
}

# Fill cells without decap, which breaks Metal1 spacing on this kit
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Cells that repair and the clock tree leave alone, as in synthesis
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock gates
# A fine gate drives at most six flip-flops within 50 um, so that its own output keeps the clock slew limit
# of 150 ps without a buffer. A unit gate gets a copy for each region of 800 um that its fine gates occupy,
# however many, with a subtree of its own below it. Every unit gate copy is a sink of the trunk, which runs
# in every cycle, and idle power follows their number: 20.3 mW with 1,100 copies (a copy for every eight
# fine gates within 150 um, run 22i), 9.5 mW with 282 (64 within 400 um, run 23a) and 7.7 mW with 95 (run
# 23b), against a workload of 51 to 67 mW and the limit of 15%.
set tie_high_cell sg13g2_tiehi
set fine_gate_sinks 6
set fine_gate_span 50
set unit_gate_sinks 100000
set unit_gate_span 800

# Clock tree
# Leaf clusters stay at eight sinks, since the Liberty fanout limit of 8 binds clock nets too. The entry
# buffer at each clock pin differs from the tree's root buffer, because the tree builder skips a net that
# its root buffer already drives (CTS-0105).
set clock_entry_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
# Balancing cells with their delay at the slow corner driving one clock pin, slowest first
set cts_balance_cells {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.10}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_gate_cluster_diameter 100
set cts_buffer_distance 300

# Repair margins, in percent of the Liberty slew and capacitance limits and in ns of slack
# The extraction of the routed design loads the drivers more than any estimate before it.
set slew_margin 20
# Data slew limit from global routing on, under the Liberty limit of about 2.5 ns at the slow corner
set data_max_slew 1.25
set cap_margin 20
set setup_margin 0.05
set hold_margin 0.03
# Setup repair at the tree stage buffers but does not clone. Its chains of drive-1 buffers (up to 45 in runs
# 21 and 21b, 10 in run 26b) are taken out after it. Without buffering, drive-1 gates kept slews of 1.6 ns on
# gate enable nets (-0.245 ns on run 26c's tree, -0.088 ns with buffering in run 26b).
set setup_repair_options {-skip_gate_cloning}
# Setup repair with buffering (placement, global route) leaves chains of this many rebuffering cells or more
# in series to be taken out again
set rebuffer_chain_length 4

# Global routing
# Layer adjustments hold back part of each layer for pin access and the detailed router. The first routes
# of runs 26c and 26b ended with overflow along the die's middle at Metal3 0.45. With Metal2 0.65, Metal3
# 0.35, Metal4 0.15 and Metal5 0.1 (run 26e) horizontal demand filled the combiner's columns, and long
# east-west nets there took detours: a 1 mm operand net into a multiplier ran 2,412 um through the channel
# between the middle SRAMs, and global route read -0.888 ns where the placement estimate of the same
# database read -0.028 ns. Holding back less (run 27 probe: 1,022 um, -0.588 ns) leaves those nets their
# direct routes.
set routing_adjustments {Metal2 0.55 Metal3 0.2 Metal4 0.1 Metal5 0.0}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5

# Detailed routing
set route_iterations 64
