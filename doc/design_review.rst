.. ======================================================================
   design_review.rst   Granby-VCVT plan review findings and status
   ======================================================================

#########################
Granby-VCVT Design Review
#########################

==============
1 First Review
==============

The plan was reviewed against the requirements before design work. The
review worked concrete cases through ordinary operation, limits and mode
changes, and budgets, and it kept only faults that it could show with a
failing case. Every finding and its fix is listed below. A status of
passed names the bench run, model test or check that was run on the
committed RTL or layout and passed. An open status says what has not been
run yet.

+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| ID     | Severity  | Failing case                       | Fix, or reason for none            | Covered by                     | Status           |
+========+===========+====================================+====================================+================================+==================+
| DR-1   | serious   | The LFSR stepped once per beat. An | Advance 64 steps once per          | Model self-test with one       | passed: bench    |
|        |           | E5M2 to E4M3 vector takes two      | wider-side vector, at its first    | stochastic stream at SLOTS 2   | stochastic,      |
|        |           | beats at SLOTS 4 and four at SLOTS | beat. Element i of n per lane      | and 4. Stochastic ops with 1,  | model tests      |
|        |           | 2, so it stepped 128 or 256 times  | takes 16 bits from bit 64i/n,      | 2, 4 and 8 elements per lane,  |                  |
|        |           | instead of 64, and the two builds  | wrapping at bit 63.                | bit for bit.                   |                  |
|        |           | gave different bits.               |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-2   | serious   | Back-to-back FP32 to E4M3 ops. The | Valid flags load on every unfrozen | Back-to-back 4:1 and 8:1 ops,  | passed: bench    |
|        |           | port stage loaded its valid flag   | edge. Only data registers use      | each (tag, index) counted once | groups           |
|        |           | only on an incoming valid, so      | valid-qualified gates.             | at the write port.             |                  |
|        |           | ``wp_valid`` stayed high through   |                                    |                                |                  |
|        |           | three bubbles and each vector was  |                                    |                                |                  |
|        |           | written four times.                |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-3   | serious   | Stage gates opened only on valid,  | Every gate enable includes reset.  | Gate-level sign-off simulation | passed: four-    |
|        |           | so reset never reached a gated     | Valid flags and the LFSR sit on a  | from random and all-ones       | state reset      |
|        |           | valid flag or an LFSR. From a      | branch clocked on every unfrozen   | states. Four-state reset       | simulation,      |
|        |           | random power-up state ``wp_valid`` | edge.                              | simulation (Icarus) with no    | gatesim at the   |
|        |           | could be X or high after reset,    |                                    | control output unknown after   | tile (T5)        |
|        |           | and a seed sent to an idle tile    |                                    | reset.                         |                  |
|        |           | was lost.                          |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-4   | serious   | An idle tile's root gate was still | The root gate's enable includes    | Bursts of one to four beats    | passed: bench    |
|        |           | closed when a beat reached its     | ``in_valid`` and reset.            | after idle gaps of 1 to 50     | groups           |
|        |           | inputs, so the lane-in edge was    |                                    | cycles, every result checked.  |                  |
|        |           | lost and every burst after idle    |                                    | The idle-power run shows the   |                  |
|        |           | lost its first beat.               |                                    | root gates closed.             |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-5   | serious   | ``rst_n`` fell while ``ld_valid``  | Three-flop reset synchronizers in  | Each reset alone in            | passed: bench    |
|        |           | and ``ld_ready`` were high.        | each domain. The second flop       | mid-traffic, asserting that no | core_reset,      |
|        |           | ``ld_ready`` cleared only at the   | clears the port handshakes one     | handshake completes during     | apb_reset        |
|        |           | next edge, where the transfer      | edge before the logic enters       | reset, and an access in the    |                  |
|        |           | completed and the buffer reset, so | reset.                             | first cycle after each reset.  |                  |
|        |           | the vector was accepted and lost.  |                                    |                                |                  |
|        |           | ``op_ready``, ``wp_valid`` and     |                                    |                                |                  |
|        |           | ``apb_pready`` behaved alike.      |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-6   | serious   | Each SRAM counted its Liberty      | The top's configuration names a    | Top sign-off power and IR-drop | passed: macro    |
|        |           | internal power (about 5.7 mW) on   | copy of the SRAM Liberty without   | runs, with each SRAM at 2.0 mW | power 69.2 mW    |
|        |           | top of the locked 2 mW, about 7.7  | internal power, made by a          | in the macro power figure.     | holds 8 x 2.0 mW |
|        |           | mW in all. Scaled by estimate,     | committed script, so 2 mW is each  |                                | (P6); IR 1.430%  |
|        |           | this pushed the north band past    | SRAM's whole power.                |                                | (P8) at bumps    |
|        |           | the top's 2.0% IR-drop share.      |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-7   | moderate  | The freeze relied on the SRAM      | The SRAM reads the in-flight entry | ``wp_ready`` dropped at every  | passed: bench    |
|        |           | holding its output with the read   | again on frozen edges, and an      | beat position of 1:1, 4:1, 1:4 | freeze           |
|        |           | enable low. The kit's model drives | entry is freed only once           | and 8-bit groups, and a freeze |                  |
|        |           | X there, so staging-out would load | staging-out has captured it. The   | long enough to fill all 128    |                  |
|        |           | X after a freeze.                  | project's SRAM model drives X like | entries.                       |                  |
|        |           |                                    | the kit's. SR-1 corrects the       |                                |                  |
|        |           |                                    | address used.                      |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-8   | moderate  | A seed applied at the feeder       | The seed travels as a beat of its  | Reseed with stochastic ops in  | passed: bench    |
|        |           | reached the LFSRs while an op's    | own between two ops and loads at   | flight. Every op uses one      | reseed           |
|        |           | beats were still on their way to   | the round stage. A zero seed loads | seed, the change falls between |                  |
|        |           | the round stage, so one op could   | the reset value.                   | ops, and STATUS.busy shows     |                  |
|        |           | mix two seeds, depending on APB    |                                    | when it applied. A zero seed.  |                  |
|        |           | timing.                            |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-9   | moderate  | FP32 470.0 to E4M3 with saturation | Overflow and saturation are        | Directed cases at the largest  | passed: bench    |
|        |           | passed the range check before      | decided after rounding, against    | finite value of every          | directed, model  |
|        |           | rounding and then rounded to the   | each format's largest finite code. | destination, both rounding     | tests            |
|        |           | NaN code 0x7F instead of 448. With |                                    | modes, saturation on and off.  |                  |
|        |           | stochastic rounding the result     |                                    |                                |                  |
|        |           | depended on the random bits.       |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-10  | moderate  | A reserved format code had no      | Reserved codes count as 64 bits    | Reserved ops between normal    | passed: bench    |
|        |           | width, so the group size was       | wide. DEFAULTS accepts only        | ops, with vector accounting    | reserved, apb    |
|        |           | undefined and every later op could | defined codes.                     | and the sticky error bit. An   |                  |
|        |           | read the wrong vectors. APB        |                                    | APB write of a reserved        |                  |
|        |           | defaults of 2 or 3 were undefined. |                                    | default.                       |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-11  | moderate  | Shift mode held ``scan_en``, the   | The flow's constraints leave       | Sign-off timing in shift mode  | passed: make     |
|        |           | test enable of every clock gate,   | ``scan_en`` and ``scan_mode``      | at every corner, both levels.  | signoff at both  |
|        |           | at 1. The gate then passes every   | free. Each mode's sign-off         | Flat shift timing at SS, TT    | levels (T7 and   |
|        |           | edge, but OpenSTA passes no rising | constraints hold them by case      | and FF, which fails on an      | P12); flat shift |
|        |           | edge through the kit's ICG with SE | analysis. Flat shift timing moves  | unclocked register or an       | at SS, TT and FF |
|        |           | held at 1, so the flow repaired no | the case of ``scan_en`` from the   | unconstrained endpoint.        | on T7 and P12    |
|        |           | shift hold behind the gates and    | port to the scan flip-flops' SE    |                                |                  |
|        |           | sign-off found the misses first.   | pins and leaves the gates' SE pins |                                |                  |
|        |           | With the case on the port, all     | free.                              |                                |                  |
|        |           | 1,426 register clock pins of the   |                                    |                                |                  |
|        |           | tile (T7) see no rising edge at FF |                                    |                                |                  |
|        |           | and 2,760 endpoints are            |                                    |                                |                  |
|        |           | unconstrained.                     |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-12  | minor     | Port budgets existed in one mode   | The ``scan_`` ports get 40% of     | ``signoff run --early`` at     | passed: signoff  |
|        |           | only, while ``scan_out`` switches  | their clock in both modes, and     | both levels in CI.             | --early at both  |
|        |           | in ``func`` mode and the port      | every port 40% in ``shift`` mode.  |                                | levels           |
|        |           | registers drive ``wp_`` in         |                                    |                                |                  |
|        |           | ``shift`` mode, so some ports had  |                                    |                                |                  |
|        |           | no budget.                         |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-13  | minor     | Counted from its first read, a 4:1 | Latency counts from the read of a  | Latency of every destination   | passed: latency  |
|        |           | narrowing takes 14 cycles to the   | destination vector's last source   | vector measured and asserted   | bound in every   |
|        |           | write port and an 8:1 narrowing    | vector, which gives 11 cycles.     | at most 12 by that count.      | bench run        |
|        |           | 18, against the 12 that the        |                                    |                                |                  |
|        |           | scoreboard allows.                 |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-14  | minor     | Widening with a scale is not       | Widening is exact at scale 0. Any  | Directed cases at scale 127    | passed: bench    |
|        |           | exact. FP16 65504 to FP32 at scale | other scale, and any float to      | and -128 for every format      | directed         |
|        |           | 127 overflows, and INT16 3 to      | integer conversion, rounds and     | pair.                          |                  |
|        |           | INT32 at scale -1 is 1.5.          | saturates like a narrowing.        |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-15  | minor     | Mirroring cannot turn the SRAM's   | Each SRAM stands at one side of    | Floorplan check of macro       | passed:          |
|        |           | pin edge toward the feeder south   | its column with its pin edge, a    | orientation and pin-edge side. | floorplan check, |
|        |           | of it.                             | 33.6 um edge, facing the column's  | Layout picture.                | macros           |
|        |           |                                    | logic.                             |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| DR-16  | none      | The locked cell ceilings (48,000   | No change. The ceiling guards      | Cell count of each level at    | passed: counts   |
|        |           | per tile, 32,000 for the top) are  | against runaway synthesis, because | every synthesis in the runs    | in the run table |
|        |           | twice the estimates, so the size   | synthesis settings alone move the  | table, against 24,000 and      |                  |
|        |           | check would pass a design twice    | count by half. The target is the   | 16,000.                        |                  |
|        |           | the estimated size.                | estimate, reached with SLOTS and   |                                |                  |
|        |           |                                    | reported per level.                |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+

===============
2 Second Review
===============

The plan was reviewed again after the fixes above, in the same way. The
six cases it found are listed below, and the Granby-VCVT Specification,
section 13, describes the changes.

+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| ID     | Severity  | Failing case                       | Fix, or reason for none            | Covered by                     | Status           |
+========+===========+====================================+====================================+================================+==================+
| SR-1   | serious   | A freeze after the SRAM sampled    | A second register keeps the        | Freeze at every beat position  | passed: bench    |
|        |           | entry A found the read stage       | address of the entry in flight and | of every group kind.           | freeze           |
|        |           | already advanced to B. Holding     | drives the SRAM on frozen edges.   |                                |                  |
|        |           | that stage made the SRAM read B on |                                    |                                |                  |
|        |           | the frozen edges, so staging-out   |                                    |                                |                  |
|        |           | captured B in place of A, and one  |                                    |                                |                  |
|        |           | vector was lost and another        |                                    |                                |                  |
|        |           | duplicated.                        |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| SR-2   | serious   | A core reset while ``wp_ready``    | Reset overrides freeze in every    | Core reset with ``wp_ready``   | passed: bench    |
|        |           | was low cleared neither the valid  | enable at both levels.             | held low throughout.           | core_reset,      |
|        |           | flags nor the LFSRs, because they  |                                    |                                | four-state reset |
|        |           | load only on unfrozen edges.       |                                    |                                | simulation       |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| SR-3   | moderate  | The top's IR-drop run had no       | Each tile's measured full-load     | Top sign-off IR-drop run.      | passed: each     |
|        |           | stated current for the eight       | power is placed at its M6 supply   |                                | tile draws its   |
|        |           | tiles, which are macros there.     | pins in the top's IR-drop run.     |                                | run's 6.48 mW    |
|        |           | Only the SRAMs had a stated 2 mW,  |                                    |                                | (T7); IR 1.504%  |
|        |           | so the run could pass without the  |                                    |                                | at VDD (P12)     |
|        |           | tiles' load.                       |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| SR-4   | moderate  | An APB reset during a seed update  | The payload registers have no      | APB reset at every phase of a  | passed: bench    |
|        |           | could load a corrupted seed or     | reset and load only while request  | pending seed update.           | apb_reset        |
|        |           | lose the update.                   | and acknowledge are low. The core  |                                |                  |
|        |           |                                    | copies the payload as soon as it   |                                |                  |
|        |           |                                    | sees the request.                  |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| SR-5   | moderate  | After a core-only reset the        | The APB side sends its defaults    | Ops with rounding and          | passed: bench    |
|        |           | default modes in use could differ  | again after every reset, before    | saturation code 2 after a      | core_reset       |
|        |           | from those that APB reads.         | any op uses them.                  | core-only reset.               |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| SR-6   | moderate  | Results for NaN, infinity and      | A table of results per kind of     | Directed cases for every       | passed: bench    |
|        |           | overflow without saturation were   | destination, with saturation on    | special input and overflow.    | directed, model  |
|        |           | undefined, notably for integer     | and off.                           | Model tests.                   | tests            |
|        |           | destinations.                      |                                    |                                |                  |
|        |           |                                    |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+

================================
3 Hand-off Review of Release 1.1
================================

Release 1.1 was read once more as chip integration would read its
hand-off: the README, the integration datasheet, the specification's
floorplan, clock and power sections, the constraints, the sign-off
configurations, the flow scripts and the run records. No flow was run
for that reading. Its five findings are listed below. Release 1.2 takes
the fixes, and ``runs/r10_handoff_views.rst`` records the checks run on
the final databases of runs T7 and P12. The release run of 1.2, one
``make signoff`` from a clean checkout (runs T8 and P14,
``runs/r11_release_1_2.rst``), ran every one of those checks again.

+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| ID     | Severity  | Failing case                       | Fix, or reason for none            | Covered by                     | Status           |
+========+===========+====================================+====================================+================================+==================+
| HR-1   | serious   | The timing views could not serve   | Views for each mode, written from  | Model check of every view at   | passed: 12 views |
|        |           | chip STA. The top's view had a     | the sign-off constraints without   | SS, TT and FF, both levels and | in the release   |
|        |           | maximum rising clock tree path at  | the clock driver and the input     | both modes, in make signoff,   | run (T8, P14,    |
|        |           | clk of 278.3 ps against a minimum  | load. The checks, both clock-to-   | with the tolerances of the     | r11)             |
|        |           | of 387.1 ps at SS. The tile's view | output arcs of each output and the | specification, section 11.4.   |                  |
|        |           | read input hold about 16 ps more   | clock tree paths are measured by   | tests/model on bad views.      |                  |
|        |           | kindly than the tile and carried   | STA of the same session, because   |                                |                  |
|        |           | the constraints' 10 fF input load  | the model writer ignores derates,  |                                |                  |
|        |           | in every pin. Both levels wrote    | keeps only the latest path and     |                                |                  |
|        |           | their views from the flow          | took the wrong clock tree extreme. |                                |                  |
|        |           | constraints.                       | The top's flow keeps the flow      |                                |                  |
|        |           |                                    | views, so its layout and repair    |                                |                  |
|        |           |                                    | margins stand (HR-3).              |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| HR-2   | serious   | The sign-off SDCs source the sign- | make handoff writes plain SDCs for | Plain SDC check in make        | passed: 12 SDCs  |
|        |           | off command's helper, and each     | each level, mode and corner, with  | signoff: no warning in a fresh | in the release   |
|        |           | port budget counts from a register | every budget as a delay from the   | session, the same timed ports, | run (P14, r11)   |
|        |           | picked as the file is read, so the | clock port that holds the picked   | port slacks within 1 ps of the |                  |
|        |           | chip could not read them.          | register's measured latency. The   | sign-off SDCs. tests/handoff   |                  |
|        |           |                                    | datasheet lists every port group's | on bad files.                  |                  |
|        |           |                                    | budget from the clock port.        |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| HR-3   | moderate  | The top carries 5,876 hold buffers | None in release 1.2. Release 1.3   | Cell breakdown, run table and  | passed: P27, the |
|        |           | against 15,007 synthesized cells.  | hangs the SRAM trunk and the       | power per run.                 | release run of   |
|        |           | Repair ran with hold margins of 42 | register tree on the tile trunk's  |                                | 1.3, has 1,461   |
|        |           | ps at the SRAM clock pins, 48 ps   | root, gives the top's flow the     |                                | hold buffers,    |
|        |           | at the tile pins and 16 ps at the  | func views and sets each class's   |                                | 21,345 cells,    |
|        |           | port registers, against 8 ps       | margin from 8 ps and its measured  |                                | 11.85 mW and     |
|        |           | specified, and tiles, SRAMs and    | fall (specification, sections 8.5  |                                | clock trees of   |
|        |           | far registers hang on separate     | and 11.5).                         |                                | 15.87 mW, all    |
|        |           | trunks with little common path.    |                                    |                                | four targets     |
|        |           |                                    |                                    |                                | met, and SIGNOFF |
|        |           |                                    |                                    |                                | PASS at both     |
|        |           |                                    |                                    |                                | levels (r15)     |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| HR-4   | serious   | Hold across both levels was judged | Flat timing at TT too, and in      | Flat func at SS, TT and FF and | passed: all six  |
|        |           | flat at SS and FF only, and shift  | shift at SS, TT and FF. In shift   | flat shift at SS, TT and FF in | in the release   |
|        |           | mode was never timed flat, on the  | the case of scan_en moves from the | make signoff. tests/flat on    | run (P14, r11)   |
|        |           | grounds that no edge passes the    | port to the scan flip-flops' SE    | seven bad inputs.              |                  |
|        |           | clock gates with scan_en at 1. In  | pins and the gates' SE pins stay   |                                |                  |
|        |           | silicon the gate passes every      | free. The flat script fails on an  |                                |                  |
|        |           | edge. OpenSTA, with SE held at 1   | unclocked register or an           |                                |                  |
|        |           | on the port, disables the arc that | unconstrained endpoint.            |                                |                  |
|        |           | carries the rising edge, so every  |                                    |                                |                  |
|        |           | register behind a gate is          |                                    |                                |                  |
|        |           | unclocked (1,426 of 1,426 in the   |                                    |                                |                  |
|        |           | tile at FF).                       |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| HR-5   | moderate  | The datasheet and specification    | The tables of grid, bumps, pins by | Datasheet table check in make  | passed: 9        |
|        |           | gave M8 and M9 at a 25 um pitch    | edge and layer, clock arrivals,    | signoff, which regenerates     | tables in the    |
|        |           | (built at 12.5 um), bumps on every | freeze copies and budget and port  | every table and fails on any   | release run      |
|        |           | other strap, copy trunks that were | budgets are generated from the     | difference. tests/tables on    | (P14, r11)       |
|        |           | removed, all wp_ready copies at    | final databases and views by       | bad inputs.                    |                  |
|        |           | the pin, and tile insertion delays | committed scripts. The             |                                |                  |
|        |           | that differ from the views.        | specification's freeze budget is   |                                |                  |
|        |           |                                    | recomputed on the copies as        |                                |                  |
|        |           |                                    | placed.                            |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+

================================
4 Review of the Release 1.3 Plan
================================

The plan of release 1.3, power and area recovery at the top (HR-3), was
read against the budgets before any run. Its five findings are listed
below with the fix taken into the plan. Run P20 (``runs/r13_top_eco_setup.rst``)
is the first run of that plan to reach sign-off. Run P24
(``runs/r14_release_1_3.rst``) met the plan's four targets and failed
the top's sign-off and flat timing. Run P27, the release run of 1.3
(``runs/r15_release_1_3.rst``), meets the four targets and ends SIGNOFF
PASS at both levels, and release 1.3 is declared from it.

+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| ID     | Severity  | Failing case                       | Fix, or reason for none            | Covered by                     | Status           |
+========+===========+====================================+====================================+================================+==================+
| PR-1   | serious   | The plan aligned each SRAM's clock | The SRAMs keep their lead. It is   | Run table of each top run      | passed: P27 lead |
|        |           | to its registers. The SRAM trunk   | set from the read-data setup at SS | (scripts/top_table.sh): SRAM   | 26.0 ps at SS    |
|        |           | is aimed ahead of the register     | and the SRAM input hold at FF      | read setup at SS and SRAM      | (aimed 43.3),    |
|        |           | window on purpose (specification,  | after extraction: 95 ps on         | input hold at FF, TT and SS    | read setup 455.3 |
|        |           | section 8.5): the lead gives hold  | placement estimates, and on the    | after extraction, and the SRAM | ps at SS, SRAM   |
|        |           | to the SRAM inputs and setup to    | global routes 43.3 ps on the       | lead.                          | input hold +6.2  |
|        |           | the read data. Aligning would take | registers' mean as expected after  |                                | ps at FF after   |
|        |           | about 40 ps of read setup at SS    | extraction, the lead that P20 gave |                                | the ECO (r15)    |
|        |           | and about 25 ps of hold at FF from | (specification, section 8.5).      |                                |                  |
|        |           | the SRAM inputs.                   |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| PR-2   | serious   | With margins cut to 8 ps plus a    | TT joins the hold scenes of the    | Top and flat hold at TT after  | passed: P27 top  |
|        |           | fall, thousands of endpoints sit   | global route stage and of the ECO, | the ECO in each run record;    | hold at TT +8.1  |
|        |           | near the ECO's 5 ps floor, which   | at the top and flat. Each class's  | release run: top sign-off and  | ps, flat +12.3   |
|        |           | it guaranteed at FF and SS only,   | margin is set at its worst corner. | flat func and shift at TT.     | ps in func and   |
|        |           | while TT was the top's tightest    | The global route stage repairs     |                                | shift, no        |
|        |           | hold corner (+4.3 ps in P14). The  | hold on endpoints inside the ECO's |                                | endpoint left    |
|        |           | ECO skips endpoints inside its     | setup guard, keeping 20 ps of      |                                | for setup by the |
|        |           | setup guard, and no stage was      | setup, and the ECO lists each      |                                | ECO (r15)        |
|        |           | named for them.                    | endpoint it leaves (specification, |                                |                  |
|        |           |                                    | section 11.5).                     |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| PR-3   | serious   | Moving the SRAM inputs' repair to  | The SRAM class stays in the global | Buffers placed by the ECO, its | passed: P27 ECO  |
|        |           | the routed database overloads the  | route stage. Its fall is measured  | routing iterations and         | 24 buffers at 24 |
|        |           | ECO: repair on routed wires at 8   | on the new tree, and the ECO stays | attempts in each run record.   | endpoints,       |
|        |           | ps (P5) began detailed routing     | at tens of buffers; a trial that   |                                | routed clean on  |
|        |           | with 363,337 markers, and the      | needs more fails at the ECO input. |                                | the retry after  |
|        |           | ECO's routing converged with 36    | The ECO's detailed routing is      |                                | DRT-1231 (r15)   |
|        |           | buffers and failed with 753.       | retried after DRT-1231 from the    |                                |                  |
|        |           |                                    | saved global routes with every     |                                |                  |
|        |           |                                    | wire removed.                      |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| PR-4   | serious   | The plan measured margins before   | The tree changes first, with the   | Margin derivation in the       | passed: margins  |
|        |           | replacing the clock tree, although | old margins (P15). The margins are | specification, section 11.5,   | set from P24's   |
|        |           | the falls move with the trunks,    | then set from the specified 8 ps   | from the named run.            | falls            |
|        |           | and its baseline left out repair's | plus each class's fall, with       |                                | (specification,  |
|        |           | own -hold_margin of 8 ps, so the   | -hold_margin counted in them, and  |                                | section 11.5);   |
|        |           | real targets were 50, 56, 24 and   | each class's fall is measured      |                                | P27 falls 29.8   |
|        |           | 16 ps.                             | again on a routed and extracted    |                                | ps (SRAM), 31.7  |
|        |           |                                    | run of the new tree.               |                                | ps (tile) and    |
|        |           |                                    |                                    |                                | 7.1 ps           |
|        |           |                                    |                                    |                                | (registers) at   |
|        |           |                                    |                                    |                                | FF (r15)         |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| PR-5   | serious   | The plan held tile insertion       | The tile's views are written at    | Run table of each top run; the | passed: P27 flat |
|        |           | delay, which the top cannot        | the middle of the slews that the   | release run's clock, model and | spread 78.4,     |
|        |           | change, and checked no clock limit | top's trunk gives the tile pins    | datasheet table checks.        | 74.3 and 77.2 ps |
|        |           | before sign-off. The tile's views  | (34, 36 and 40 ps at FF, TT and    |                                | at SS, TT and    |
|        |           | are written at one clock slew at   | SS). Port skew, tile pin slews and |                                | FF, port skew    |
|        |           | the tile pin, so a trunk that      | the top's mean register arrival    |                                | 29.7 ps, tile    |
|        |           | changes it goes unseen, and the    | per corner are in each run's       |                                | pin slews 33.4   |
|        |           | top's insertion delay is a         | table. A change of the top's       |                                | to 48.8 ps;      |
|        |           | hand-off figure.                   | insertion delay goes into the      |                                | datasheet tables |
|        |           |                                    | hand-off and the datasheet.        |                                | generated from   |
|        |           |                                    |                                    |                                | P27 (r15)        |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+

================================
5 Review of the Release 1.4 Plan
================================

The plan of release 1.4 gives the timing views tables over slew and
load. Its review found the four faults listed below, each with the fix
taken into the plan and the run or check that covers it.

+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| ID     | Severity  | Failing case                       | Fix, or reason for none            | Covered by                     | Status           |
+========+===========+====================================+====================================+================================+==================+
| VR-1   | serious   | The plan measured output arcs at   | Every load point is set before the | Model check at every load      | open: the model  |
|        |           | several loads in one session.      | first timing of its session, or    | index. A model test whose view | check at every   |
|        |           | OpenSTA times a load set after the | the SPEF is read again after it,   | has a flattened load axis.     | load index and   |
|        |           | session's first timing wrongly     | in the view writer, the model      | Hierarchical-against-flat      | the flattened-   |
|        |           | until the SPEF is read again, and  | check and the measuring script.    | table of the release run.      | load test passed |
|        |           | the view writer and the model      | The comparison takes every path    |                                | on views of T12  |
|        |           | check's reference both set it      | through a tile pin, into inputs    |                                | and P27 (r16);   |
|        |           | after timing, so both would carry  | and out of outputs.                |                                | the              |
|        |           | the same stale arcs and the check  |                                    |                                | hierarchical-    |
|        |           | would pass. The comparison of      |                                    |                                | against-flat     |
|        |           | hierarchical and flat slack took   |                                    |                                | table of a       |
|        |           | tile inputs only, while the worst  |                                    |                                | table-view       |
|        |           | setup path across the boundary in  |                                    |                                | release run has  |
|        |           | P20 ran from a tile output         |                                    |                                | not been run     |
|        |           | (``g_tile[0].u_tile/out_vec[2]``   |                                    |                                |                  |
|        |           | to ``u_pack.head_tag[6]_reg/D``,   |                                    |                                |                  |
|        |           | -3.9 ps).                          |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| VR-2   | serious   | Four procedures, used in five      | Each reader takes the table at     | Top clock and global route     | open: the tile-  |
|        |           | places, take the tile's clock tree | each tile's own ``clk`` pin slew,  | stages of the release run. A   | latency test     |
|        |           | path as a scalar: the trunk's aim  | or OpenSTA's latency report with   | model test whose reference     | passed, and the  |
|        |           | (``tile_insertion_delay``, clock   | the macro's internal latency, and  | tile latency differs from      | clock and global |
|        |           | and global route stages), the      | the trunk's aim uses that value. A | OpenSTA's. Datasheet table     | route stages     |
|        |           | top's view writer                  | model test compares the            | check.                         | read the tables  |
|        |           | (``model_tree_of``), the datasheet | reference's tile latency with      |                                | in P28, P29 and  |
|        |           | tables and the model check's       | OpenSTA's.                         |                                | P30; the         |
|        |           | ``internal_latencies``. On a table |                                    |                                | datasheet table  |
|        |           | the first three stop, and the      |                                    |                                | check has not    |
|        |           | top's clock stage would end the    |                                    |                                | been run on      |
|        |           | release run there. The last takes  |                                    |                                | table views      |
|        |           | the value at the smallest clock    |                                    |                                |                  |
|        |           | index without failing, while the   |                                    |                                |                  |
|        |           | tile pins see 38.1 to 48.8 ps at   |                                    |                                |                  |
|        |           | SS (P27), so the top views'        |                                    |                                |                  |
|        |           | reference would be wrong and still |                                    |                                |                  |
|        |           | pass.                              |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| VR-3   | moderate  | The plan limited each input at its | Every input of every view gets a   | The model check's presence     | open: the        |
|        |           | table's largest data slew. That    | ``max_transition``. A data input   | test, which fails on an input  | presence test    |
|        |           | gave no limit to clock pins, whose | takes its largest data index, a    | without a ``max_transition``   | passed; the      |
|        |           | axis is the clock slew, or to      | clock pin its largest clock index  | or an output without a         | electrical       |
|        |           | inputs that reach no check         | and an unchecked input the kit's   | ``max_capacitance``. Both      | checks of a      |
|        |           | (``scan_en``, ``scan_mode``, the   | limit. Every output gets a         | levels' electrical checks on   | release run on   |
|        |           | top's reset pins). The tile's scan | ``max_capacitance`` at its largest | the release run.               | the table views  |
|        |           | inputs and enables saw up to 1,034 | load. The top's clock index starts |                                | have not been    |
|        |           | ps in P24 with only the buffer     | at 0 ps. The buffer rule is        |                                | run              |
|        |           | rule holding them. A clock index   | derived again with the tile's scan |                                |                  |
|        |           | that starts above 0 ps is          | pins judged by their own slew and  |                                |                  |
|        |           | extrapolated by a consumer's clock | limit.                             |                                |                  |
|        |           | tree synthesis, which reads a      |                                    |                                |                  |
|        |           | macro's tree path at a zero slew.  |                                    |                                |                  |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
| VR-4   | moderate  | The plan held the top's slack      | The model check's tolerances are   | Model check of the 12 views at | open: the model  |
|        |           | through the views to within 2 ps   | split so that a passing view meets | 1.0 ps and 0.25 fF.            | check at 1.0 ps  |
|        |           | of flat, but let the model check   | the 2 ps by construction. Each     | Hierarchical-against-flat      | and 0.25 fF      |
|        |           | pass a view at 2 ps per check and  | check, arc and tree path must be   | table of the release run.      | passed on the    |
|        |           | 0.5 fF of pin capacitance (about 1 | within 1.0 ps, interpolation       |                                | tile's func SS   |
|        |           | ps of driver delay at SS). A       | included, and pin capacitance      |                                | and the top's    |
|        |           | passing view could then differ     | within 0.25 fF (5% on a pin whose  |                                | func FF views    |
|        |           | from flat by 3 ps, and             | own net exceeds 10 fF). Index      |                                | from T12 and P27 |
|        |           | interpolation between data slews   | points are added where the error   |                                | (r16); the       |
|        |           | of 15 and 320 ps would take most   | between two of them would exceed   |                                | release run has  |
|        |           | of the 2 ps.                       | these.                             |                                | not been run     |
+--------+-----------+------------------------------------+------------------------------------+--------------------------------+------------------+
