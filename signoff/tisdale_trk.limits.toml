# Tisdale-TRK block limits, from the block implementation specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: the specification estimates about 31,000 cells at three lanes per band;
# synthesis at RTL freeze gave 91,465 cells at two lanes per band, the smallest allowed,
# so the planned size is corrected to that count (signoff allows 1.5 times it)
cells = 92000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# port budgets, functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# port budgets, scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# sustained throughput of a lane serving four channels
[[goal]]
figure = "bench_lane_capacity_msps"
min = 20.46

# outline at RTL freeze: 1.4:1, 53% starting utilization outside the north-west keep-out,
# from the synthesized area at freeze (2,481.60 x 1,772.82 um)
[[goal]]
figure = "die_area_um2"
max = 4400000
