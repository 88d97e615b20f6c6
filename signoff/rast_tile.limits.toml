# Cahors-RAST sample tile: limits from the specification

kind = "block"
kit = "asap7"
cells = 48000                      # twice the tile's own estimate of 24,000

[limits]
ir_drop_pct = 0.5                  # of the 2% per rail, the engine holds 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 88.56 um square, 58% utilization

[[goal]]
figure = "die_area_um2"
max = 7843
