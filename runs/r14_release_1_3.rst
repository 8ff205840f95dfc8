.. ======================================================================
   r14_release_1_3.rst   top runs P22 to P24: clock balance, scan order, release 1.3
   ======================================================================

##############################################################
Run Record r14: Clock Balance, Scan Order and the Release Run
##############################################################

1 Scope
=======

This record covers the three top runs that followed P20 (r13):

- P22: the balance of the clock trunks on the global routes taken from
  the registers' mean expected after extraction, with the smaller delay
  buffers of trial P21 (commits dc2a426 and d60ab7b). It was first run
  from P21's clock tree database to the global route stage, at 4
  threads, and then as one ``make signoff THREADS=14`` on a clean clone
  of d60ab7b beside the locked limits with build/ on an empty folder.
  That make was lowered to the lowest CPU priority once P24 started, and
  its figures below are those it reached.
- P23: the top's scan chains ordered by clock-gate group (commit
  44bcbc9), run from P22's power grid database to the global route
  stage at 4 threads, and stopped there.
- P24, with the tile run T11: the release run of 1.3, one ``make signoff
  THREADS=14`` on a clean clone of commit 44bcbc9 beside the locked
  limits, with build/ on an empty folder, started at 00:06 on
  2026-12-23.

Figures that involve the SRAMs rest on their typical-only view and are
estimates. Power figures are from ``scripts/power_ratio.sh`` on the
locked workload unless they are called global-route estimates.

2 The balance of the trunks on the global routes
================================================

P20's flat clock spread at SS, 108.4 ps against 100, came from the tiles'
registers arriving about 35 ps after the top's. The global route stage
aimed the trunks 22 ps below the latest gate group on its estimate, and
the estimate did not hold after routing. P20's global routes were timed
against its extracted final database in one session each at SS, with the
flow's constraints and derates (mean arrival of the clock pins, ps):

=====================================  ============  =========  ======
Clock pins                             Global route  Extracted  Fall
=====================================  ============  =========  ======
Top registers, 3,477                   514.4         489.6      24.8
  by gate group                        --            --         20.6 to 36.8
  under no gate (677)                  504.2         493.1      11.1
SRAM clock pins, 16                    456.6         446.3      10.3
Tile clock pins, 8                     335.8         338.2      -2.4
=====================================  ============  =========  ======

With the model's mean insertion of 186.9 ps, the tiles' registers came at
525 ps against the top's 489.6 ps. The stage now balances the gate groups
and far leaves first, routes them again, and then aims the tile and SRAM
trunks at the registers' mean less these falls: the tiles' registers at
the mean, the SRAMs 43.3 ps ahead of it, which is the lead P20 gave on
its extracted database (446.3 against 489.6 ps). The delay buffers that
drive only the next buffer of a chain are ``BUFx2`` (trial P21, r13,
section 7).

A first try on P21's clock tree database placed all trunk delays in one
round, counted at 19 ps a buffer. The SRAM trunk took 7 buffers and moved
from 332.9 to 482.1 ps against an aim of 457.3 ps, 25 ps over. The trunks
are now delayed in rounds, each routed again and measured (a global route
of the top takes under a minute): a round adds whole steps of 24 ps, the
largest move per buffer seen, and once the gap is under that, one buffer
where the gap exceeds half of the mean move of 21.3 ps. On P22 (global
routes, SS, ps):

=====  =========  ==========  =========  ===========  =====================
Round  Registers  Tile pins   Tile aim   SRAM pins    SRAM aim; added
=====  =========  ==========  =========  ===========  =====================
2      515.1      253.1       301.0      374.6        457.3; 1 tile, 3 SRAM
3      511.9      281.2       297.8      407.0        454.1; 1 tile, 1 SRAM
4      513.2      303.9       299.1      425.6        455.4; 1 SRAM
5      513.2      303.9       299.1      444.3        455.4; 1 SRAM
6      513.2      303.9       299.1      464.0        455.4; none
=====  =========  ==========  =========  ===========  =====================

The SRAM trunk moved by 10.8 ps a buffer over its first three and by
18.7 ps with its sixth. P22's global route stage then closed in one
repair round, with setup +6.1 ps at SS and hold +4.2 ps at FF, and 2,156
hold buffers.

P22's make went on to sign-off. Its ECO input read setup -20.6 ps at SS
(TNS -126.9 ps), on the pack's head tag behind tile 0 as in P20, and hold
-17.3 ps at FF and -21.2 ps at SS; the ECO repaired setup to +18.9 ps on
its estimate, placed 88 hold buffers at 85 endpoints and routed on the
retry after DRT-1231. The final database holds 2,236 hold buffers and
21,642 cells of the top's own, without taps and fill
(``scripts/cell_breakdown.tcl``). The tile passed its sign-off and the 12
model checks passed. The top's sign-off read setup +19.7 ps and hold
+3.5 ps, and failed on the ``electrical`` class, one pin over the slew
limit (``u_write_port.north_ready_reg/D``, 333.5 ps against 320 ps at SS,
behind a repair ``BUFx2`` and 84.7 ps of routed wire; the miss was
already on the ECO input, which repairs no slew), and on its record. The
make was stopped at that point (section 4). Flat timing in ``func`` at
SS, run by hand on its final database, read a clock spread of 80.7 ps
(P20: 108.4 ps) and setup -6.6 ps at 2 endpoints, from staging column
control registers into tiles 0 and 6.

3 Scan order
============

Of P22's hold buffers on the global routes, 1,091 drive the SI pin of a
scan flip-flop directly. By the class of the endpoints they feed (FF
session of ``scripts/top_table.tcl``), 1,893 feed top registers, 149 SRAM
inputs and 106 mixed loads. The chains were a serpentine by location,
which stepped between the registers of different clock gates 1,261 times
over the top's 4,040 scan flip-flops (counted by module name in
``scan_chains.rpt``). In shift every step onto a register that the tree
clocks later than the one before needs hold delay, and the gate groups
arrive up to 85 ps apart at FF.

``flow/vcvt/scan_order.tcl`` keeps, for the top only, each slab's
registers grouped by the cell that drives their clock pin at placement (a
clock gate, or the clock port for the registers under no gate), visits
the groups in the serpentine of their centroids and each group in the
serpentine of its own. Trial P23, from P22's power grid database:

=====================================  =============  ==============
Global route stage                     P22            P23
=====================================  =============  ==============
Chain steps between modules            1,261          201
Chain wire from pin to last flip-flop  13.7 mm        15.8 mm
Hold buffers                           2,156          1,266
  driving an SI pin                    1,091          334
  feeding top registers (FF)           1,893          1,074
  feeding SRAM inputs (FF)             149            97
  feeding mixed loads (FF)             106            87
Standard cells without taps and fill   21,554         20,663
Setup at SS, hold at FF                +6.1, +4.2 ps  +20.9, +5.9 ps
Utilization                            11.8%          11.5%
=====================================  =============  ==============

The trunks' rounds gave the same aims as in P22 within 8 ps. The change
went into the release run unchanged.

4 Release run P24
=================

Runs T11 and P24 are one ``make signoff THREADS=14`` on a clean clone of
commit 44bcbc9 beside the locked limits, with build/ on an empty folder,
started at 00:06 on 2026-12-23. The parts end at the time stamps of
their last file:

===================================  =====  =======
Part                                 Ended  Minutes
===================================  =====  =======
Kit Liberty files, tile to views     00:19  13
Top synthesis to placement           00:23  4
Top clock tree                       00:28  5
Top global route and repair          00:41  13
Top detailed route                   01:03  22
Top ECO with its routing retry       01:36  33
Top final, GDS and views             01:50  14
===================================  =====  =======

The tile (T11) gave T8's figures (setup +1.9 ps at SS, hold +3.9 ps at FF
on its own flow's report). The top's global route stage gave the figures
of trial P23 exactly, and detailed routing ended with 0 violations.

At the ECO input the top's flow read setup -9.8 ps at SS (TNS -18.0 ps)
and hold -7.6 ps at FF and +3.0 ps at SS; flat timing of the same wires
read setup -15.6 ps at SS at 4 endpoints, hold -7.6 ps at FF (50
endpoints) and -2.6 ps at TT (3), and a clock spread of 79.7 ps at SS.
The ECO repaired setup at SS to +17.3 ps on its estimate of the changed
nets, placed 146 hold buffers at 137 endpoints (148 cells new or changed)
and rerouted 292 nets. Its detailed routing stopped on DRT-1231 at
``u_feeder.decoded_ratio\[1\]_reg/SE`` and the retry removed every wire.
While the retry ran, the kernel's out-of-memory killer stopped the ECO's
own session (18.3 GB resident, waiting for the retry's session of about
21 GB), because P22's make was running its sign-off checks at the same
time. The retry's session went on, routed with 0 violations and saved
``eco.odb`` at 01:36; make was then started again in the same clone and
went on from the final stage, since the ECO's stamp had not changed. The
line "routing attempt 2 routed clean", which the killed session would
have written, is missing from ``eco.log``. P22's make was stopped at that
point. The top's flow then read on the final database:

::

    final: setup slack 17.1 ps at SS (TNS 0.0), 196.0 ps at FF; hold slack -0.3 ps at FF, 15.6 ps at SS

``make signoff`` then ran every check: 24 of its 29 checks passed.

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
signoff_vcvt_tile                          SIGNOFF PASS, 28 passed (T11, as T8)
signoff_vcvt                               SIGNOFF FAIL, 28 passed; ``slack``: hold/func/FF and
                                           hold/shift/FF -0.306 ps, 1 of 9,010 endpoints, from
                                           ``u_staging.g_column[5].load_data[17]_reg/QN`` to the
                                           SRAM's ``wdata_in[17]``; ``record``: cell area 3,057.4
                                           um2 (recorded 3,397.9), power 84.37 mW (86.21), wire
                                           length 331,580 um (345,600)
model checks, 12 views                     pass
handoff_sdc, floorplan (both), vt_share    pass
scan_sim, reset_xprop                      pass
flat_func_ss                               fail: setup -3.9 ps at
                                           ``g_tile[6].u_tile/lane_data[4]_reg`` and -0.2 ps at
                                           ``g_tile[0].u_tile/lane_data[27]_reg``, both from staging
                                           column control registers; hold +22.8 ps; spread 79.7 ps
flat_func_ff, flat_shift_ff                fail: hold -0.3 ps at the same SRAM input; spread 81.1 ps
flat TT (both modes), flat_shift_ss        pass: hold +12.8 ps at TT, +22.8 ps at SS; spread 78.0 ps
                                           at TT
power_ratio                                pass: idle 4.68% of full load at TT, 6.92% at SS
datasheet_tables                           fail: 4 of 9 tables moved with the new tree and
                                           netlist; the committed tables are release 1.2's
=========================================  ==========================================================

The top's sign-off read setup +17.1 ps at SS. Both failures of timing are
measured causes, not noise:

- The SRAM inputs' hold fell 28.6 ps at FF from the global routes to the
  ECO input (99th percentile), against the 16 ps that the SRAM pins carry
  from P14's falls (specification, section 11.5). The ECO placed 146
  buffers, more than the tens the plan allows, and the last SRAM input
  came out 0.3 ps short once the ECO's nets were extracted.
- The two flat setup misses run through tile data inputs. The top, on
  the tile's ``func`` views, reads the path into tile 6 at +53.6 ps on the
  final database: its last cell, an ``AOI22x1``, drives a long wire to
  ``in_data[4]`` with a 314 ps slew, the tile's first buffer then takes
  114 ps flat, and the view's setup check at that pin was taken at a
  15 ps data slew. On the final database 112 of the tiles' 744 data
  inputs see 200 ps or more at SS, up to 473 ps, more than the kit's
  320 ps limit at the tile's first cell. Neither level's sign-off judges
  a slew there: the top sees a view pin with no limit, the tile an ideal
  15 ps edge.

5 Run table of P24
==================

``scripts/top_table.sh`` on P24's build, excerpts (``make top-table``
rebuilds the whole table). Standard cells by origin at the final stage,
from ``scripts/cell_breakdown.tcl``:

::

    origin                      cells area (um2)
    clock buffers                 775      175.8
    clock gates                    56       14.7
    design repair                2326      222.2
    hold buffers                 1404      139.0
    port buffers                 1194      121.9
    scan                           46        3.6
    setup repair                    1        0.1
    synthesis                   15007     2380.2
    taps                         9646      281.3

The top's own cells without taps and fill are 20,809. Of the 1,404 hold
buffers, 1,096 feed top registers, 220 SRAM inputs, 1 a tile input and
87 mixed loads; 146 of them are the ECO's.

Worst hold slack by class at the final stage, with the clock's 8 ps of
uncertainty and no repair margin (endpoints under 8 ps in brackets), ps:

==============  ===========  ===========  ===========
Class           FF           TT           SS
==============  ===========  ===========  ===========
SRAM inputs     -0.3 (54)    12.8 (0)     29.0 (0)
tile inputs     7.6 (1)      18.0 (0)     29.5 (0)
top registers   4.8 (11)     9.0 (0)      15.4 (0)
output ports    34.0 (0)     51.6 (0)     80.4 (0)
==============  ===========  ===========  ===========

Fall of hold slack from the global routes to the ECO input, median / 99th
percentile / largest over the endpoints within 60 ps, ps:

==============  ========================  ========================  ========================
Class           FF                        TT                        SS
==============  ========================  ========================  ========================
SRAM inputs     17.0 / 28.6 / 30.5 (559)  18.0 / 32.3 / 35.0 (328)  17.0 / 36.0 / 38.6 (170)
tile inputs     27.8 / 30.4 / 34.6 (176)  32.4 / 35.1 / 35.9 (35)   none within 60 ps
top registers   -0.1 / 6.6 / 19.1 (6793)  -0.0 / 7.9 / 22.2 (5478)  0.2 / 10.2 / 27.3 (3821)
==============  ========================  ========================  ========================

Clock arrivals at the final stage, ps:

======  =========  ==============  =========  =========  ============  =========
Corner  Registers  Range           Port skew  Tile pins  Tile slew     SRAM lead
======  =========  ==============  =========  =========  ============  =========
FF      284.9      257.5 to 332.0  33.6       181.2      33.5 to 45.0  32.7
TT      347.8      319.2 to 393.5  35.6       220.8      34.6 to 46.3  31.0
SS      459.2      428.7 to 506.9  36.8       292.1      37.9 to 49.9  27.6
======  =========  ==============  =========  =========  ============  =========

SRAM read setup at SS 459.9 ps, read hold at FF 117.4 ps, input setup at
SS 186.3 ps and input hold -0.3, +12.8 and +29.0 ps at FF, TT and SS at
the final stage. The top's clock tree has 775 buffers (P20: 829) and at
most 19 levels (21).

The SRAMs lead the registers' mean by 27.6 ps at SS, against the 43.3 ps
aimed at. Timed as in section 2 (SS, the flow's derates, mean arrival),
P24's global routes against its final database give:

=====================================  ============  =========  ======  ==========
Clock pins                             Global route  Extracted  Fall    P20's fall
=====================================  ============  =========  ======  ==========
Top registers, 3,477                   510.8         482.2      28.6    24.8
SRAM clock pins, 16                    460.6         453.3      7.3     10.3
Tile clock pins, 8                     299.2         306.7      -7.5    -2.4
=====================================  ============  =========  ======  ==========

The SRAM trunk ended its rounds 7.6 ps over its aim, and the falls moved
by 3 to 5 ps from P20's, so the SRAMs lead by 28.9 ps on this measure
and the tiles' registers come 11.4 ps after the top's mean instead of at
it. The flat clock spread stays inside its limit (79.7 ps at SS at the
ECO input).

The layout picture of P24's final DEF is ``runs/vcvt_final_p24.png``,
made by ``flow/common/layout_image.py`` in the run and scaled to 800 x
400 pixels with ImageMagick.

6 Against P14, P20 and the targets
==================================

====================================  ===================  ====================  =====================  ================
Figure                                P14                  P20                   P24                    Target
====================================  ===================  ====================  =====================  ================
Top hold buffers                      5,876                2,270                 1,404                  at most 2,000
Top's own cells, no taps or fill      25,407               21,707                20,809                 at most 21,500
Clock buffers                         801                  829                   775                    --
Design repair buffers                 2,427                2,305                 2,326                  --
Top's own cells' power, TT full load  13.32 mW             12.48 mW              11.70 mW               at most 12.0 mW
Clock trees of both levels, TT        16.54 mW             16.63 mW              15.87 mW               at most 16.54 mW
Idle power at TT                      5.05%                4.93%                 4.68%                  at most 15%
Top setup at SS (sign-off)            +35.1 ps             +7.9 ps               +17.1 ps               at least 0
Top hold at FF (sign-off)             +2.2 ps              +1.9 ps               -0.3 ps                at least 0
Flat clock spread at SS, TT, FF       67.9, 53.0, 56.7 ps  108.4, 84.5, 70.1 ps  79.7, 78.0, 81.1 ps    at most 100 ps
Flat setup at SS                      +1.9 ps              -8.4 ps               -3.9 ps                at least 0
Flat hold at FF, TT, SS               +1.2, +4.3, +5.1 ps  +0.3, +6.6, +10.9 ps  -0.3, +12.8, +22.8 ps  at least 0
====================================  ===================  ====================  =====================  ================

The top's own standard cells draw 11.70 mW at TT full load
(``scripts/power_ratio.sh`` on the locked workload): clock tree 4.19 mW,
logic 5.71, design repair 0.99, port buffers 0.59, hold buffers 0.22 and
leakage 0.02 mW. Against P20 the clock tree saves 0.76 mW (775 clock
buffers, the delay chains in ``BUFx2``). The tiles' clock trees draw
11.68 mW, as before, so both levels' clock trees draw 15.87 mW.

All four targets of release 1.3 are met in P24, on the second attempt
for each (P20 was the first), and none stands in ``signoff/pending``.
P24 is not signed off, so release 1.3 is not declared.

7 Trial P25
===========

Trial P25 (branch ``trial-margins``, commit 9975de4, not on main) takes
the two causes of section 4 into the global route stage:

- Every tile input but the clock whose slew at SS exceeds 60 ps on the
  balanced global routes gets a ``BUFx4`` beside its pin, ahead of the
  repair rounds, so that the long wire ends on a cell whose input slew
  repair holds to the limit. 475 of the tiles' inputs were buffered.
- The SRAM and tile clock pins carry 26.6 and 28.4 ps of hold
  uncertainty, set from P24's falls at FF (28.6 and 30.4 ps) by the rule
  of the specification, section 11.5, in place of 14 ps.

It ran from P24's clock tree database: the global route stage and
detailed routing at 8 threads, then the ECO stage at 14 threads, judged at
its input. Against P24 (ps):

=========================================  ====================  ====================
Figure                                     P24                   P25
=========================================  ====================  ====================
Global route: setup at SS, hold at FF      +20.9, +5.9           +20.9, +5.4
Global route: hold buffers                 1,266                 1,446
Global route: own cells, no taps or fill   20,663                21,551
ECO input: top setup at SS (TNS)           -9.8 (-18.0)          +9.7 (0)
ECO input: top hold at FF, SS              -7.6, +3.0            -1.8, +3.1
ECO input: flat setup at SS                -15.6 (4 endpoints)   +1.9 (0)
ECO input: flat hold at FF, TT             -7.6 (50), -2.6 (3)   -1.8 (2), +1.4 (0)
ECO input: flat clock spread at SS         79.7                  79.1
ECO hold buffers                           146 at 137 endpoints  24 at 24 endpoints
=========================================  ====================  ====================

The flat setup misses into the tiles are gone at the ECO input, and the
ECO's hold work falls from 146 buffers to 24, within the plan's tens. The
475 tile input buffers, however, take the top's own cells to about
21,575 with the ECO's, over the 21,500 target, so the slew threshold, or
the choice of inputs to buffer (those on paths within reach of flat
setup, or those over the kit's limit), is to be set again before the next
release run. The trial's ECO routing and later stages were not judged in
this record.

8 Open
======

- The top's hold at FF: the SRAM and tile pins carry hold margins from
  P14's falls (16 ps in all with repair's own margin), against falls of
  28.6 and 30.4 ps at FF in P24. Trial P25 (section 7) sets them from
  P24's falls; at its ECO input the ECO needed 24 hold buffers. It is
  not on main.
- Flat setup into the tiles: the tile's views take their input checks at
  a 15 ps data slew, and 112 tile data inputs see 200 ps or more at SS.
  Either the top holds the slew at the tile pins near the views' (trial
  P25 buffers every tile input over 60 ps, which clears flat setup at
  the ECO input but costs 475 cells, over the cell target), or the views
  carry the slew, as a table or as a limit on each input pin, which
  changes the hand-off.
- The ECO's retry keeps the ECO's own session (about 18 GB) in memory
  while the retry's (about 21 GB) runs, so a second large job on the
  machine can stop it, as in P24.
- The SRAM trunk's rounds ended 7.6 ps over their aim and the falls that
  the aims rest on moved by 3 to 5 ps from P20 to P24, so the SRAM lead
  came out 27.6 ps against 43.3 ps.
- P22's slew miss at ``u_write_port.north_ready_reg/D`` showed that the
  ECO repairs no slew on the routed wires; P24 had none.
- The datasheet tables, the record (``signoff run --record``) and the
  release run of 1.3 wait for a run that passes.
