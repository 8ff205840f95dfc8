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

![Routed top level: eight tiles in one row and the staging SRAMs along the north edge](runs/vcvt_final_p27.png)

**Status: release 1.3 signed off.** One `make signoff THREADS=14` on a
clean clone of commit 7deebf0 that stood beside the locked limits and
testbench, with `build/` pointing at an empty folder (runs T12 and P27,
`runs/r15_release_1_3.rst`), ends SIGNOFF PASS at `vcvt_tile` (28
passed). The top ends SIGNOFF PASS (30 passed) on the same build once
`signoff run --record` had taken the new figures, and `signoff/pending`
is empty. 27 of the run's 29 checks passed inside it; the other two failed only on figures that
release 1.3 moves on purpose: the top's sign-off on the `record` class
(cell area and wire length recorded by release 1.2), and the datasheet
table check on four tables that the new clock tree changes. The tables
were then generated from the same build by `make tables` and
committed, and the check passes on that build. `signoff run --release`
passes at both levels. The top has setup +22.8 ps at SS and hold
+5.7 ps at FF, +8.1 ps at TT and +15.0 ps at SS on the tile's `func`
timing views, port skew 29.7 ps against 46.9 ps and static IR drop
1.429% on VDD. Flat timing over both levels passes in `func` and
`shift` at SS, TT and FF (setup +1.9 ps inside the tiles, hold +3.9 ps at
FF), with the clock pins of both levels spread over 78.4 ps at SS.
Top figures rest on the SRAM's typical-only view and are estimates.

Release 1.3 recovers the top's power and area with no change of
function, outline or tile (HR-3). Against release 1.2 (P14), the top's
hold buffers fall from 5,876 to 1,461, its own cells from 25,407 to
21,345, its own standard-cell power at TT full load from 13.32 to
11.85 mW, and the clock trees of both levels from 16.54 to 15.87 mW, by
`scripts/power_ratio.sh` on the locked workload. The top's clock hangs
the SRAM trunk and the register tree on the tile trunk's root, is
balanced on the global routes against the registers' mean expected
after extraction, and keeps the SRAMs' clock lead; each class of hold
endpoints is repaired to the specified 8 ps plus its measured fall; and
tile inputs with slow edges get a buffer beside their pin. The signed-off
release 1.2 is built from tag `v1.2`.

Release 1.2 replaced the hand-off views of release 1.1, which chip
integration could not use (Granby-VCVT Design Review, section 3). The
timing views of both levels are written from the sign-off constraints of
each mode, one corner a session, their checks, arcs and clock tree paths
measured by STA, and all 12 match STA of their level within 0.004 ps in
run P27. Plain SDCs for each mode and corner give the sign-off SDCs' port
slacks within 0.001 ps. The datasheet's tables of grid, bumps, pins,
clocks, freeze copies and port budgets are generated from the final
databases. The RTL and the outline are frozen (Granby-VCVT
Specification, section 12.1).

## Targets and results

The table below sets each target of the specification against the
figures of runs T12 (tile) and P27 (top), the `make signoff` of commit
7deebf0 from a clean clone beside the locked limits, and of its
`signoff run --record` at both levels. Run names refer to
`runs/index.rst`. Top figures rest on the tile's timing model and the
SRAM's typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | slack >= 0 at sign-off | tile +1.9 ps; top +22.8 ps; flat +1.9 ps (inside the tiles) | T12, P27 |
| Hold | slack >= 0 at every corner | tile +3.9 ps at FF; top +5.7 ps at FF, +8.1 ps at TT, +15.0 ps at SS, on the tile's `func` views; flat +3.9 ps at FF, +12.3 ps at TT, +16.9 ps at SS, the same in `func` and `shift` | T12, P27 |
| Clock skew across both levels | at most 100 ps over every register and SRAM clock pin, flat | 78.4 ps at SS, 74.3 ps at TT, 77.2 ps at FF | P27 |
| Throughput, sustained workload | >= 99.9% of one wider-side vector a cycle | 100.0% (sign-off bench run `test=workload`) | T12, P27 |
| Latency, last source read to port register | <= 12 cycles | 11 for each of the 606 vectors whose bound the bench checks | bench run of 2026-12-20 |
| Cells per tile | about 24,000 (48,000 locked ceiling) | 13,883 at synthesis, 15,120 routed, SLOTS 4 | T12 |
| Top's own cells | about 16,000 (32,000 locked ceiling) | 15,243 at synthesis, 21,345 routed (release 1.2: 25,407); taps and fill not counted | P27 |
| Top's hold buffers (release 1.3) | at most 2,000 | 1,461 (release 1.2: 5,876) | P27 |
| Top's own standard-cell power (release 1.3) | at most 12.0 mW at TT full load, clock trees of both levels at most 16.54 mW | 11.85 mW (release 1.2: 13.32 mW); clock trees 15.87 mW (16.54 mW) | T12, P27 |
| Tile starting utilization | 58% | 57.7% at the floorplan, 62.8% routed | T12 |
| Channels between tiles | at most 12 um, buffers and routing only | 10.0 um, no logic (floorplan check on the routed top) | P27 |
| Outline | twice as wide as tall, frozen | 336.24 x 168.21 um (56,558.9 um2, goal at most 56,560) | P27 |
| Routing layers | M1-M6 tile, M1-M7 top, M8-M9 supply | as targeted on both routed databases (floorplan check) | T12, P27 |
| SLVT share | at most 28% per level | tile 1.76%, top 0.57% (routed netlists) | T12, P27 |
| Static IR drop | 3% (tile 1.0%, top 2.0%) | tile 0.42% (2.9 mV); top VDD 1.429% (10.0 mV), VSS 1.259%, fed at the micro-bumps | T12, P27 |
| Idle standard-cell power | at most 15% of full load | whole block 4.67% at TT (2.73 of 58.59 mW), 6.93% at SS (3.32 of 47.89 mW); standard cells, SRAMs left out | P27 |
| Timing views against STA of their level | within the tolerances of the specification, section 11.4 (2 ps, 0.5 fF) | 12 views pass, largest difference 0.004 ps | T12, P27 |
| Plain SDCs against the sign-off SDCs | port slacks within 1 ps, no warning when read | 12 SDCs pass, largest difference 0.001 ps | T12, P27 |
| Flat timing, `func` and `shift` | slack >= 0 at SS, TT and FF, every register clocked | `func` hold +16.9 / +12.3 / +3.9 ps, `shift` the same, setup at least +1.9 ps | P27 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed) after `--record`, `lock` judged, `signoff/pending` empty; from one `make signoff` on a clean clone of commit 7deebf0; `--release` passes at both levels | T12, P27 |

The plan estimated 24,000 cells per tile. The complete tile at the
largest accepted `SLOTS` (4) synthesizes to 13,883 cells, so `SLOTS` is
set to 4 and the tile outline follows from the real cell area
(30.78 x 98.28 um). No logic was added to reach the estimate.

## Hand-off views

`make handoff` collects the views of both levels in `build/handoff/`.
The views of release 1.3 are those of runs T12 and P27, the `make
signoff` of commit 7deebf0, and their checksums are listed in
`runs/r15_release_1_3.rst`, section 7. Each view and the target it is
held to are listed below.

| View | Files | Target | Held by |
|---|---|---|---|
| Layout | `final.gds` (the top's with the tile's GDS) | SIGNOFF PASS at its level | `signoff run` |
| Abstract | `vcvt.lef`, `vcvt_tile.lef` | the final database's outline and pins | `signoff run` (macros) |
| Timing views | `vcvt_func_ss.lib` to `vcvt_shift_ff.lib`, `vcvt_tile_func_ss.lib` to `vcvt_tile_shift_ff.lib` | every check, arc, clock tree path and pin capacitance within the tolerances of the specification, section 11.4, of STA of the final netlist and SPEF | `scripts/model_check.sh`, 12 checks in `make signoff` |
| Netlist and parasitics | `final.v`, `final.spef` | the final database | `signoff run` (lvs, parasitics) |
| Sign-off SDCs | `vcvt_func.sdc`, `vcvt_shift.sdc`, and the tile's | the specification's budgets against the mean clock arrival | `signoff run` (timing) |
| Plain SDCs | `vcvt_func_ss.sdc` to `vcvt_shift_ff.sdc`, and the tile's | no warning in a fresh session, port slacks within 1 ps of the sign-off SDCs | `scripts/check_handoff_sdc.sh` in `make signoff` |
| Datasheet tables | `doc/tables/*.rst` | equal to the tables regenerated from the final databases | `scripts/datasheet_tables.py check` in `make signoff` |

The tile's `func` and `shift` views take every input check at a 15 ps
data slew, as scalars. The top's global route stage buffers the tile
inputs whose edges are slow, and in run P27 they see at most 192.2 ps at
SS (`scripts/tile_input_slews.tcl`); flat timing times them with their
real slews, but no sign-off judges a slew at a view pin (Granby-VCVT
Specification, section 11.4).

The tile's flow views (`vcvt_tile_ss.lib`, `_tt`, `_ff`) are written from
the flow constraints as in release 1.1. From release 1.3 the top's flow
reads the `func` views instead, and the flow views serve only
`tests/model` as views that the model check must reject. They are not
handed off.

## Release 1.3

Release 1.3 is the commit that adds this section, tagged `v1.3`. It
differs from commit 7deebf0 only in documents, run records, the five
datasheet tables in `doc/tables/` generated from the release run (the
four that the datasheet table check covers and the port budgets),
`scripts/tile_input_slews.tcl` (a measuring script that no stage or
check runs), the STA session that it shares with `scripts/top_table.tcl`
(`scripts/top_sta_open.tcl`, which gives that table unchanged on P27),
the run names in `scripts/port_budgets.py`, and the rows of
`runs/signoff.csv`, which `signoff run --record` rewrote. Its views are
those of runs T12 and P27, one `make signoff THREADS=14` on a clean
clone of commit 7deebf0 beside the locked limits and testbench, with an
empty build folder (`runs/r15_release_1_3.rst`). The tile was rebuilt
by that run from the same RTL and flow as release 1.2 and gave the same
netlist. The sign-off command gives:

| Level | `signoff run` (make signoff) | `signoff run --record` | `signoff run --release` |
|---|---|---|---|
| `vcvt_tile` | SIGNOFF PASS, 28 passed (T12) | SIGNOFF PASS, 27 passed, `record` not applicable (it writes) | SIGNOFF PASS, 28 passed |
| `vcvt` | SIGNOFF FAIL, 29 passed, `record` failed: cell area 3,119 um2 against 3,397.9 recorded, wire length 330,739 um against 345,600 (P27) | SIGNOFF PASS, 29 passed, `record` not applicable (it writes) | SIGNOFF PASS, 30 passed |

Of the 29 checks of `make signoff`, 27 passed in the run: the tile's
sign-off, the model check of the 12 timing views, the plain SDC check,
flat timing in `func` and `shift` at SS, TT and FF, the Vt share, idle
power, floorplan, scan shift and four-state reset simulations. The top's
sign-off failed on the `record` class alone, as above, since release
1.3 cuts the top's area on purpose. The datasheet table check failed on
the four tables that the new clock tree and netlist change (clock
arrivals, clock views, freeze copies, freeze budget); `make tables`
generated them from the same build, they are committed in `doc/tables/`,
and `scripts/datasheet_tables.py check` then passed on that build, 9 of
9.

Against release 1.2 (P14), with the targets of release 1.3:

| Figure | P14 (release 1.2) | P27 (release 1.3) | Target |
|---|---|---|---|
| Top hold buffers | 5,876 | 1,461 | at most 2,000 |
| Top's own cells, no taps or fill | 25,407 | 21,345 | at most 21,500 |
| Top's own standard-cell power, TT full load | 13.32 mW | 11.85 mW | at most 12.0 mW |
| Clock trees of both levels, TT full load | 16.54 mW | 15.87 mW | at most 16.54 mW |
| Idle power, TT | 5.05% | 4.67% | at most 15% |
| Top setup at SS | +35.1 ps | +22.8 ps | at least 0 |
| Top hold at FF, TT, SS | +2.2, +4.3, +5.1 ps | +5.7, +8.1, +15.0 ps | at least 0 |
| Flat hold at FF, TT, SS | +1.2, +4.3, +5.1 ps | +3.9, +12.3, +16.9 ps | at least 0 |
| Flat clock spread at SS, TT, FF | 67.9, 53.0, 56.7 ps | 78.4, 74.3, 77.2 ps | at most 100 ps |
| Port skew of `clk` at SS | 43.0 ps | 29.7 ps | at most 46.9 ps |
| Static IR drop, top VDD | 1.497% | 1.429% | at most 2.0% |

**Release 1.3 is signed off** at both levels. The integration datasheet
`doc/integration.rst` carries the figures of runs T12 and P27, and its
tables in `doc/tables/` are generated from those databases. The top's
insertion delay moved with the new tree: its `func` views give `clk`
tree paths of 357.4 to 520.0 ps at SS (release 1.2: 367.8 to 537.9 ps),
listed in the datasheet, section 5. Every top figure that rests on the
SRAM's typical-only view is an estimate. What stays open is listed in
the run record, section 8: the tile's views still take every input check
at a 15 ps data slew, which the top's buffers bound but no sign-off
judges; the ECO's routing retry holds about 39 GB at its peak; and the
ECO repairs no slew on the routed wires.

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
| `make final-top` | top clock tree with a clock port buffer, the tile trunk's root as the spine of the register tree and the SRAM trunk, leaf buffers moved onto their registers, wide leaves split, far leaves hung on the register tree's root behind repeaters, clock-gate groups, far leaves and trunks balanced on placement and on global routes, buffers beside slow tile inputs, global and detailed routing, hold ECO timed at the top and flat on the extracted routes, fill, extraction, final database and GDS with the tile's GDS |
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
| `scripts/` | the floorplan and scan target check, flat timing across both levels, the model check, the plain SDCs and their check, the datasheet tables, the kit Liberty reader that these STA scripts share, the Vt share, the idle power ratio and breakdown, the bump feed points, the cell breakdown, the tile input slews, the SRAM Liberty copy, the fit of the top's wire estimates to its extraction |
| `doc/` | specification, interface, integration datasheet, design review and verification |
| `runs/` | the run table and the records of the runs that decided something |
