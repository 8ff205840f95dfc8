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
same figures). The top `vcvt` of the current flow (run P7) is routed with
no router violation and streamed to GDS with the tile's GDS, but its full
sign-off run ends SIGNOFF FAIL (25 passed; failed: slack, clocks,
electrical; open: ir), since it read the pending list of run P6, which
named none of its new misses. It misses setup at SS by 13.8 ps on four
staging-to-tile paths, hold at FF by 18.2 ps on scan links into late
reset and ready copies, the port skew limit at one ready copy on a copy
trunk of its own, the clock-pin slew limit at TT on 42 leaf pins (118.4 ps
against 60 ps), the signal slew limit at SS on one pin (332.6 ps against
320 ps), and the static IR drop limit on VDD (2.972% against the top's
2.0%, at a cluster of clock buffers). Each miss is listed in
`signoff/pending`. The project's flat timing also fails: the clock spread
is 163.0 ps at SS and 113.4 ps at FF against 100 ps, set by twelve copies
beside the tiles, with setup at -19.4 ps and hold at -18.2 ps. Run P7
brought the tiles' registers inside the top's range and cut the flat hold
misses from 398 to 18, but gave up the top's setup margin of run P6
(`runs/r06_top_clock_balance.rst`). Release 1.0 rests on run P6. The RTL
and the outline are frozen (Granby-VCVT Specification, section 12.1).

## Targets and results

The table below sets each target of the specification against the
figures of the current flow: the tile of run T6 and the top of run P7,
which make rebuilt from the top's scan netlist on the build folder of
runs T6 and P6 with the flow of commit 07dc1d7. The figures of run P6,
on which release 1.0 rests, follow in brackets where they differ. Run
names refer to `runs/index.rst`. Top figures rest on the tile's timing
model and the SRAM's typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | slack >= 0 at sign-off | tile +1.9 ps; top -13.8 ps on 4 endpoints (P6 +31.6 ps); flat -19.4 ps on 5 endpoints (P6 -38.1 ps on 4) | T6, P7 |
| Hold at FF | slack >= 0 | tile +3.9 ps; top -18.2 ps on 12 scan links (P6 -12.4 ps on 2); flat -18.2 ps on 18 endpoints (P6 -27.8 ps on 398) | T6, P7 |
| Clock skew across both levels | at most 100 ps over every register and SRAM clock pin, flat | 163.0 ps at SS, 113.4 ps at FF (P6 178.3 and 130.2 ps) | P7 |
| Throughput, sustained workload | >= 99.9% of one wider-side vector a cycle | 100.0% (sign-off bench run `test=workload`) | T6, P7 |
| Latency, last source read to port register | <= 12 cycles | 11 for each of the 606 vectors whose bound the bench checks | bench run of 2026-12-20 |
| Cells per tile | about 24,000 (48,000 locked ceiling) | 13,883 at synthesis, 15,120 routed, SLOTS 4 | T6 |
| Top's own cells | about 16,000 (32,000 locked ceiling) | 15,243 at synthesis, 25,531 routed (taps and fill not counted; P6 26,739) | P7 |
| Tile starting utilization | 58% | 57.7% at the floorplan, 62.8% routed | T6 |
| Channels between tiles | at most 12 um, buffers and routing only | 10.0 um, no logic (floorplan check on the routed top) | P7 |
| Outline | twice as wide as tall, frozen | 336.24 x 168.21 um (56,558.9 um2, goal at most 56,560) | P7 |
| Routing layers | M1-M6 tile, M1-M7 top, M8-M9 supply | as targeted on both routed databases (floorplan check) | T6, P7 |
| SLVT share | at most 28% per level | tile 1.76%, top 0.10% (routed netlists) | T6, P7 |
| Static IR drop | 3% (tile 1.0%, top 2.0%) | tile 0.42% (2.9 mV); top VDD 2.972% (20.8 mV) at a cluster of clock buffers, fed at the micro-bumps (P6 2.094%) | T6, P7 |
| Idle standard-cell power | at most 15% of full load | whole block 5.00% at TT (2.98 of 59.66 mW), 7.21% at SS (3.51 of 48.71 mW); standard cells, SRAMs left out | P7 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL, every miss now listed in `signoff/pending` | T6, P7 |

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
P7. The integration datasheet is `doc/integration.rst`. Its power, clock
and IR figures come from run P6, and every top figure that rests on the
SRAM's typical-only view is an estimate. `make signoff` has not yet run
as one command from a clean checkout. The builds of runs T6 and P6 were
made by make from an empty build folder, and their checks were run one
by one on it. Run P7 was made by make from the top's scan netlist on that
folder, and its checks were also run one by one.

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
| `make final-top` | top clock tree with a clock port buffer, macro and copy trunks with repeaters, clock-gate groups balanced on placement and on global routes, global and detailed routing, hold ECO, fill, extraction, final database and GDS with the tile's GDS |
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
