# Cahors-RAST engine: limits from the specification

kind = "block"
kit = "asap7"
cells = 36000                      # twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 1.5                  # of the 2% per rail, the tile holds 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 3.0

# Clock

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode

[[timing.port]]
name = ["str_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["fp_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets, scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads

[[timing.port]]
name = ["fp_*", "cov_*"]
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Outline at RTL freeze: 441.126 x 259.470 um, 1.70:1

[[goal]]
figure = "die_area_um2"
max = 114460

# Throughput from the workload run, latency over every run

[[goal]]
figure = "bench_footprint_rate_pct"
min = 97.0

[[goal]]
figure = "bench_max_footprint_latency_cycles"
max = 28

[[goal]]
figure = "bench_max_stream_latency_cycles"
max = 3
