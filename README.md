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

![Routed top level: eight tiles in one row and the staging SRAMs along the north edge, with fill cells between them](runs/vcvt_final.png)

**Status: not signed off.** The lane tile `vcvt_tile` is routed and its
full sign-off run ends SIGNOFF PASS (run T5, rebuilt by make in run P5
with the same DEF and passed again). The top `vcvt` is routed with no
router violation, streamed to GDS with the tile's GDS, and its full
sign-off run ends SIGNOFF OPEN (run P5). It misses hold at the SRAM
inputs and the reset pin, clock-pin slew and port skew at a few registers
beside the tiles, and slew at 12 input-buffer pins. The project's flat
timing finds a clock spread of 136 ps across both levels at SS. Every
miss stands with its figure in `signoff/pending`. The RTL and the outline
are frozen (`doc/specification.rst`, section 12.1).

## Targets and results

The table below sets each target of the specification against the latest
measured figure and the run that gave it. Run names refer to
`runs/index.rst`. Top figures rest on the tile's timing model and the
SRAM's typical-only view, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS | slack >= 0 at sign-off | tile +1.9 ps; top +21.6 ps; flat +1.9 ps | T5, P5 |
| Hold at FF | slack >= 0 | tile +3.9 ps; top -28.1 ps (222 endpoints, mostly SRAM write data); flat -28.1 ps | T5, P5 |
| Clock skew across both levels | at most 100 ps over every register and SRAM clock pin, flat | 136.0 ps at SS, 94.0 ps at FF (flat timing) | P5 |
| Throughput, sustained workload | >= 99.9% of one wider-side vector a cycle | 100.0% (3,003 vectors in 3,003 cycles) | bench run `test=workload` |
| Latency, last source read to port register | <= 12 cycles | 11 | every bench run |
| Cells per tile | about 24,000 (48,000 locked ceiling) | 13,883 at synthesis, 15,120 routed, SLOTS 4 | T5 |
| Top's own cells | about 16,000 (32,000 locked ceiling) | 15,250 at synthesis, 24,144 routed | P5 |
| Tile starting utilization | 58% | 57.7% at the floorplan, 62.8% routed | T5 |
| Channels between tiles | at most 12 um, buffers and routing only | 9.97 um, no logic (floorplan check on the routed top) | P5 |
| Outline | twice as wide as tall | 336.24 x 168.21 um (1.999), frozen | P5 |
| Routing layers | M1-M6 tile, M1-M7 top, M8-M9 supply | as targeted on both routed databases (floorplan check) | P5 |
| SLVT share | at most 28% per level | tile 1.76%, top 0.09% (routed netlists) | P5 |
| Static IR drop | 3% (tile 1.0%, top 2.0%) | tile 0.42%; top 1.74% (12.2 mV), each tile drawing its own run's 6.48 mW | T5, P5 |
| Idle standard-cell power | at most 15% of full load | whole block 4.20% at TT (2.45 of 58.46 mW), 6.41% at SS (3.06 of 47.73 mW); tile alone 0.21% and 2.23% | P5 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF OPEN, every miss listed in `signoff/pending` | T5, P5 |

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

It runs the reference model's tests, the Vt share script's tests, the
tile unit bench at `SLOTS` 4 and 2, and the four-state reset simulation.
`.ci/run` calls it and adds
`signoff run --only lock,design,bench,mutants,coverage` at both levels,
the tile's flow through global placement, `signoff run --early` on both levels and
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
| `make signoff` | everything above, then `signoff run` at both levels and the project's own scripts, with a PASS or FAIL line for each in `build/checks/`; not yet run as one command (run P5 ran its parts one by one) |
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
| `flow/` | the Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, final stage and views, per level |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the floorplan and scan target check, flat timing across both levels, the Vt share, the idle power ratio, the SRAM Liberty copy |
| `doc/` | specification, interface, design review and verification |
| `runs/` | the run table and the records of the runs that decided something |
