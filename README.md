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

**Status: release 1.3 signed off; main not signed off.** Release 1.3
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
keeps its buffers out of the tile row, and clock buffers placed by the
ECO at register clock pins near sign-off's slew and port skew limits.
Main's layout is runs T14 and P34 (`runs/r17_apb_reset.rst`, sections 5
and 6): P34 reran the top's ECO and every later step by `make signoff
THREADS=14` of commit 45d657c on a copy of P33's build folder, whose
earlier stages come from `make signoff` of commits 3d27039 and cf96fa2,
so it was not rebuilt from an empty folder. `signoff run` ends SIGNOFF
PASS at `vcvt_tile` and, after `signoff run --record` took the figures
that main moves, at `vcvt` (setup +12.2 ps at SS, hold +1.1 ps at FF).
Main is still not signed off, because two project checks of `make
signoff` fail on P34 and stand in `signoff/pending`. Flat, the clock
arrivals of both levels spread over 103.6 ps at SS against 100, and the
top's placement put 4 logic cells in the channel between tiles 3 and 4.
The hierarchical check, which failed on P34 because the flat sessions
dropped the tile's coupling capacitance at its port nodes, passes on
P34 with main's flat scripts (`runs/r17_apb_reset.rst`, section 7).
Main's ECO stage now also delays the SRAM trunk and moves logic cells
out of the channels. Trial P36 ran it on P34's routed database through
the final stage only (section 8 of the same record): flat at SS the
spread fell to 84.9 ps and the floorplan check passed, but hold at FF
reads -1.8 ps on three scan-in pins after the ECO's own routing, so
P34 stays main's layout. The [release notes](doc/release_notes.rst) give the build,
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

Main's run P34 (section 6 of `runs/r17_apb_reset.rst`) reads setup
+12.2 ps at SS and hold +1.1 ps at FF at the top in sign-off, port skew
34.6 ps against 46.9 and clock pin slew 47.3 ps at TT against 60, with
4 clock buffers and 7 hold buffers placed by its ECO, and 84.832 mW of
power. Its tile, T14, gives T12's figures. Flat, its setup is +1.9 ps
and its hold +9.5 ps at SS, but the clock arrivals of both levels spread
over 103.6 ps, which P33 already read. Of `make signoff`'s project
checks on P34, the 12 model checks passed, as did flat timing at FF and
TT; the remaining checks are listed in section 6 of the run record.

## Open items

The items below are open on main. The run records of P27, P30 and P34
(`runs/r15_release_1_3.rst`, `runs/r16_table_views.rst` and
`runs/r17_apb_reset.rst`, each in its last section) list them with the
smaller ones.

- Flat at SS, the clock arrivals of both levels spread over 103.6 ps
  against the specification's 100 ps (P33, P34). The SRAM clock pins
  come first (420.4 ps) and the registers of tiles 2 and 3 last
  (524.0 ps). Main's ECO stage now delays the SRAM trunk by a buffer
  ahead of its root, which gave 84.9 ps in trial P36; a buffer at each
  SRAM instead widened the spread to 107.0 ps in trial P35.
- The top's placement of main's netlist put 4 logic cells in the
  channel between tiles 3 and 4, where only buffers and routing may
  stand (P31 to P34). Main's ECO stage moves them out, and the
  floorplan check passed on trials P35 and P36.
- The ECO repairs hold on its own extraction before it reroutes the
  clock nets of the cells it changes. In P35 and P36 that rerouting took
  three scan-in pins of `u_pack` to -1.8 ps of hold at FF, which P34
  holds at +1.1 ps. A hold pass on the routed ECO database is still to be added.
- Main's layout was not rebuilt from an empty build folder.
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
| `make final-tile`, `make final-top` | clock tree, global and detailed routing, hold ECO, fill, extraction, final database and GDS of one level |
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
