# Kluang-IFC sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"

# The specification first planned about 50,000 cells at six ways and 53,000 at seven. Trial synthesis
# counted 61,054 and 64,033, so the planned size is about 62,000 at six ways. The ceiling stays
# at twice the first estimate for seven ways, which the measured count is well within.
cells = 106000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Macro power for IR drop: 4 mW each flow-table macro, 1.5 mW each other macro.
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# Register-port crossings and asynchronous resets are bounded by one core period.
[timing]
max_delay_ns = 0.941

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["miss_*", "ins_*"]
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Rate: one header every two cycles in the sustained workload
[[goal]]
figure = "bench_headers_per_kcycle"
min = 500

# First header beat to result
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# Base outline, fixed at RTL freeze: core and die 314.010 x 209.250 um, 46% utilization of the
# area that macros and halos leave free. The narrow outline has its own, smaller goal.
[[goal]]
figure = "die_area_um2"
max = 65707
