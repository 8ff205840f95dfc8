# Granby-VCVT top level: the specification's limits
kind = "block"
kit  = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000; the tiles are macros here

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% budget; the tile holds 1%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0  # each staging-buffer SRAM

[timing]
max_delay_ns = 0.9375              # crossings and asynchronous inputs: one core period

# Clocks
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

[[timing.clock]]
name           = "apb_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Functional ports: north neighbour far, south near
[[timing.port]]
name      = "ld_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "op_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "wp_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "apb_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test ports keep 40% of their clock's period in every mode
[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional ports during scan shift at 100 MHz
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: wider-side vectors per cycle against one per cycle
[[goal]]
figure = "bench_throughput_pct"
min    = 99.9

# Outline fixed at RTL freeze: 336.24 x 168.21 um, twice as wide as tall
[[goal]]
figure = "die_area_um2"
max    = 56560
