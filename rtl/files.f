rtl/trk_clock_gate.sv
rtl/trk_sync.sv
rtl/trk_reset_sync.sv
rtl/trk_sram_256x32.sv
rtl/trk_sram_256x64.sv
rtl/trk_sample_in.sv
rtl/trk_sample_ring.sv
rtl/trk_state_port.sv
rtl/trk_code_port.sv
rtl/trk_meas_out.sv
rtl/trk_ring_node.sv
rtl/trk_cfg_cdc.sv
rtl/trk_regs.sv
rtl/trk_lane.sv
rtl/trk_combiner_multiply.sv
rtl/trk_combiner.sv
rtl/tisdale_trk.sv
