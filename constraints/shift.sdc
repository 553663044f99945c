# Tisdale-TRK scan shift mode

set core_period 40.0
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
# Hold scan enable high so that every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high so that the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains 0 to 6 on the core clock, chain 7 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ref -max 18.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_ref -min 0.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_ref -max 18.0 $core_scan_out
set_output_delay {*}$core_ref -min 0.0 $core_scan_out
set_input_delay {*}$ring_ref -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_ref -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_ref -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_ref -min 0.0 [get_ports {scan_out[7]}]

# Functional ports, at the tester's budget
set core_inputs [get_ports {smp_* code_req_ready code_rsp_valid code_rsp_chips[*] m_axis_tready}]
set core_outputs [get_ports {code_req_valid code_req_channel[*] code_rsp_ready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_ref -max 18.0 $core_inputs
set_input_delay {*}$core_ref -min 0.0 $core_inputs
set_output_delay {*}$core_ref -max 18.0 $core_outputs
set_output_delay {*}$core_ref -min 0.0 $core_outputs
set_input_delay {*}$ring_ref -max 18.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring_ref -min 0.0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_ref -max 18.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_ref -min 0.0 [get_ports {ring_out_*}]
# Cut the functional inputs, which the tester holds still while the chains shift. Functional mode times them.
set_false_path -from [concat $core_inputs [get_ports {ring_in_*}]]
# Cut the functional outputs, which the tester ignores while the chains shift. Functional mode times them.
set_false_path -to [concat $core_outputs [get_ports {ring_out_*}]]

# Resets
# Bound each reset to one core period, since in test mode it reaches every flip-flop's reset pin
# straight from the port.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Drop the hold check of the resets, which the tester changes only while the clocks are stopped.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock domain crossings
# Bound ring to core paths to one core period, as in functional mode. No chain crosses clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold on ring to core paths, since the clocks are asynchronous and no chain crosses them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core to ring paths to one core period, as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold on core to ring paths, since the clocks are asynchronous and no chain crosses them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
