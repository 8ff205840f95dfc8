.. ======================================================================
   r07_top_far_leaves.rst   Far leaves, wide leaves and the SRAM rail, run P8
   ======================================================================

###################################################################
Run Record r07: Far Leaves, Wide Leaves and the SRAM Rail (P8)
###################################################################

1 Setup
=======

Run P8 rebuilt the top from its power grid on the build folder of runs
T6 and P7, with the tile of run T6 and its views of run P7. Every stage
ran by ``make final-top TOP_ECO_SKIP=1 THREADS=12``; the placement came
out the same as P7's, since the grid does not enter it. The changes below
were made from what P7's routed database, its extraction and its sign-off
reports showed. Figures that involve the SRAMs rest on their typical-only
view, derated by 10%, and are estimates.

2 Where P7's late registers hung
================================

P7's final database was timed at SS on its own extraction, and the clock
path of each of the 25 latest register clock pins was walked back to the
root. All of them sat below leaves of the tree under no gate that stand
far from their drivers:

=============================  ==============  ===================  ==========  =========
Leaf                           Registers       Driver               Wire span   Arrival
=============================  ==============  ===================  ==========  =========
``clkbuf_leaf_33_clk_regs``    reset copies    ``clkbuf_3_1_0``     141 um      616 ps
``clkbuf_leaf_28_clk_regs``    reset and       ``clkbuf_3_1_0``     141 um      598 ps
                               column_valid
                               copies
``clkbuf_leaf_0_clk_regs``     reset copies    ``clkbuf_3_0_0``     110 um      574 ps
=============================  ==============  ===================  ==========  =========

(Arrivals are those of the top's own timing, whose median register
arrival was 523.5 ps.) The builder's last levels, ``clkbuf_3_*_clk_regs``,
stand in the middle of the die, where most of the registers under no gate
lie, and reach the copies beside the outer tiles over 100 to 140 um of
wire, which was routed mostly on M2 and M3. Such a leaf took 120 ps from
its driver where the others took 70. With leaf clusters of at most 30 um,
only two registers counted as far and got copy trunks, and each of those
ran from the clock port across the die behind 17 to 28 delay buffers.

Three leaf nets under the staging gates, with 9 to 19 registers and a
span of 40 to 50 um, gave every clock pin over the 60 ps limit at TT (76
to 118 ps, 42 pins). The span was read with the driver included; section
4 shows that the registers themselves lay close together.

The worst VDD drop of P6 and P7 lay in one row, y = 126.63 um, south of
SRAM 4 (2.2 to 3.0% from x = 192 to 216 um, against about 1% one row
lower). The core grid stops at the SRAM grid's halo of 2 um, and the rail
on the edge of that row lay just inside it: it kept 3 of its 8 M2-to-M5
vias within 40 um, and its cells drew their current along 25 um of M1
and M2 rail. The rows north of the SRAMs kept all their vias.

3 Changes
=========

* Leaves whose registers span more than 35 um (width plus height) are
  split in two along their longer side, the second half driven by a copy
  of the leaf buffer from the same net (``split_wide_leaves``; 17 leaves).
* Leaves under no gate that stand more than 45 um from their driver are
  hung on the output of the register tree's root, behind repeaters on the
  path that runs from the root up or down its channel between two tiles
  and then along the band, and behind an anchor buffer ``far_clock_N``
  beside the leaf (``hang_far_leaves``; 12 leaves, 30 repeaters). After
  the tree, and again on the global routes, each anchor gets delay
  buffers until its registers reach the mean of the other registers under
  no gate. The copy trunks are gone.
* The SRAMs' grid halo is 1 um to the south and north (2 um before), so
  that the core straps reach the rails of the rows beside them. Their pin
  edges keep the 2 um halo. The rail of row y = 126.63 um south of SRAM 4
  now has all 8 of its vias.
* Repair on the global routes works to a setup margin of 20 ps (5 before)
  and a slew margin of 30% (20% before).

4 Results of run P8
===================

The stage lines of run P8 (setup at SS, hold at FF, on the stage's own
estimate; ``eco_before`` and ``final`` are on the extracted routes):

.. code-block:: text

   place: worst setup slack 24.6 ps, total negative slack 0.0 ps, utilization 10.2%
   cts: setup slack 10.2 ps at SS (TNS 0.0), 197.1 ps at FF; hold slack 5.6 ps at FF, 14.6 ps at SS
   global_route_initial: setup slack -66.7 ps at SS (TNS -1884.7); hold slack -57.0 ps at FF
   global_route_balanced1: setup slack -60.3 ps at SS (TNS -1445.5); hold slack -40.8 ps at FF
   global_route: setup slack 24.6 ps at SS (TNS 0.0), 183.3 ps at FF; hold slack 5.8 ps at FF, 13.3 ps at SS
   route: 0 violations after detailed routing
   eco_before: setup slack 8.0 ps at SS (TNS 0.0), 229.7 ps at FF; hold slack -14.7 ps at FF, -2.6 ps at SS
   final: setup slack 9.0 ps at SS (TNS 0.0), 229.9 ps at FF; hold slack -14.7 ps at FF, -2.4 ps at SS

Setup lost 15.6 ps from the global routes to extraction, as in P7, and
kept 9.0 ps. On the global routes the 12 far leaves' registers lay from
457.7 to 484.3 ps against the 470.0 ps mean of the other free registers,
and after extraction at SS from 459.6 to 481.1 ps against 457.7 ps. The
top's registers under each gate, timed on the extraction by
``gate_groups``, lay as below:

======  ==================  ======================  ==================
Corner  All top registers   Group means             Far leaves
======  ==================  ======================  ==================
SS      425.2 to 498.5 ps   444.9 to 496.9 ps       459.6 to 481.1 ps
FF      252.4 to 326.8 ps   271.5 to 315.7 ps       281.1 to 294.9 ps
======  ==================  ======================  ==================

The staging load registers of columns 5 to 7 are the latest group at
both corners.

The hold figure of the final report (-14.7 ps at FF, on ``ld_data`` into
those load registers) was wrong: the report read the constraints before
the extraction, and the port budgets of ``at_mean_arrival`` name the
register nearest the mean clock arrival at the time the constraints are
read. With no wires, that register's clock came about 46 ps before the
mean at FF. Read again after the extraction, the same database gives
-6.2 ps, and sign-off -5.6 ps. The global-route stage read them the same
way before any wire was estimated, so its hold repair timed the inputs
against that register too.

Flat timing on the final netlists and SPEFs of both levels:

==============================  ============================  ============================
Check                           P7                            P8
==============================  ============================  ============================
Clock spread at SS              163.0 ps                      75.9 ps
  top registers and SRAM pins   458.7 to 621.8 ps             392.5 to 465.2 ps
  tile registers                472.8 to 509.6 ps             389.2 to 430.9 ps
Clock spread at FF              113.4 ps                      70.6 ps
Setup at SS                     -19.4 ps, 5 endpoints         +1.9 ps (inside the tiles)
Hold at SS                      --                            -10.6 ps, 1 endpoint (``scan_in[37]``)
Hold at FF                      -18.2 ps, 18 endpoints        -22.0 ps, 363 endpoints
Tile internal hold at FF        +3.9 ps                       +3.9 ps
==============================  ============================  ============================

The clock spread is met at both corners. The hold misses at FF are all
inputs into the staging load registers: flat timing counts the ports'
budgets from the mean arrival over both levels, which the tiles'
registers, earlier than the top's, pull forward, so it reads those
inputs 15.8 ps worse than the top's own timing does.

The top's cells in the routed database (``scripts/cell_breakdown.tcl``):

===================  ============  ============
Origin               P7 cells      P8 cells
===================  ============  ============
Synthesis            15,007        15,007
Hold buffers         6,257         4,259
Design repair        2,226         2,460
Port buffers         1,194         1,194
Clock buffers        742           753
Clock gates          56            56
Scan                 46            46
Taps                 9,646         9,646
===================  ============  ============

The top's full sign-off run of P8 (``--record``, 5 cores) read P7's
pending list and ended SIGNOFF FAIL, 25 passed, with these items:

.. code-block:: text

   FAIL  electrical   pending/slew/*: nothing fails under the pending row vcvt:electrical:slew/*: remove the row
   FAIL  slack        pending/setup/*: nothing fails under the pending row vcvt:slack:setup/*: remove the row
                      hold/func/FF: -0.005619 ns, ld_data[423] to u_staging.g_column[6].load_data[39]_reg/D; 69 of 9010 endpoints miss
   FAIL  clocks       pending/port_skew/*: nothing fails under the pending row vcvt:clocks:port_skew/*: remove the row
                      slew/func/TT: 127.68 ps (at most 60), u_staging.g_column[6].column_control[4]_reg/CLK; 42 of 4040 pins over
   FAIL  ir           pending/drop/VDD: nothing fails under the pending row vcvt:ir:drop/VDD: remove the row
   SIGNOFF FAIL vcvt (not signed off): 25 passed; failed: ir, slack, clocks, electrical

Setup (+9.0 ps), signal slew, port skew and IR drop (VDD 1.430%, 10.0 mV,
now at the north side of SRAM 2; VSS 1.422%) pass, and their four
pending rows are stale. Cell area is 3,270.1 um2 and power 86.0 mW at TT
with the SRAMs' typical view. The mutant check passed.

The clock slew at TT was not touched by the split: the three leaves of
r07's section 2 had not spanned their registers. Their registers lie
within 7 by 5 um; the tree builder had left the leaf buffers 40 to 75 um
away from them, in the middle of the staging gates' trees, and the wire
from buffer to registers gave the slew.

Other project scripts on P8: Vt share PASS (top SLVT 0.29%), floorplan
check PASS (9 of 9), idle power PASS (4.98% at TT, 7.21% at SS), scan
shift simulation on the final netlists PASS (39 chains, 1,740 shift
cycles).

5 Runs P9 and P10
=================

Two changes followed from P8's figures (commit 00df611):

* The global-route stage reads the constraints again on the balanced
  global routes, before repair, and the ECO and final stages read them
  again after the extraction, so that the port budgets name the same
  register as sign-off's.
* The clock pins of the registers that an input port reaches through
  buffers and inverters alone (528 registers of ``clk``, nearly all of
  them staging load registers) carry 32 ps of hold uncertainty in the
  global-route repair, 24 ps over the clock's own, for flat timing's
  earlier mean.

Run P9 started from P8's clock tree with these changes and was stopped
in its global-route repair, once the clock-slew cause of section 4 was
found. Run P10 (commit 3fa67b5) then rebuilt the top from its clock tree
with one more change: every leaf buffer that stands more than 10 um from
the centroid of its registers moves onto it before the split (45 leaves
moved). Its stage lines:

.. code-block:: text

   cts: setup slack 10.2 ps at SS (TNS 0.0), 196.3 ps at FF; hold slack 6.4 ps at FF, 11.6 ps at SS
   global_route_initial: setup slack -62.3 ps at SS (TNS -2078.1); hold slack -66.6 ps at FF
   global_route_balanced1: setup slack -62.8 ps at SS (TNS -1516.9); hold slack -21.4 ps at FF
   global_route: round 1, setup slack -85.9 ps at SS, hold slack 6.6 ps at FF
   global_route: round 2, setup slack -3.5 ps at SS, hold slack 8.0 ps at FF
   global_route: round 3, setup slack -4.8 ps at SS, hold slack 8.0 ps at FF
   route: 0 violations after detailed routing
   eco_before: setup slack -47.3 ps at SS (TNS -225.7), 179.7 ps at FF; hold slack -1.2 ps at FF, 6.4 ps at SS
   final: setup slack -47.1 ps at SS (TNS -222.7), 180.4 ps at FF; hold slack -1.3 ps at FF, 6.3 ps at SS

The hold margin on the inputs cost setup on the same inputs. Repair
padded each ``ld_data`` path with up to six hold buffers of the weakest
size, one of which drove 20 fF of wire with 168 ps of slew at SS on the
global routes; after extraction the worst input path into the load
registers of columns 4 and 5 missed setup by 47.1 ps
(``ld_data[316]`` into ``u_staging.g_column[4].load_data[60]``), against
a setup window of 937.5 ps less the 470 ps input budget. The hold
buffers grew from 4,259 to 6,976. Hold at FF is down to -1.3 ps on four
scan links in the write port and pack. No clock pin of the top exceeds
60 ps of slew at TT on P10's extraction (STA of the final database).

P10's sign-off was run for the three classes that P8 failed on timing,
``--only slack,clocks,electrical`` with its own output folder, so it is
no sign-off and wrote no figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        setup/func/SS: -0.048471 ns, ld_data[316] to u_staging.g_column[4].load_data[60]_reg/D; 11 of 9530 endpoints miss
                      hold/func/FF: -0.001271 ns, u_write_port.g_column[3].column_data[48]_reg/QN to u_pack.info_narrowing_entry[15]_reg/SI; 4 of 9010 endpoints miss
   FAIL  clocks       pending/slew/*: nothing fails under the pending row vcvt:clocks:slew/*: remove the row

Every clock check passes, the clock-pin slew at TT among them. Flat
timing of P10:

==============================  ============================  ============================
Check                           P8                            P10
==============================  ============================  ============================
Clock spread at SS              75.9 ps                       68.9 ps
  top registers and SRAM pins   392.5 to 465.2 ps             432.5 to 497.8 ps
  tile registers                389.2 to 430.9 ps             452.9 to 501.4 ps
Clock spread at FF              70.6 ps                       60.8 ps
Setup at SS                     +1.9 ps                       -67.6 ps, 20 endpoints
Hold at FF                      -22.0 ps, 363 endpoints       -1.3 ps, 4 endpoints
==============================  ============================  ============================

Vt share on P10's netlist: PASS (SLVT 0.27%). P10's floorplan check,
idle power, IR drop, scan shift simulation and the rest of its sign-off
were not run, since the session's time did not allow another full
sign-off run after P10's routing. Its grid and placement are P8's, where
IR drop passed.

6 Not run or not closed
=======================

* The inputs into the staging load registers want hold for flat timing
  without the setup that P10 gave up. The hold buffers of those paths
  should stand at the register end of the wire, not drive it, and the
  extra margin should follow the measured difference between flat and
  top timing (15.8 ps at FF in P8) rather than 24 ps; a later group
  balance that brings the load registers nearer the mean would shrink
  the need. Not tried.
* Four scan links miss hold at FF by 1.3 ps in P10. The ECO stage on the
  routed database stays skipped (``TOP_ECO_SKIP=1``). It was started once
  on P8 in a separate folder and stopped before its detailed routing,
  when P8's flat hold showed that the port margin needed a rebuild from
  the global routes.
* The balance between the clock-gate groups still leaves 50 ps between
  group means at SS after extraction (P8: 444.9 to 496.9 ps), although
  the groups were brought within 30 ps on the global routes.
* The comment on ``split_wide_leaves`` in ``clock_tree.tcl`` gave the
  span of the three P7 leaves as that of their registers; section 4 shows
  it was the span from their buffers. It was corrected after run P10,
  which changes the clock stage's inputs and reruns it on the next make.
* ``flow/vcvt/global_route.tcl`` still redefines the two delay
  procedures of ``clock_tree.tcl`` for the global routes.
* ``make signoff`` has still not run as one command from a clean
  checkout.
