# =============================================================================
# vcvt.toml
# Top-level sign-off configuration
# =============================================================================
include = "signoff/vcvt.limits.toml"
design  = "design.json"

# The top holds about 208,000 cells with its tiles, so every tool gets four
# times its default time.
patience = 4

# Build folders, which a check on other views can move with -D
[vars]
top_build  = "build/vcvt"
tile_build = "build/vcvt_tile"

[files]
synth = "$top_build/synth.v"
odb   = "$top_build/final.odb"
gds   = "$top_build/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vcvt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcvt_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The Liberty copy has no internal power (scripts/sram_liberty.tcl), so the
# specification's 2 mW is each SRAM's whole power.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]
lib   = { typical = "build/sram/fakeregfile_128x64.lib" }

[[macro]]
name = "vcvt_tile"
lef  = "$tile_build/vcvt_tile.lef"
gds  = "$tile_build/final.gds"
lib  = { slow = "$tile_build/vcvt_tile_ss.lib", typical = "$tile_build/vcvt_tile_tt.lib", fast = "$tile_build/vcvt_tile_ff.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops and the chains are stitched by location during placement"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester holds the resets steady while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
stages = 2
reason = "each reset pin enters a synchronizer in its own domain, whose second flop clears the port handshakes one edge before its third resets the logic"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_regs.request_reg"]
reason = "the update request is a level held until acknowledged, taken by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_core.acknowledge_reg", "u_apb.u_core.error_reg", "u_apb.u_core.defaults_valid_reg"]
reason = "acknowledge, sticky error and defaults-applied are levels, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_regs.kind*", "u_apb.u_regs.defaults*", "u_apb.u_regs.g_seed*"]
reason = "the update payload is held from the request's rise until the acknowledge and is copied only at the synchronized request"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Full load is the workload run's sustained phase.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
