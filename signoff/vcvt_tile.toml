# =============================================================================
# vcvt_tile.toml
# Lane tile sign-off configuration
# =============================================================================
include = "signoff/vcvt_tile.limits.toml"
design  = "designs/vcvt_tile.json"

# Build folder, which a check on another build can move with -D
[vars]
tile_build = "build/vcvt_tile"

[files]
synth = "$tile_build/synth.v"
odb   = "$tile_build/final.odb"
gds   = "$tile_build/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vcvt_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcvt_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Partition budgets
# -----------------------------------------------------------------------------
# The unpack and pack crossbars take 700 ps of each 937.5 ps cycle in the top.
# Beat valid and freeze enter clock gate enables unregistered and come from
# registers beside the tile, so they take 450 ps.
[[timing.port]]
name      = "in_valid"
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name      = "freeze"
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The staging SRAM stands in the top, which the tile's bench simulates.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops and the chains are stitched by location during placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Full load is the workload run's sustained phase.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
