# Tisdale-TRK functional mode

set core_period 7.30
set ring_period 40.0

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test controls
# Hold scan enable low because functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low so that every reset passes its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ring_ref [at_mean_arrival ring_clk]

# Sample streams
set_input_delay {*}$core_ref -max 2.6 [get_ports {smp_*}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {smp_*}]

# Code generator
set_input_delay {*}$core_ref -max 3.0 [get_ports {code_req_ready code_rsp_valid code_rsp_chips[*]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {code_req_ready code_rsp_valid code_rsp_chips[*]}]
set_output_delay {*}$core_ref -max 3.0 [get_ports {code_req_valid code_req_channel[*] code_rsp_ready}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {code_req_valid code_req_channel[*] code_rsp_ready}]

# Measurement stream
set_input_delay {*}$core_ref -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}$core_ref -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_ref -max 4.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Register ring
set_input_delay {*}$ring_ref -max 18.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring_ref -min 0.0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_ref -max 18.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_ref -min 0.0 [get_ports {ring_out_*}]

# Resets
# Bound the asynchronous assertion of each reset to one core period, since its release reaches the
# logic only through the reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Drop the hold check of the resets, whose release is synchronized inside.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock domain crossings
# Bound ring to core paths to one core period. They are four-phase handshakes whose data is held
# until the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold on ring to core paths, which the handshake keeps stable.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core to ring paths to one core period, for the acknowledge, read data and core reset state.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold on core to ring paths, which the handshake keeps stable.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan chains 0 to 6 on the core clock, chain 7 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ref 0.0 $core_scan_in
set_output_delay {*}$core_ref 0.0 $core_scan_out
set_input_delay {*}$ring_ref 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_ref 0.0 [get_ports {scan_out[7]}]
# The flow's repair stages read this mode alone, with scan_en free, and set scan_port_hold. They keep the
# hold checks of the scan ports at shift mode's budget (the delays of 0.0 above), so that hold repair
# reaches the paths from the scan inputs.
if {[info exists ::scan_port_hold]} {
  # Cut setup from the scan inputs, which shift mode times at its own period.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # Cut setup to the scan outputs, which shift mode times at its own period.
  set_false_path -setup -to [get_ports {scan_out[*]}]
} else {
  # Cut the scan inputs, which the chip holds still in functional mode. Shift mode times them.
  set_false_path -from [get_ports {scan_in[*]}]
  # Cut the scan outputs, which nothing reads in functional mode. Shift mode times them.
  set_false_path -to [get_ports {scan_out[*]}]
}
