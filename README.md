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

![Placed top level: eight tiles in one row, the SRAMs in the north band, the pack crossbar in the south band](runs/vcvt_place.png)

**Status: not signed off.** The lane tile `vcvt_tile` is routed and its
full sign-off run ends SIGNOFF PASS (run T5). The top `vcvt` is carried
through placement at full size. The top has no clock tree, routing or
sign-off run yet, and the RTL is not frozen. The open items stand in
`signoff/pending` and in the table below.

## Targets and results

The table below sets each target of the specification against the latest
measured figure and the run that gave it. Run names refer to
`runs/index.rst`. Placement figures use ideal clocks and estimated wires,
and the top's rest on the tile's placed timing view and the SRAM's
typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | slack >= 0 at sign-off | +1.9 ps after extraction (-5.7 ps at placement) | T5 (T3) |
| Setup at SS, top | slack >= 0 at sign-off; -47 ps allowed at placement | -28.2 ps at placement, with scan chains (estimate) | P4 |
| Hold at FF | slack >= 0 | tile +3.9 ps in both modes; top not run | T5 |
| Throughput, sustained workload | >= 99.9% of one wider-side vector a cycle | 100.0% (3,003 vectors in 3,003 cycles) | bench run `test=workload` |
| Latency, last source read to port register | <= 12 cycles | 11 | every bench run |
| Cells per tile | about 24,000 (48,000 locked ceiling) | 13,883 at synthesis, SLOTS 4 | T3 |
| Top's own cells | about 16,000 (32,000 locked ceiling) | 15,250 at synthesis | P4 |
| Tile starting utilization | 58% | 57.7% at the floorplan, 60.5% after placement | T3 |
| Channels between tiles | at most 12 um, buffers and routing only | 9.97 um, no logic (floorplan check) | P4 |
| Outline | twice as wide as tall | 336.24 x 168.21 um (1.999) | P4 |
| Routing layers | M1-M6 tile, M1-M7 top, M8-M9 supply | set in the flow, checked by `scripts/check_floorplan.tcl` | P4 |
| SLVT share | at most 28% per level | 0% at synthesis (no SLVT cell mapped) | T3, P4 |
| Static IR drop | 3% (tile 1.0%, top 2.0%) | tile 0.42%; top not run | T5 |
| Idle standard-cell power | at most 15% of full load | not measured; tile workload power 6.48 mW at TT | T5 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: lock, design, bench, mutants and coverage (100% lines, 99.2% branches) pass, full run not made | T5, CI |

The plan estimated 24,000 cells per tile. The complete tile at the
largest accepted `SLOTS` (4) synthesizes to 13,883 cells, so `SLOTS` is
set to 4 and the tile outline follows from the real cell area
(30.78 x 98.28 um). No logic was added to reach the estimate.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

The test command is:

    make test

It runs the reference model's tests, the tile unit bench at `SLOTS` 4 and
2, and the four-state reset simulation. `.ci/run` calls it and adds
`signoff run --only lock,design,bench,mutants` at both levels (with
coverage at the top), the tile's
flow through global placement, `signoff run --early` on both levels and
the floorplan target check.

The implementation flow is driven by make. Each stage saves a database
under `build/` and reruns only when the content of its inputs changes.

| Target | Result |
|---|---|
| `make place-tile` | tile synthesis, scan swap, floorplan, grid, placement |
| `make final-tile` | tile clock tree, routing, fill, extraction, final database and GDS |
| `make abstract-tile` | tile LEF, and one Liberty model a corner from the routed tile, each in a session of its own |
| `make place-top` | top synthesis, scan swap, floorplan, grid, placement |
| `make final-top` | top clock tree and macro trunks, global and detailed routing, fill, extraction, final database and GDS with the tile's GDS |
| `make abstract-top` | top LEF and Liberty models (estimates, since they rest on the SRAM's typical view) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF and the `func` and `shift` SDCs |
| `make signoff` | everything above, then `signoff run` at both levels and the project's own scripts, with a PASS or FAIL line for each in `build/checks/` |
| `make flat-test` | the flat timing script on three bad inputs, each of which must fail |
| `make scan-sim` | shift simulation through every chain of the placed tile and top netlists |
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
| `flow/` | the Tcl flow: synthesis, scan, floorplan, power grid, placement, and the tile's clock tree, routing and final stages |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the floorplan and scan target check, the SRAM Liberty copy |
| `doc/` | specification, interface, design review and verification |
| `runs/` | the run table and the records of the runs that decided something |
