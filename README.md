<!-- ======================================================================
     README.md   Granby-VCVT overview, status and build
     ====================================================================== -->

# Granby-VCVT

Granby-VCVT is the vector format conversion and rounding unit of one AI
vector core. It takes 512-bit source vectors from the load path into a
staging buffer of eight 128 x 64 SRAMs, converts them under 32-bit op
words between FP64, FP32, FP16, BF16, OCP E4M3 and E5M2 and signed INT8,
INT16 and INT32 with a power-of-two scale, nearest-even or stochastic
rounding and optional saturation, and writes 512-bit results to the
vector register file. It is built in ASAP7 for 1.0667 GHz (937.5 ps) at
SS, 0.63 V, 100 C, as one lane tile (`vcvt_tile`, hardened once and
placed eight times) and a top level (`vcvt`).

![Routed top level: eight tiles in one row and the staging SRAMs along the north edge](runs/vcvt_final.png)

**Status: not signed off.** The lane tile `vcvt_tile` ends its full
sign-off run at SIGNOFF PASS (run T6, the make rebuild of run T5 with the
same figures). The top `vcvt` does not. Its last full sign-off run (run
P8, flow of commit 3a6d108) ended SIGNOFF FAIL with 25 passed: setup at
SS (+9.0 ps), signal slew, port skew and static IR drop (VDD 1.430%)
passed, and it missed hold at FF by 5.6 ps on 69 inputs into the staging
load registers and the clock-pin slew limit at TT on 42 pins (127.7 ps
against 60 ps). The current flow (run P10, commit 3fa67b5) moves each
clock leaf buffer onto its registers and gives the inputs a hold margin
for flat timing: its sign-off run of the slack, clocks and electrical
classes passes clocks and electrical, misses hold by 1.3 ps on four scan
links, and misses setup by 48.5 ps on 11 inputs into the load registers,
which the hold margin padded. The project's flat timing meets the clock
spread (68.9 ps at SS and 60.8 ps at FF against 100 ps) but fails on
setup at SS (-67.6 ps on those inputs) and hold at FF (-1.3 ps). Each
miss of P10 is listed in `signoff/pending`, and the runs are described in
`runs/r07_top_far_leaves.rst`. Release 1.0 rests on run P6. The RTL and
the outline are frozen (Granby-VCVT Specification, section 12.1).

## Targets and results

The table below sets each target of the specification against the
figures of the tile of run T6 and of the top's runs P8 (full sign-off,
flow of commit 3a6d108) and P10 (sign-off of the slack, clocks and
electrical classes, flat timing and Vt share, commit 3fa67b5), which
make rebuilt on the build folder of runs T6 and P7. Run names refer to
`runs/index.rst`. Top figures rest on the tile's timing model and the
SRAM's typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | slack >= 0 at sign-off | tile +1.9 ps; top +9.0 ps (P8), -48.5 ps on 11 inputs (P10); flat +1.9 ps (P8), -67.6 ps on 20 endpoints (P10) | T6, P8, P10 |
| Hold at FF | slack >= 0 | tile +3.9 ps; top -5.6 ps on 69 inputs (P8), -1.3 ps on 4 scan links (P10); flat -22.0 ps on 363 endpoints (P8), -1.3 ps on 4 (P10) | T6, P8, P10 |
| Clock skew across both levels | at most 100 ps over every register and SRAM clock pin, flat | 68.9 ps at SS, 60.8 ps at FF (P10); 75.9 and 70.6 ps (P8) | P8, P10 |
| Throughput, sustained workload | >= 99.9% of one wider-side vector a cycle | 100.0% (sign-off bench run `test=workload`) | T6, P8 |
| Latency, last source read to port register | <= 12 cycles | 11 for each of the 606 vectors whose bound the bench checks | bench run of 2026-12-20 |
| Cells per tile | about 24,000 (48,000 locked ceiling) | 13,883 at synthesis, 15,120 routed, SLOTS 4 | T6 |
| Top's own cells | about 16,000 (32,000 locked ceiling) | 15,243 at synthesis, 23,775 routed (P8), 26,536 (P10); taps and fill not counted | P8, P10 |
| Tile starting utilization | 58% | 57.7% at the floorplan, 62.8% routed | T6 |
| Channels between tiles | at most 12 um, buffers and routing only | 10.0 um, no logic (floorplan check on the routed top) | P8 |
| Outline | twice as wide as tall, frozen | 336.24 x 168.21 um (56,558.9 um2, goal at most 56,560) | P8 |
| Routing layers | M1-M6 tile, M1-M7 top, M8-M9 supply | as targeted on both routed databases (floorplan check) | T6, P8 |
| SLVT share | at most 28% per level | tile 1.76%, top 0.29% (P8), 0.27% (P10) (routed netlists) | T6, P8, P10 |
| Static IR drop | 3% (tile 1.0%, top 2.0%) | tile 0.42% (2.9 mV); top VDD 1.430% (10.0 mV), VSS 1.422%, fed at the micro-bumps (P8; P7 2.972%) | T6, P8 |
| Idle standard-cell power | at most 15% of full load | whole block 4.98% at TT (2.96 of 59.46 mW), 7.21% at SS (3.50 of 48.56 mW); standard cells, SRAMs left out | P8 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL (P8: slack and clocks, and ir and electrical on stale pending rows alone; P10's classes run: slack), every miss of P10 listed in `signoff/pending` | T6, P8, P10 |

The plan estimated 24,000 cells per tile. The complete tile at the
largest accepted `SLOTS` (4) synthesizes to 13,883 cells, so `SLOTS` is
set to 4 and the tile outline follows from the real cell area
(30.78 x 98.28 um). No logic was added to reach the estimate.

## Release 1.0

Release 1.0 is the commit that adds this section, tagged `v1.0`. Its
views are those of runs T6 and P6, which make rebuilds from it with
`make handoff TOP_ECO_SKIP=1` (the top's hold ECO did not converge in
detailed routing, see `runs/r05_top_closure.rst`). The release run of
the sign-off command, `signoff run --release`, gives:

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `vcvt_tile` | SIGNOFF PASS (T6) | SIGNOFF PASS (28 passed) |
| `vcvt` | SIGNOFF OPEN, 25 passed (P6) | SIGNOFF FAIL, 26 passed; failed: ir, slack, clocks, electrical (the release bars fail every open item) |

**The block is not signed off.** The tile is, but the top misses hold on
two scan links, clock-pin slew at TT, a port buffer on `scan_in[37]` and
its IR-drop share on VDD, and the project's flat timing fails on clock
spread, setup and hold across the two levels. Each miss, its figure and
its cause stood in `signoff/pending` and stand in
`runs/r05_top_closure.rst`; `signoff/pending` now lists the misses of run
P10. The integration datasheet is `doc/integration.rst`. Its power, clock
and IR figures come from run P6, and every top figure that rests on the
SRAM's typical-only view is an estimate. `make signoff` has not yet run
as one command from a clean checkout. The builds of runs T6 and P6 were
made by make from an empty build folder, and their checks were run one
by one on it. Run P7 was made by make from the top's scan netlist on that
folder, run P8 from its power grid and run P10 from P8's placement, and
their checks were also run one by one.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. `scripts/layer_rc_fit.py`,
which regenerates the top's wire estimates in `flow/vcvt/layer_rc.tcl`
from a routed top and its extraction, runs under `openroad -python` and
needs NumPy there.

The test command is:

    make test

It runs the reference model's tests, the Vt share script's tests, the
tile unit bench at `SLOTS` 4 and 2, and the four-state reset simulation.
`.ci/run` calls it and adds
`signoff run --only lock,design,bench,mutants,coverage` at both levels,
the tile's flow through global placement, `signoff run --early` on both
levels and the floorplan target check.

The implementation flow is driven by make. Each stage saves a database
under `build/` and reruns only when the content of its inputs changes.

| Target | Result |
|---|---|
| `make place-tile` | tile synthesis, scan swap, floorplan, grid, placement |
| `make final-tile` | tile clock tree, global and detailed routing, hold ECO, fill, extraction, final database and GDS |
| `make abstract-tile` | tile LEF, and one Liberty model a corner from the routed tile, each in a session of its own |
| `make place-top` | top synthesis, scan swap, floorplan, grid, placement |
| `make final-top` | top clock tree with a clock port buffer, macro trunks with repeaters, leaf buffers moved onto their registers, wide leaves split, far leaves hung on the register tree's root behind repeaters, clock-gate groups and far leaves balanced on placement and on global routes, global and detailed routing, hold ECO, fill, extraction, final database and GDS with the tile's GDS |
| `make abstract-top` | top LEF and Liberty models (estimates, since they rest on the SRAM's typical view) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF and the `func` and `shift` SDCs |
| `make signoff` | everything above, then `signoff run` at both levels and the project's own scripts, with a PASS or FAIL line for each in `build/checks/` |
| `make flat-test` | the flat timing script on three bad inputs, each of which must fail |
| `make scan-sim` | shift simulation through every chain of the final tile and top netlists, with the resets toggled |
| `make ci-flow` | tile through global placement, stopping on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `python3 model/gen_cases.py` | regenerates the bench's case files in `tests/cases/` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's SRAM model in `rtl/macro/` |
| `tb/` | the self-checking top-level testbench and the tile unit bench |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/` | generated bench cases, the four-state reset simulation and the scan shift simulation |
| `constraints/` | SDCs for the `func` and `shift` modes and for the flow, per level |
| `flow/` | the Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, final stage and views, per level |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the floorplan and scan target check, flat timing across both levels, the Vt share, the idle power ratio and breakdown, the bump feed points, the cell breakdown, the SRAM Liberty copy, the fit of the top's wire estimates to its extraction |
| `doc/` | specification, interface, integration datasheet, design review and verification |
| `runs/` | the run table and the records of the runs that decided something |
