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

![Routed top level: eight tiles in one row and the staging SRAMs along the north edge](runs/vcvt_final_p37.png)

**Status: release 1.3 signed off; main's layout P37 passes sign-off.** Release 1.3
(tag `v1.3`) comes from one `make signoff THREADS=14` on a clean clone
of commit 7deebf0, beside the locked limits and testbench (runs T12 and
P27). That run ends SIGNOFF PASS at `vcvt_tile`, and the top ends
SIGNOFF PASS on the same build once `signoff run --record` has taken the
figures that release 1.3 moves. `signoff run --release` passes at both
levels.

Release 1.3 has a functional fault that main mends: an APB reset while a
seed update waits for the op in progress loses the automatic DEFAULTS
update, and a STATUS read completing at Er+4 reads busy 0 before the
core has taken it (`runs/r17_apb_reset.rst`, section 2). Main also
carries the table timing views of release 1.4, a top clock tree that
keeps its buffers out of the tile row, an ECO that places clock buffers
at register clock pins near sign-off's slew and port skew limits,
delays the SRAM trunk and moves logic out of the channels, and a hold
stage on the ECO's routed and extracted database. Main's layout is runs
T14 and P37 (`runs/r18_top_hold.rst`). P37 ran the hold stage and every
later step of commit e46bb13 on the build folder of trial P36, whose
ECO is that of commit 543a976 on P34's routed database, and whose
earlier stages come from `make signoff` of commits 3d27039 and cf96fa2,
so it was not rebuilt from an empty folder. `signoff run` ends SIGNOFF
PASS at both levels on P37 without `--record` (top: setup +7.3 ps at
SS, hold +5.2 ps at FF), and every other check of `make signoff`, run
from its recipe lines, passes on it, so `signoff/pending` is empty. The [release notes](doc/release_notes.rst) give the build,
verdicts and figures of every release.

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

Main's run P37 (`runs/r18_top_hold.rst`, sections 3 and 4) reads setup
+7.3 ps at SS and hold +5.2 ps at FF, +11.5 ps at TT and +18.3 ps at SS
at the top in sign-off, clock skew 70.9 ps, port skew 34.7 ps against
46.9 and clock pin slew 47.3 ps at TT against 60, and 84.833 mW of
power. Its tile, T14, gives T12's figures. Flat, its setup is +1.9 ps
at SS, its hold +3.9 ps at FF (inside the tiles), +11.5 ps at TT and
+18.3 ps at SS in both modes, and the clock arrivals of both levels
spread over 84.9, 78.4 and 75.3 ps at SS, TT and FF.

## Open items

The items below are open on main. The run records of P27, P30, P34 and
P37 (`runs/r15_release_1_3.rst`, `runs/r16_table_views.rst`,
`runs/r17_apb_reset.rst` and `runs/r18_top_hold.rst`, each in its last
section) list them with the smaller ones.

- Main's layout was not rebuilt from an empty build folder: P37's
  stages up to the ECO come from earlier commits' runs in the same
  folder (`runs/r18_top_hold.rst`, section 3).
- The hold stage's buffer loop repeats the ECO stage's; they are to be
  merged when the ECO stage runs again.
- Writes to COMMAND or a SEED register that complete at Er+4 after an
  APB reset are not tested.
- The ECO repairs no slew on the routed wires.

## Hand-off views

`make handoff` collects the views of both levels in `build/handoff/`.
The views of release 1.3 are those of runs T12 and P27, and their
checksums are listed in `runs/r15_release_1_3.rst`, section 7. Each view
and the target it is held to are listed below.

| View | Files | Target | Held by |
|---|---|---|---|
| Layout | `final.gds` (the top's with the tile's GDS) | SIGNOFF PASS at its level | `signoff run` |
| Abstract | `vcvt.lef`, `vcvt_tile.lef` | the final database's outline and pins | `signoff run` (macros) |
| Timing views | `vcvt_func_ss.lib` to `vcvt_shift_ff.lib`, `vcvt_tile_func_ss.lib` to `vcvt_tile_shift_ff.lib` | every check, arc, clock tree path and pin capacitance within the tolerances of the specification, section 11.4, of STA of the final netlist and SPEF | `scripts/model_check.sh`, 12 checks in `make signoff` |
| Netlist and parasitics | `final.v`, `final.spef` | the final database | `signoff run` (lvs, parasitics) |
| Sign-off SDCs | `vcvt_func.sdc`, `vcvt_shift.sdc`, and the tile's | the specification's budgets against the mean clock arrival | `signoff run` (timing) |
| Plain SDCs | `vcvt_func_ss.sdc` to `vcvt_shift_ff.sdc`, and the tile's | no warning in a fresh session, port slacks within 1 ps of the sign-off SDCs | `scripts/check_handoff_sdc.sh` in `make signoff` |
| Datasheet tables | `doc/tables/*.rst` | equal to the tables regenerated from the final databases | `scripts/datasheet_tables.py check` in `make signoff` |

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), GNU make, Tcl (`tclsh`), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3
with pytest, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`scripts/layer_rc_fit.py`, which regenerates the top's wire estimates in
`flow/vcvt/layer_rc.tcl` from a routed top and its extraction, runs
under `openroad -python` and needs NumPy there.

The test command is:

    make test

It runs the tests of the reference model and of the Vt share and run
table scripts, the tile unit bench at `SLOTS` 4 and 2, and the
four-state reset simulation. `.ci/run` calls it and adds
`signoff run --only lock,design,bench,mutants,coverage` at both levels,
the top's synthesis, the tile's flow through global placement
(`make ci-flow`), `signoff run --early` on the tile's placed database
and the top's synthesized netlist, the floorplan target check and the
SRAM Liberty copy.

The flow is driven by make. Each stage saves a database under `build/`
and reruns only when the content of its inputs changes. The main
targets are listed below.

| Target | Result |
|---|---|
| `make place-tile`, `make place-top` | synthesis, scan swap, floorplan, power grid and placement of one level |
| `make final-tile`, `make final-top` | clock tree, global and detailed routing, hold ECO, at the top a hold stage on the ECO's routed database, fill, extraction, final database and GDS of one level |
| `make abstract-tile`, `make abstract-top` | LEF and the `func` and `shift` timing views of each corner, each written in a session of its own with its checks, arcs and clock tree paths measured by STA (the top's are estimates) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make signoff` | everything above, then `signoff run` at both levels and the project's own scripts, with a PASS or FAIL line for each in `build/checks/` |
| `make flat-test`, `make model-test`, `make handoff-test`, `make tables-test`, `make hier-flat-test` | the flat timing script, the model check, the plain SDC check, the datasheet table check and the hierarchical-against-flat table on bad inputs, each of which must fail |
| `make hier-flat` | the top's slack through the tile views beside flat timing at every tile pin within 50 ps of its limit |
| `make tables` | the datasheet tables regenerated from the final databases into `build/tables/` |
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
| `tests/` | generated bench cases, the four-state reset and scan shift simulations, the tests of the Vt share and run table scripts, and the bad-input tests of the flat timing, model, plain SDC and datasheet table scripts with their shared checks (`tests/assert.sh`) |
| `constraints/` | SDCs for the `func` and `shift` modes and for the flow, per level |
| `flow/` | the Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, final stage and views, per level |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the floorplan and scan target check, flat timing across both levels, the model check, the plain SDCs and their check, the datasheet tables, the kit Liberty reader that these STA scripts share, the Vt share, the idle power ratio and breakdown, the bump feed points, the cell breakdown, the tile input slews, the SRAM Liberty copy, the fit of the top's wire estimates to its extraction |
| `doc/` | specification, interface, integration datasheet, design review, verification and release notes |
| `runs/` | the run table and the records of the runs that decided something |
