# Tridacna-DSK sign-off limits, from the specification's targets.
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# point stream, adjacent front end
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# IMU link, sensor hub across the die
[[timing.port]]
name = "imu_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# point-cloud stream to the DMA
[[timing.port]]
name = "pc_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# register ring, 18 ns of its 40 ns period
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# sustained throughput: one point every 3/ROW_LANES cycles plus one cycle per pose stepped
[[goal]]
figure = "throughput_ratio"
value = "bench_point_cycles / bench_point_bound"
max = 1.0

# outline fixed at RTL freeze: 2,025 x 1,350 um, 3:2 wide side horizontal,
# from 53% starting utilization of the frozen RTL's synthesized area
[[goal]]
figure = "die_area_um2"
max = 2733750
