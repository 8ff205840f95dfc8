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

**Status: release 1.2 signed off.** One `make signoff THREADS=14` on a
clean checkout of commit f61f403 that stood beside the locked limits,
with `build/` pointing at an empty folder (runs T8 and P14), ends SIGNOFF
PASS at `vcvt_tile` (28 passed) and at `vcvt` (30 passed), with the
`lock` class judged and `signoff/pending` empty, and passes all 29 of its
checks, the project's scripts included. `signoff run --release` passes at
both levels on that build. The top has setup +35.1 ps at SS, hold
+4.3 ps at TT, +2.2 ps at FF and +5.1 ps at SS on the tile's `func`
timing views, clock-pin slew 24.4 ps at TT, port skew 43.0 ps against
46.9 ps and static IR drop 1.497% on VDD. Top figures rest on the SRAM's
typical-only view and are estimates. The run is described in
`runs/r11_release_1_2.rst`, and the closure runs before it in
`runs/r05_top_closure.rst` to `runs/r10_handoff_views.rst`.

Release 1.3, the top's power and area recovery (HR-3), is in progress on
main and not declared. The signed-off release 1.2 is built from tag
`v1.2`. The release run of 1.3, P24 (`runs/r14_release_1_3.rst`), one
`make signoff THREADS=14` on a clean clone of commit 44bcbc9 beside the
locked limits, cuts the top's hold buffers from 5,876 to 1,404 and its
own cells from 25,407 to 20,809, and brings the flat clock spread at SS
to 79.7 ps (P20: 108.4 ps). It is not signed off: the top's sign-off
misses hold at FF by 0.3 ps at one SRAM input, and flat timing at SS
misses setup by up to 3.9 ps on two paths from the staging columns into
the tiles, whose timing views take every input check at a 15 ps data
slew while those pins see up to 314 ps. The tile passes its sign-off.
All four targets of 1.3 are met in P24: the top's own standard cells
draw 11.70 mW at TT full load (P14: 13.32 mW) and the clock trees of
both levels 15.87 mW (16.54 mW), by `scripts/power_ratio.sh` on the
locked workload.

Release 1.2 replaces the hand-off views of release 1.1, which chip
integration could not use (Granby-VCVT Design Review, section 3). The
timing views of both levels are written from the sign-off constraints of
each mode, one corner a session, their checks, arcs and clock tree paths
measured by STA, and all 12 match STA of their level within 0.07 ps.
Plain SDCs for each mode and corner give the sign-off SDCs' port slacks
within 0.001 ps. Flat timing runs in `func` and `shift` at SS, TT and FF
and passes at every one, with every register clocked (hold +1.2 ps at
FF, +4.3 ps at TT, +5.1 ps at SS). The datasheet's tables of grid,
bumps, pins, clocks, freeze copies and port budgets are generated from
the final databases. Each of these checks ran inside the release run.
The RTL and the outline are frozen (Granby-VCVT Specification, section
12.1).

## Targets and results

The table below sets each target of the specification against the
figures of runs T8 (tile) and P14 (top), the `make signoff` of commit
f61f403 from a clean checkout beside the locked limits, and of its
`signoff run --record` at both levels. Run names refer to `runs/index.rst`. Top figures rest on the
tile's timing model and the SRAM's typical-only view, so they are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | slack >= 0 at sign-off | tile +1.9 ps; top +35.1 ps; flat +1.9 ps (inside the tiles) | T8, P14 |
| Hold | slack >= 0 at every corner | tile +3.9 ps at FF; top +2.2 ps at FF, +4.3 ps at TT, +5.1 ps at SS, on the tile's `func` views; flat +1.2 ps at FF, +4.3 ps at TT, +5.1 ps at SS, the same in `func` and `shift` | T8, P14 |
| Clock skew across both levels | at most 100 ps over every register and SRAM clock pin, flat | 67.9 ps at SS, 53.0 ps at TT, 56.7 ps at FF | P14 |
| Throughput, sustained workload | >= 99.9% of one wider-side vector a cycle | 100.0% (sign-off bench run `test=workload`) | T8, P14 |
| Latency, last source read to port register | <= 12 cycles | 11 for each of the 606 vectors whose bound the bench checks | bench run of 2026-12-20 |
| Cells per tile | about 24,000 (48,000 locked ceiling) | 13,883 at synthesis, 15,120 routed, SLOTS 4 | T8 |
| Top's own cells | about 16,000 (32,000 locked ceiling) | 15,243 at synthesis, 25,407 routed; taps and fill not counted | P14 |
| Tile starting utilization | 58% | 57.7% at the floorplan, 62.8% routed | T8 |
| Channels between tiles | at most 12 um, buffers and routing only | 10.0 um, no logic (floorplan check on the routed top) | P14 |
| Outline | twice as wide as tall, frozen | 336.24 x 168.21 um (56,558.9 um2, goal at most 56,560) | P14 |
| Routing layers | M1-M6 tile, M1-M7 top, M8-M9 supply | as targeted on both routed databases (floorplan check) | T8, P14 |
| SLVT share | at most 28% per level | tile 1.76%, top 0.23% (routed netlists) | T8, P14 |
| Static IR drop | 3% (tile 1.0%, top 2.0%) | tile 0.42% (2.9 mV); top VDD 1.497% (10.5 mV), VSS 1.478%, fed at the micro-bumps | T8, P14 |
| Idle standard-cell power | at most 15% of full load | whole block 5.05% at TT (3.03 of 60.06 mW), 7.27% at SS (3.56 of 49.04 mW); standard cells, SRAMs left out | P14 |
| Timing views against STA of their level | within the tolerances of the specification, section 11.4 (2 ps, 0.5 fF) | 12 views pass, largest difference 0.07 ps | T8, P14 |
| Plain SDCs against the sign-off SDCs | port slacks within 1 ps, no warning when read | 12 SDCs pass, largest difference 0.001 ps | T8, P14 |
| Flat timing, `func` and `shift` | slack >= 0 at SS, TT and FF, every register clocked | `func` hold +5.1 / +4.3 / +1.2 ps, `shift` the same, setup at least +1.9 ps | P14 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed), `lock` judged, `signoff/pending` empty; from one `make signoff` on a clean checkout of commit f61f403; `--release` passes at both levels | T8, P14 |

The plan estimated 24,000 cells per tile. The complete tile at the
largest accepted `SLOTS` (4) synthesizes to 13,883 cells, so `SLOTS` is
set to 4 and the tile outline follows from the real cell area
(30.78 x 98.28 um). No logic was added to reach the estimate.

## Hand-off views

`make handoff` collects the views of both levels in `build/handoff/`.
Each view and the target it is held to are listed below.

| View | Files | Target | Held by |
|---|---|---|---|
| Layout | `final.gds` (the top's with the tile's GDS) | SIGNOFF PASS at its level | `signoff run` |
| Abstract | `vcvt.lef`, `vcvt_tile.lef` | the final database's outline and pins | `signoff run` (macros) |
| Timing views | `vcvt_func_ss.lib` to `vcvt_shift_ff.lib`, `vcvt_tile_func_ss.lib` to `vcvt_tile_shift_ff.lib` | every check, arc, clock tree path and pin capacitance within the tolerances of the specification, section 11.4, of STA of the final netlist and SPEF | `scripts/model_check.sh`, 12 checks in `make signoff` |
| Netlist and parasitics | `final.v`, `final.spef` | the final database | `signoff run` (lvs, parasitics) |
| Sign-off SDCs | `vcvt_func.sdc`, `vcvt_shift.sdc`, and the tile's | the specification's budgets against the mean clock arrival | `signoff run` (timing) |
| Plain SDCs | `vcvt_func_ss.sdc` to `vcvt_shift_ff.sdc`, and the tile's | no warning in a fresh session, port slacks within 1 ps of the sign-off SDCs | `scripts/check_handoff_sdc.sh` in `make signoff` |
| Datasheet tables | `doc/tables/*.rst` | equal to the tables regenerated from the final databases | `scripts/datasheet_tables.py check` in `make signoff` |

The tile's flow views (`vcvt_tile_ss.lib`, `_tt`, `_ff`) are written from
the flow constraints as in release 1.1 and are read only by the top's
own flow, so that the top's layout and repair margins stand. They are
not handed off.

## Release 1.2

Release 1.2 is the commit that adds this section, tagged `v1.2`. It
differs from commit f61f403 only in documents, run records and the top's
rows of `runs/signoff.csv`, which `signoff run --record` rewrote. Its
views are those of runs T8 and P14, one `make signoff THREADS=14` on a
clean checkout of commit f61f403 beside the locked limits with an empty
build folder (`runs/r11_release_1_2.rst`); `make handoff` collects them
in `build/handoff/` with their checksums, which the run record lists.
The sign-off command gives:

| Level | `signoff run` (make signoff) | `signoff run --release` |
|---|---|---|
| `vcvt_tile` | SIGNOFF PASS, 28 passed (T8) | SIGNOFF PASS, 28 passed |
| `vcvt` | SIGNOFF PASS, 30 passed (P14) | SIGNOFF PASS, 30 passed |

All 29 checks of `make signoff` pass: both sign-off runs, the model
check of the 12 timing views, the plain SDC check, flat timing in `func`
and `shift` at SS, TT and FF, the Vt share, idle power, floorplan, scan
shift and four-state reset simulations and the datasheet table check.

**Release 1.2 is signed off** at both levels. The integration datasheet
is `doc/integration.rst`, with the figures of runs T8 and P14; its
tables in `doc/tables/` are generated from those databases. Every top
figure that rests on the SRAM's typical-only view is an estimate. HR-3,
the top's hold buffers and repair margins, stays open as later power and
area work (Granby-VCVT Design Review, section 3).

The commit after the tag moves the kit Liberty reading of four STA
scripts into `scripts/kit_liberty.tcl` and the checks of three script
tests into `tests/assert.sh`. `make signoff` on a copy of the release
build with that change gives the same final database, views and
figures, and the script tests pass (`runs/r11_release_1_2.rst`,
section 7).

## Release 1.1

Release 1.1 is the commit that adds this section, tagged `v1.1`. It
differs from commit 0c37079 only in documents and run records. Its views
are those of runs T7 and P12, which `make signoff` builds from an empty
build folder and `make handoff` collects in `build/handoff/`. The
sign-off command gives:

| Level | `signoff run` (make signoff) | `signoff run --release` |
|---|---|---|
| `vcvt_tile` | SIGNOFF PASS, 27 passed (T7) | SIGNOFF PASS, 28 passed |
| `vcvt` | SIGNOFF PASS, 29 passed (P12) | SIGNOFF PASS, 30 passed |

**Release 1.1 is signed off** at both levels, and the project's own
scripts pass on its views. The integration datasheet is
`doc/integration.rst`, with the figures of runs T7 and P12. Every top
figure that rests on the SRAM's typical-only view is an estimate.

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

**Release 1.0 is not signed off.** Its tile is, but its top misses hold
on two scan links, clock-pin slew at TT, a port buffer on `scan_in[37]`
and its IR-drop share on VDD, and the project's flat timing fails on
clock spread, setup and hold across the two levels. Each miss, its figure
and its cause stand in `runs/r05_top_closure.rst`. Runs P7 to P12 close
them on later commits (see Status). The integration datasheet is
`doc/integration.rst`. Its power, clock and IR figures come from run P6,
and every top figure that rests on the SRAM's typical-only view is an
estimate. The builds of runs T6 and P6 were made by make from an empty
build folder, and their checks were run one by one on it. Run P7 was
made by make from the top's scan netlist on that folder, run P8 from its
power grid, runs P10 and P11 from P8's placement and P10's clock tree,
and their checks were also run one by one.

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
| `make abstract-tile` | tile LEF, the flow views for the top's flow, and the `func` and `shift` timing views of each corner, each in a session of its own, with checks, arcs and clock tree paths measured by STA |
| `make place-top` | top synthesis, scan swap, floorplan, grid, placement |
| `make final-top` | top clock tree with a clock port buffer, macro trunks with repeaters, leaf buffers moved onto their registers, wide leaves split, far leaves hung on the register tree's root behind repeaters, clock-gate groups and far leaves balanced on placement and on global routes, global and detailed routing, hold ECO timed at the top and flat on the extracted routes, fill, extraction, final database and GDS with the tile's GDS |
| `make abstract-top` | top LEF and the `func` and `shift` timing views of each corner (estimates, since they rest on the SRAM's typical view) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, timing views per mode and corner, netlist, SPEF, the sign-off SDCs and the plain SDCs per mode and corner |
| `make signoff` | everything above, then `signoff run` at both levels and the project's own scripts, with a PASS or FAIL line for each in `build/checks/` |
| `make flat-test` | the flat timing script on seven bad inputs, each of which must fail |
| `make model-test` | the model check on bad timing views, each of which must fail |
| `make handoff-test` | the plain SDC check on bad SDCs, each of which must fail |
| `make tables` | the datasheet tables regenerated from the final databases into `build/tables/`; `make tables-test` shows their check failing on bad inputs |
| `make port-budgets` | the datasheet's port budget table regenerated from the final databases |
| `make scan-sim` | shift simulation through every chain of the final tile and top netlists, with the resets toggled |
| `make ci-flow` | tile through global placement, stopping on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `python3 model/gen_cases.py` | regenerates the bench's case files in `tests/cases/` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's SRAM model in `rtl/macro/` |
| `tb/` | the self-checking top-level testbench and the tile unit bench |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/` | generated bench cases, the four-state reset simulation, the scan shift simulation, and the bad-input tests of the flat timing, model, plain SDC and datasheet table scripts with their shared checks (`tests/assert.sh`) |
| `constraints/` | SDCs for the `func` and `shift` modes and for the flow, per level |
| `flow/` | the Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, final stage and views, per level |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the floorplan and scan target check, flat timing across both levels, the model check, the plain SDCs and their check, the datasheet tables, the kit Liberty reader that these STA scripts share, the Vt share, the idle power ratio and breakdown, the bump feed points, the cell breakdown, the SRAM Liberty copy, the fit of the top's wire estimates to its extraction |
| `doc/` | specification, interface, integration datasheet, design review and verification |
| `runs/` | the run table and the records of the runs that decided something |
