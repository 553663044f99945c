# Tisdale-TRK clocks

# Clock ports, each with its period in functional mode
set clock_ports {core_clk 7.30 ring_clk 40.0}

# Clock gate cell, with its test enable on scan_en
set clock_gate_cell sg13g2_slgcp_1
set scan_enable_port scan_en

# Test controls and their values in functional mode
set test_controls {scan_en 0 test_mode 0}

# Scan chains by clock: seven on the core clock, one on the ring clock
set scan_chains {
  core_clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
            {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]}}
  ring_clk {{scan_in[7] scan_out[7]}}
}

# Chains that end on a given flip-flop
# Chain 7 ends on the ring-domain synchronizer of the core reset, so that scan_out[7] is known after a reset
# (a ring data register without a reset ended it on run 22's placement, and the reset check failed).
set scan_chain_ends {
  scan_out[7] {u_cfg_cdc.u_core_reset_sync.sync$*}
}
