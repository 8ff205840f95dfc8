# Granby-VCVT lane tile: the specification's limits
kind = "block"
kit  = "asap7"
cells = 48000                      # twice the tile estimate of 24,000

[limits]
ir_drop_pct = 1.0                  # tile's share of the 3% budget; the top holds 2%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline fixed at RTL freeze: 30.78 x 98.28 um from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 3026
