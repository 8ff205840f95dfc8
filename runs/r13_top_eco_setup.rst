.. ======================================================================
   r13_top_eco_setup.rst   top run P20: ECO retry and setup repair
   ======================================================================

#######################################################
Run Record r13: Top Run P20, ECO Retry and Setup Repair
#######################################################

1 Scope
=======

Run P20 is the first run of the spine clock tree of release 1.3 (commit
15c5a74) to reach sign-off. It is ``make route-top`` and then ``make
signoff``, both at ``THREADS=14``, on a clean clone of commit b9079ad
beside the locked limits, started at 17:39 on 2026-12-22 with build/ on
an empty folder, and continued after each fix
below on the same build folder, where the content stamps rerun only the
stages whose inputs changed. The tile (run T10) ran from RTL to its views
and gave run T8's figures (setup +1.9 ps at SS, hold +3.9 ps at FF). The
top ran to detailed routing as in P19: global route setup +21.3 ps at SS
and hold +2.8 ps at FF, 2,197 hold buffers (section 5) and 372 repair
buffers, and detailed routing with 0 violations. Figures that involve the SRAMs rest
on their typical-only view and are estimates. Release 1.3 is not
declared.

2 ECO routing after DRT-1231
============================

The ECO's detailed routing stopped on DRT-1231 as in P19, on
``u_apb.u_core.g_lane\[5\].lane_seed\[41\]_reg/SI``. That register's
nets were not touched by the ECO and no new buffer stands within 2 um of
it. The stage now saves its database with the global routes ahead of detailed routing (``eco.groute.odb``) and, after
DRT-1231, routes again in a session of its own from that database
(``flow/vcvt/eco_route.tcl``). The first versions of the retry failed on
P20 and were stopped by hand:

=========  =========================================================  =======================================
Commit     Retry                                                      Result on P20
=========  =========================================================  =======================================
845c517    wires of the failing cell's nets removed                   the Tcl error's bare code was read as an
                                                                      unparsed error, so every wire was
                                                                      removed; stopped
f43be2b    the bare code no longer counts as unparsed                 the escaped name from the log was
                                                                      stripped and the cell not found, so every
                                                                      wire was removed; stopped
02d29ff    names tried as logged, then plain and escaped              5 nets removed; DRT-1231 again at
                                                                      ``lane_seed\[36\]_reg/SI``, 1 um away,
                                                                      also untouched
b1cca5d    every signal and clock wire removed, guides kept           23,291 nets routed again, 0 violations
                                                                      in about 20 minutes
=========  =========================================================  =======================================

The retry of b1cca5d was run by hand on the stage's saved global routes
with the committed script at 14 threads, and its database was put in
place of the stage's output before make went on. On that database the
top's flow read setup -3.9 ps at SS (TNS -9.2 ps) and hold +5.2 ps at FF,
and make signoff failed three checks: the top's sign-off on setup
(``setup/func/SS: -0.003896 ns``, 3 of 9,530 endpoints, from
``g_tile[0].u_tile/out_vec[2]`` to ``u_pack.head_tag[6]_reg/D``) and
flat timing at SS in ``func`` and ``shift``. Every other check passed,
the tile's sign-off, the 12 model checks and power included.

3 Setup on the extracted wires
==============================

The setup miss came before the ECO. On the extracted wires of the routed
database setup at SS was -5.7 ps (TNS -13.3 ps), against +21.3 ps on the
global routes, which were repaired with 20 ps in hand. The path to
``u_pack.head_tag[6]_reg/D`` timed on both, from the same database:

==============================================  =========  =========
Point                                           Estimate   Extracted
==============================================  =========  =========
Tile 0 clock pin (launch)                       333.1      332.6
``_12321_/Y``, after the head-tag decode        837.1      853.2
``place4766/Y``, the fanout tree                1053.0     1076.0
Data arrival at the register                    1297.3     1324.1
Capture clock at the register                   1367.2     1358.5
Slack                                           +29.1      -5.7
==============================================  =========  =========

The estimate had taken its worst path through ``out_vec[1]``; extracted,
the worst runs through ``out_vec[2]`` and ``place6092``, whose far load
(``_12318_/C``) sees a 226 ps slew. The data path lost 27 ps and the
register tree's capture clock came 9 ps earlier. Eight endpoints lay under
10 ps, all of the pack's head tag behind tile 0's ``out_vec[2]``.

The ECO now repairs setup at SS to 10 ps before it places its hold
buffers (commit cd48fe1). The registers are kept from change, so that no
clock net moves, and buffer removal, pin swaps and gate cloning are left
out, since they move pins between nets whose old wires would stay. Every
new or resized cell is placed with all other cells locked, and the nets on
it are routed again. On P20 the repair resized 7 cells (5 Vt swaps to
SLVT, 2 sized up) and read +11.1 ps at SS. The ECO then placed 73 hold
buffers at 71 endpoints, 80 cells in all, and rerouted 160 nets. Its first
detailed routing stopped on DRT-1231 at the same pin, and the retry
routed clean. The top's flow read on the final database:

::

    final: setup slack 7.9 ps at SS (TNS 0.0), 191.2 ps at FF; hold slack 1.9 ps at FF, 10.9 ps at SS

While the ECO ran, the make of section 2 was still running its checks in
the same build folder and started the ECO stage again when its stamp
changed. It was stopped within a minute, but it had truncated
``eco.log``. The lines of the ECO quoted above were read from that log
before, and the run table below has no ECO row for that reason.

4 Sign-off
==========

``make signoff`` then ran every check on the final database: 25 of its
29 checks passed. The tile passed its sign-off (28 passed), and the
checks that failed are the top's sign-off on its record, flat timing at
SS in both modes and the datasheet tables:

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
signoff_vcvt_tile                          SIGNOFF PASS (run T10, as T8)
signoff_vcvt                               29 classes pass, ``record`` fails on the figures that moved
                                           (setup 7.9 ps against 35.1 recorded, cell area 3,177.3 um2
                                           against 3,397.9, wire length 327,280 um against 345,600)
model checks, 12 views                     pass
handoff_sdc, floorplan, vt_share, scan     pass
flat_func_ss, flat_shift_ss                fail: clock arrivals spread over 108.4 ps (limit 100);
                                           ``func`` also setup -8.4 ps at 4 endpoints
flat func and shift at TT and FF           pass
power_ratio                                idle 4.93% of full load at TT, 7.17% at SS: pass
datasheet_tables                           fail: the clock arrival tables and others moved with the
                                           tree, and the committed tables are release 1.2's
=========================================  ==========================================================

The top's own sign-off figures: setup +7.9 ps at SS, hold +1.9 ps at FF,
+6.6 ps at TT and +10.9 ps at SS in both modes, clock skew 76.7 ps and
port skew 33.9 ps. Flat timing read hold +0.3 ps at FF, +6.6 ps at TT and
+10.9 ps at SS in ``func``.

Flat at SS, the SRAM clock pins arrive from 414.4 ps and the last tile
registers at 522.8 ps. Without the SRAMs the registers alone spread over
102.8 ps (420.0 to 522.8 ps), so the limit is broken by the registers'
own window and not by the SRAM lead alone: the staging column registers
of column 7 come at 420 ps, while the tiles' registers lie between 480.3
and 522.8 ps. At TT the spread is 84.5 ps and at FF 70.1 ps. The four
flat setup misses are input ports into the staging load registers and
load gates (``ld_data[178]``, -8.4 ps; ``ld_valid``, -2.6 ps) and one
path from a staging column into tile 6 (-2.9 ps). Flat timing counts the
port budgets from the mean arrival of both levels, which the tiles'
registers pull 25 ps later than the top's own mean, and the ECO repairs
setup at the top alone.


5 Run table
===========

``scripts/top_table.sh`` on P20's build, excerpts (the full table is
rebuilt by ``make top-table``). Standard cells by origin at the final
stage, from ``scripts/cell_breakdown.tcl``:

::

    origin                      cells area (um2)
    clock buffers                 829      210.1
    clock gates                    56       14.7
    design repair                2305      217.3
    hold buffers                 2270      229.5
    port buffers                 1194      122.0
    scan                           46        3.6
    synthesis                   15007     2380.2
    taps                         9646      281.3

The global route stage's RSZ-0032 line reads "Inserted 986 hold
buffers", but the final netlist holds 2,197 of its cells (all
``HB4xp67``), so 986 counts repaired pins and not cells. The figure of
986 given for P19 in r12 is therefore not a cell count. With the ECO's
73, the top has 2,270 hold buffers: 1,804 feed top registers, 247 SRAM
inputs, 60 tile inputs and 159 mixed loads.

Fall of hold slack from the global routes to the ECO input, median / 99th
percentile / largest over the endpoints within 60 ps, in ps:

==============  ========================  =========================  =========================
Class           FF                        TT                         SS
==============  ========================  =========================  =========================
SRAM inputs     11.6 / 24.0 / 27.8 (556)  7.7 / 25.4 / 29.1 (138)    none within 60 ps
tile inputs     16.1 / 27.9 / 30.3 (329)  20.6 / 29.4 / 31.5 (226)   28.1 / 36.4 / 38.7 (101)
top registers   -0.0 / 9.8 / 30.1 (6802)  -0.0 / 11.7 / 33.3 (4656)  0.2 / 8.3 / 31.1 (3167)
==============  ========================  =========================  =========================

The falls of the spine tree are larger than P14's at the SRAM inputs
(24.0 ps at FF, against 15.6) and at the tile inputs (27.9 at FF and 36.4
at SS, against 15.7), and about the same at the top registers (9.8 at FF,
11.7 at TT, against 9.6). By the rule of the specification, section 11.5,
the margins would rise to 33 ps for the SRAM inputs and 45 ps for the
tile inputs, which the ECO covered in P20 with 73 buffers instead. The
tile clock pins saw slews of 24.8 to 46.3 ps at FF, 26.6 to 47.5 ps at TT
and 30.7 to 51.0 ps at SS at the final stage, wider than P16's range from
which the views' slews were taken.

Clock arrivals at the final stage, in ps:

======  =========  ==============  =========  =========  ============  =========
Corner  Registers  Range           Port skew  Tile pins  Tile slew     SRAM lead
======  =========  ==============  =========  =========  ============  =========
FF      286.7      265.3 to 318.9  20.6       199.0      24.8 to 46.3  28.7
TT      351.0      325.9 to 386.0  24.0       243.0      26.6 to 47.5  33.9
SS      466.3      429.1 to 507.4  30.4       322.1      30.7 to 51.0  41.3
======  =========  ==============  =========  =========  ============  =========

SRAM read setup at SS 452.4 ps, read hold at FF 124.9 ps, input setup at
SS 175.1 ps and input hold 1.9, 22.2 and 51.4 ps at FF, TT and SS at the
final stage. The top's clock tree has 829 buffers and at most 21 levels.


6 Against P14 and the targets
=============================

The release 1.3 targets on P20, against release 1.2 (P14):

====================================  ===================  ====================  ================
Figure                                P14                  P20                   Target
====================================  ===================  ====================  ================
Top hold buffers                      5,876                2,270                 at most 2,000
Top's own cells, no taps or fill      25,407               21,707                at most 21,500
Clock buffers                         801                  829                   --
Design repair buffers                 2,427                2,305                 --
Top's own cells' power, TT full load  13.32 mW             12.48 mW              at most 12.0 mW
Clock trees of both levels, TT        16.54 mW             16.63 mW              at most 16.54 mW
Top setup at SS (sign-off)            +35.1 ps             +7.9 ps               at least 0
Top hold at FF, TT, SS                +2.2, +4.3, +5.1 ps  +1.9, +6.6, +10.9 ps  at least 0
Flat clock spread at SS, TT, FF       67.9, 53.0, 56.7 ps  108.4, 84.5, 70.1 ps  at most 100 ps
Flat setup at SS                      +1.9 ps              -8.4 ps               at least 0
====================================  ===================  ====================  ================

The top's own standard cells draw 12.48 mW at TT full load
(``scripts/power_ratio.sh`` on the locked workload): clock tree 4.95 mW,
logic 5.75, design repair 0.98, port buffers 0.59, hold buffers 0.22 and
leakage 0.02 mW. The hold buffers saved 1.0 mW against P14, but the clock
tree rose by 0.09 mW and the logic by 0.16 mW. The tiles' clock trees
draw 11.68 mW, as in P14, so both levels' clock trees draw 16.63 mW.

All four targets of release 1.3 miss in P20, each by less than a tenth,
and flat timing at SS fails, so P20 cannot be released. It is the first
attempt on each target.

7 Trial P21: small delay buffers in the clock tree
==================================================

The top's clock tree balances its branches with chains of ``BUFx12f``
used as pure delay, 160 of them in P20, each driving the next buffer's
input. Trial P21 made every chain buffer whose only load is one buffer
input within 20 um a ``BUFx2`` (LVT), which spends about 0.030 fJ of
internal energy per ps of delay at TT against 0.18 fJ for ``BUFx12f``,
and kept every buffer that drives real loads strong. It ran from P20's
placement to the global route stage at 8 threads and was judged there,
on the flow's wire estimates and with default activity, so its power
figures are estimates that do not compare with the bench figures above.
The flow change is not on main.

========================================  ===================  ===================
Global route stage                        P20                  P21
========================================  ===================  ===================
Delay-chain buffers                       160 BUFx12f          117 BUFx2, 1 BUFx12f
Clock buffers, levels                     829, 21              787, 19
Top clock power at TT, estimate           5.09 mW              4.52 mW
Setup at SS, top and flat                 +21.3, +1.9 ps       +21.1, -10.7 ps
Hold at FF, top and flat                  +2.8, +2.1 ps        +7.5, +3.9 ps
Flat clock spread at SS, TT, FF           93.7, 77.3, 68.8 ps  102.9, 93.9, 93.0 ps
Port skew at SS (limit 46.9 ps)           41.5 ps              46.5 ps
========================================  ===================  ===================

The clock power falls by about 0.57 mW, enough on this estimate to bring
the top under 12.0 mW and both levels' clock trees under 16.54 mW, but
the trial breaks the flat spread at global route already. A ``BUFx2``
link delays 18 to 19 ps at SS against 16.5 ps for ``BUFx12f``, and the
SRAM trunk, counted with the old step in a first version, came out 32 ps
early. With the step at 19 ps the SRAMs sit 103 to 108 ps below the
latest tile register, since P20's spread at global route leaned on its
SRAM trunk overshooting its aim by 12 ps. The SRAM lead and the window of
the balance on the global routes must therefore be set again before the
smaller buffers can land.

8 Open
======

- Flat clock spread at SS: the spine tree's register window is 102.8 ps
  wide flat at SS. The clock stage balanced the tile pins to 236.9 ps
  against an aim of 239.9 ps, which put the tiles' registers at 423.8 ps
  against the top registers' 426.8 ps on placement estimates. On the
  final database the tile pins arrive at 322.1 ps and the top registers'
  mean at 466.3 ps at SS, so the tiles' registers come about 39 ps after
  the top's, and the global route stage had added five delay buffers to
  the tile trunk (``tile_route1_delay_1`` to ``_5``). That stage takes
  its window from the latest group of registers on the global routes'
  estimate, 544.5 ps at SS, about 100 ps after the tile registers'
  444.9 ps (the stage's clock report names the staging column 0 data
  registers at 537.1 ps), and aims the tiles, the register tree (three
  delay buffers) and the SRAM trunk (six) at it. On the final database
  no top register comes later than 507.4 ps. The window is to be taken
  from figures that hold after routing, and the SRAM lead set within
  what is left of the 100 ps.
- Flat setup at SS on the load ports: the ECO's setup repair is to take
  the flat slack of the top's endpoints, as its hold repair does.
- Power: smaller delay buffers (section 7) cut the top's clock power by
  about 0.57 mW on the global route estimate. They are the second attempt
  on both power targets and can land once the balance is set again.
- Hold buffers and cells: 1,804 of the hold buffers feed top registers,
  whose own clock window is 53.6 ps wide at FF.
- The ECO's first detailed routing stops on DRT-1231 at the same pin in
  every run, and the retry from the global routes takes about 20 minutes.
- The release run has not been made.
