# Bettong-FEC sign-off limits, hold and transition ECO revision

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 53,000-cell estimate
cells = 106000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 0.5

[timing]
max_slew_ns = 0.090

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 3.215
uncertainty_ns = [0.010, 0.100]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx*_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# SerDes lanes, timed from the forwarded clock's pin
[[timing.port]]
name = "rx*_data*"
modes = ["func"]
input_ns = [0.0, 1.45]
against = "pin"

# Descriptor link
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Corrected data
[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.40]

# Header, same receiver as corrected data
[[timing.port]]
name = "hdr*"
modes = ["func"]
output_ns = [0.0, 0.40]

# Configuration packets
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Pass-through bus
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained line rate, smallest over the lanes
[[goal]]
figure = "bench_lane_gbps"
min = 9.95328

# Header latency in core cycles
[[goal]]
figure = "bench_header_cycles"
max = 16

# Outline at the specification's 50% utilization, from RTL freeze
[[goal]]
figure = "die_area_um2"
max = 48400

# Power on the sustained workload, at most half of release 1.0's 134.4 mW
[[goal]]
figure = "power_mw"
max = 67
