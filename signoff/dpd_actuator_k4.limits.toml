# Dual-band DPD actuator with four kernels: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# Planned size is about 50,000 instances and 10 macros; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Static IR drop is judged at SS with the stated macro powers
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.6

# Clocks
[[timing.clock]]
name = "dp_clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "obs_clk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Band inputs and frame strobe, west
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.325]

# Registered band outputs to the DAC interface, east
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.405]

# Observation capture bus, south in and north out
[[timing.port]]
name = "obs_in*"
modes = ["func"]
input_ns = [0.0, 1.120]

[[timing.port]]
name = "obs_out*"
modes = ["func"]
output_ns = [0.0, 0.915]

# Register port, north
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained workload of the testbench
[[goal]]
figure = "bench_band_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "bench_error_db"
max = -50.0

# Outline fixed at the derivative's first synthesis: die 185.76 x 92.88 um, 2:1, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 17253.0
max = 17253.5
