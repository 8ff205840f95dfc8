.. ======================================================================
   r17_apb_reset.rst   APB reset fix, top clock tree, T14, P33 and P34
   ======================================================================

########################################################################
Run Record r17: APB Reset Against a Held Update and the Top's Clock Tree
########################################################################

1 Scope
=======

An APB reset while a seed update waited for the op in progress lost the
automatic DEFAULTS update, and a STATUS read completing at Er+4 read
busy 0 before the core had taken it. This record covers the RTL change
and its test (section 2), the top's layout runs that the change needed,
P31 to P33 (sections 3 and 4), the runs T14 and P33 of ``make signoff``
(section 5) and run P34, whose ECO places clock buffers (section 6). Figures that involve the SRAMs rest on their
typical-only view and are estimates.

2 The handshake after an APB reset
==================================

The APB reset clears the request. When the core still held a seed
update behind the op in progress, the synchronized acknowledge was low,
so the APB side raised its automatic DEFAULTS request at Er+3. The core,
which never saw the request fall, reached DONE and raised the
acknowledge, the APB side took it as the answer to its DEFAULTS request,
and DEFAULTS was never copied. STATUS.busy was the request or the
synchronized acknowledge, so a read that completed at Er+4, sampled at
Er+3, read busy 0.

Commit 3d27039 changes two things:

- The core marks a copy whose request it sees low before it has
  acknowledged (``orphan`` in ``rtl/vcvt_apb_core.sv``). It applies the
  copy once, leaves DONE without an acknowledge and takes the next
  request as a new update. The normal handshake keeps its edges.
- STATUS.busy also holds while the automatic update is still to be sent
  (``fresh`` in ``rtl/vcvt_apb_regs.sv``), so it reads 1 from the APB
  reset until that update is done, and a write completing at Er+4 gets
  ``pslverr``.

Commit caed6fb adds the bench run ``apb_reset_update``. Each of its 12
trials holds a seed update behind an E4M3 to FP64 op by a freeze or by a
missing source vector, resets the APB side 2 to 12 ``apb_clk`` cycles
after COMMAND for 1 to 3 edges, and then either polls STATUS after the
hold or reads it once to complete at Er+4. Four FP32 to INT8 ops at
scale 9 with saturation code 2 follow. On the RTL before 3d27039 every
trial failed, on seeds 1 to 40:

.. code-block:: text

   apb_reset_update trial 0: 93 INT8 results saturate, 80 of them 0x7F where 0x80 is due:
     ops accepted after STATUS.busy read 0 still use saturation on from DEFAULTS 0x5
   apb_reset_update trial 2: STATUS read completing at Er+4 gave 00000004, busy 0 while
     the core still holds the seed update

With only the core's half of the change the Er+4 trials still failed,
and with only the APB side's half every trial failed. On 3d27039 all 12
bench runs passed (``signoff run signoff/vcvt.toml --only design,bench
-j 2``, 4.3 s of simulation for the twelve). Coverage and mutants on the
same tree passed: lines 100%, branches 99.46%, 29 of 30 mutants over all
modules and 18 of 20 in control logic caught, none surviving in either
APB file.

Commit a9d4110 adds six trials (12 to 17) to the same run, under a
freeze and a missing source vector, in which a DEFAULTS write of 0x5
starts at Er+1, Er+2 or Er+3 and completes at Er+4. The write must get
``pslverr`` and leave DEFAULTS at 0, the INT8 ops after it must give
0x80, and the same write retried once busy reads 0 must be taken and
make two more ops saturate. On main all 12 runs pass and the run ends
at 19.08 us of simulated time against 12.07 us. On the RTL before
3d27039 all six trials fail, as they do with either half of the mend
alone:

.. code-block:: text

   apb_reset_update trial 12: DEFAULTS write of 0x5 completing at Er+4 got pslverr 0,
     want 1 because STATUS.busy is 1 until the automatic defaults update is done
   apb_reset_update trial 12: DEFAULTS reads 00000005 after the automatic defaults
     update, want 0: the DEFAULTS write completing at Er+4 was applied

Writes to COMMAND or a SEED register completing at Er+4 are not tested,
and the check that the retry gets no ``pslverr`` has not been seen to
fail.

3 Run P31: the register tree in the tile row
============================================

Run P31 is ``make signoff THREADS=14`` of commit 3d27039 on a clean
clone with an empty build folder. Its tile, T14, gave T12's figures
(setup +1.9 ps at SS, hold +3.9 ps at FF). The top's global route stage
repeated P30: the balance left the top's registers at 610.9 ps on the
global routes, against 439.9 ps on placement, and setup read -83.8 ps
at SS before repair. P31 was stopped there.

Timed on P31's clock tree database, at SS, the gate groups came out far
later on the global routes than on placement, while the ungated
registers did not:

=============================================  ==============  ============
Registers                                      Placement (ps)  Global (ps)
=============================================  ==============  ============
``u_staging.g_column[3].u_load_gate`` group    457.1           613.8
``u_staging.g_column[3].u_staged_gate`` group  452.8           608.2
``u_staging.g_column[6].u_load_gate`` group    420.3           510.7
ungated registers                              441.1           458.9
=============================================  ==============  ============

The clock path of the latest group runs through the builder's upper
levels, which it had placed near the registers' centroid, in the
channels between the tiles. Over the tiles only M7 is left, and it runs
north to south, so a net between two channels is routed up into a band
and back. On the global routes ``clknet_0_clk``, from (166, 80) to
(130, 80) and (206, 80) um, carried 33.8 fF of wire against about 11 fF
estimated, and four stages on the way to the group's gate took 22 to
48 ps more than on placement. The balance then delayed every other
group to the latest, and the trunks followed.

Commit cf96fa2 moves every tree buffer that the builder leaves in the
tile row straight to the nearer band (19 in P32 and P33).

4 Trials P32 and P33
====================

Both trials start from P31's placement at 14 threads. In P32, with the
buffers moved, the registers came to 515.2 ps on the global routes, but
the stage's repair could not fix the gating checks of ``ld_valid`` into
the staging load gates: -65.0 ps before repair and -58.9 ps after its
first round. The worst of them:

.. code-block:: text

   Startpoint: ld_valid (input port clocked by clk)
   Endpoint: u_staging.g_column[7].u_load_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
     990.8   input external delay (u_pack.g_column[1].column_data[1]_reg at 520.8 ps)
   1150.2 ^ u_staging.g_column[7].u_load_gate.u_cell/CLK
     -51.4   library setup time
     -65.0   slack (VIOLATED)

The load gate's clock pin arrived 308 ps ahead of the register from
which the port's budget counts, because the gate's delay buffers stood
behind its output: the gate group had come out 180 ps early on
placement and took nine. P33 puts the delay chains ahead of each gate's
clock pin instead (also cf96fa2), so the gating check moves with the
gate's registers, and the enable's hold keeps the gate's own branch in
hand.

=========================================  ======  ======  ======
Global route stage, SS setup / FF hold     P31     P32     P33
=========================================  ======  ======  ======
Registers' mean arrival (ps)               610.9   515.2   533.9
Setup before repair (ps)                   -83.8   -65.0   -89.3
Setup at the end of the stage (ps)         --      -58.9   +11.2
Hold at the end of the stage (ps)          --      --      +7.4
Hold buffers                               --      --      259
=========================================  ======  ======  ======

P31 and P32 were stopped during the stage's repair; P32's -58.9 ps is
its first round. P33's setup before repair came from the tile outputs
into ``u_pack.head_tag`` (worst ``g_tile[0].u_tile/out_vec[0]`` to
``head_tag[7]``), which the stage's setup repair took to +21.6 ps by
sizing alone. P30 had needed 2,005 hold buffers in the same stage.

5 Runs T14 and P33
==================

P33 was continued from its global route stage by ``make signoff
THREADS=14`` of commit cf96fa2 on the same build folder, whose earlier
stages (kit, tile T14, the top's synthesis and placement) came from
P31's ``make signoff`` of 3d27039 and are unchanged by cf96fa2, since
every stage reruns when the content of its inputs changes. T14's
figures are T12's (setup +1.9 ps at SS, hold +3.9 ps at FF).

The top's detailed routing ended with 0 violations. At the ECO input the
top read setup -18.0 ps at SS (TNS -78.8 ps), all on paths from
``g_tile[0].u_tile`` into ``u_pack.head_tag``, and hold -2.0 ps at FF.
The ECO repaired setup to +12.7 ps on its estimate, placed 6 hold
buffers, rerouted 51 nets and routed clean on its first attempt. The
final stage read setup +11.8 ps at SS and hold +4.9 ps at FF and
+13.9 ps at SS. The layout picture is ``runs/vcvt_final_p33.png``,
drawn by ``flow/common/layout_image.py`` from P33's final DEF.

``make signoff``'s sign-off of the tile ended SIGNOFF PASS, 28 passed,
and its sign-off of the top:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 789 s
     fail port_skew/func/SS/clk: 0.048178 ns (at most 0.046875),
       u_write_port.tile_ready[5]_reg/CLK at 0.4283, mean 0.4765; 1 of 1093 port registers over
     fail slew/func/TT: 73.142 ps (at most 60), u_core_reset_sync.stage3[5]_reg/CLK; 2 of 4039 pins over
     fail slew/shift/TT: 73.142 ps (at most 60), u_core_reset_sync.stage3[5]_reg/CLK; 2 of 4039 pins over
   FAIL  record       20 of 21 items passed, 0 s
     fail excepted_endpoints: 2188, recorded as 2192 (within 0.02)
   SIGNOFF FAIL vcvt (not signed off): 28 passed; failed: clocks, record

Its figures include setup +11.8 ps and hold +4.9 ps and 84.829 mW of
power. Both ``clocks`` misses are registers that hang directly on upper
levels of the register tree: ``stage3[5]_reg`` at the far end of
``clkbuf_3_1_0_clk_regs`` (11 loads, 31.5 fF, 69.5 ps of slew and
20.1 ps of wire delay at TT) and ``tile_ready[5]_reg`` on
``clkbuf_3_7_0_clk_regs``, 48 ps ahead of the port registers' mean at
SS. The three items stand in ``signoff/pending``. A ``signoff run`` of
the top started by hand before ``make signoff`` had judged the tile
failed ``levels`` and read ``power_mw`` as 33.0 mW, without the tiles'
power, and is not counted.

``scripts/hier_flat.sh`` on P33's final database, at 4 threads a
session, gave the table below. The SS rows beyond 2 ps all start at
``g_tile[0].u_tile/out_valid``, as in P30.

======  =====  ====  ============  ===========  ===========
Corner  Check  Rows  Highest (ps)  Lowest (ps)  Beyond 2 ps
======  =====  ====  ============  ===========  ===========
SS      setup  56    -0.1          -6.5         14
FF      hold   365   +1.8          +0.2         0
TT      hold   96    +1.2          +0.6         0
======  =====  ====  ============  ===========  ===========

Of the rest of ``make signoff``, the tile's six model checks passed.
The top's ``func`` SS model check failed on one limit:

.. code-block:: text

   model_check: FAIL 1 outputs whose max_capacitance is not their largest index
     (scan_out[8] 23.134 fF against 23.133)

The view's limit and its load axis are rounded apart by 0.001 fF, which
is a fault of the view writer. The other five top model checks, flat
timing, the plain SDC check, power, floorplan, scan and reset
simulations and the datasheet tables were still running or to come, and
none of their results are given here.

6 Run P34: clock buffers by ECO
===============================

Both ``clocks`` misses of P33 are registers that hang directly on an
upper level of the register tree. Commit 45d657c adds a step to the
top's ECO stage (``flow/vcvt/clock_pins.tcl``) that runs on the
extracted routed database ahead of setup and hold repair. Every
register clock pin of ``clk`` whose slew at TT exceeds 52 ps gets a
``BUFx2`` beside it that drives it alone, and every register on a port
path clocked more than 36 ps before the port registers' mean at SS gets
such buffers in series. The ECO's routing now also reroutes the clock
nets of the cells it changes. Run P34 reran the ECO stage and every
later step by ``make signoff THREADS=14`` of that commit on a copy of
P33's build folder, so its earlier stages are P33's. The step logged:

.. code-block:: text

   clock pins: 3476 register clock pins of clk, 1164 of them on port paths, mean arrival 507.1 ps
   clock pins: buffer at u_core_reset_sync.stage3[5]_reg/CLK, slew 73.3 ps at TT before, 6.8 after
   clock pins: buffer at u_pack.info_tag_entry[105]_reg/CLK, slew 60.5 ps at TT before, 6.3 after
   clock pins: buffer at u_write_port.tile_ready[0]_reg/CLK, slew 55.0 ps at TT before, 6.7 after
   clock pins: port register u_write_port.tile_ready[5]_reg/CLK clocked -48.6 ps from the mean before, -28.7 after

The ECO then repaired setup from -18.0 to +14.9 ps on its estimate and
placed 7 hold buffers at 6 endpoints. Its 100 rerouted nets took five
detailed routing iterations (651, 279, 263, 2 and 0 violations) where
P33's 51 nets routed clean at once, and the stage took 53 minutes. The
table below sets sign-off's clock figures of P33 and P34 side by side.

=======================================  =============  =============
Figure                                   P33            P34
=======================================  =============  =============
Port skew of ``clk`` at SS (limit 46.9)  48.2 ps        34.6 ps
Clock pin slew at TT (limit 60)          73.1 ps        47.3 ps
Setup slack at SS                        +11.8 ps       +12.2 ps
Hold slack at FF                         +4.9 ps        +1.1 ps
Hold slack at TT                         +8.9 ps        +4.4 ps
Hold slack at SS                         +13.9 ps       +9.5 ps
Power                                    84.829 mW      84.832 mW
=======================================  =============  =============

The worst hold paths at FF run between ``u_pack`` tag registers
(``info_tag_entry[39]_reg`` to ``head_tag[4]_reg``), which the ECO
repairs to 5 ps on its own extraction. ``make signoff``'s sign-off of
the tile ended SIGNOFF PASS, and that of the top ended SIGNOFF OPEN, 29
passed, with only ``record`` open on ``excepted_endpoints`` (2,188
against 2,192).

The four endpoints are a change of synthesis. The APB core's state
register of release 1.3 was recoded one-hot by Yosys into four flops,
and with the ``orphan`` logic, which reads the state, Yosys keeps it
binary in two (``state[0]_reg`` and ``state[1]_reg``), as the top's
synthesized netlists of 3d27039 and its parent show. The state's D pins
are reached from the APB side's ``kind`` register under the
``apb_clk`` to ``clk`` exception, so fewer endpoints lie under it, and
``timed_endpoints`` falls by the same four (20,264 to 20,260).

``signoff run --record`` of the top then wrote the figures that main
moves to ``runs/signoff.csv`` (``excepted_endpoints`` 2,188,
``timed_endpoints`` 20,260, ``synth_cells`` 15,222, setup and hold
slack, power and wire length), and with the pending row removed the
next ``signoff run`` of the top ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vcvt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Of ``make signoff``'s 30 project checks, 25 passed: the 12 model checks
(the top's ``func`` views with the limit recording of commit de9083f),
the plain SDC check, flat timing at TT and FF in both modes, the Vt
share at both levels, the idle power script, the tile's floorplan check,
the scan shift simulation and the four-state reset simulation. Five
failed:

=======================  ==========================================================
Check                    Result
=======================  ==========================================================
``flat_func_ss``         clock spread 103.6 ps against 100 (setup +1.9, hold +9.5 ps)
``flat_shift_ss``        the same spread
``hier_flat``            12 of 48 SS setup rows beyond 2 ps, all from ``out_valid``
``floorplan_vcvt``       4 logic cells in the channel between tiles 3 and 4
``datasheet_tables``     four tables differ from the committed ones of release 1.3
=======================  ==========================================================

The spread runs from the SRAM clock pins (420.4 ps at SS) to the
registers of tiles 2 and 3 (524.0 ps), whose ``clk`` pins arrive 10 to
17 ps after the other six tiles'. Flat timing of P33's final database
at SS reads the same 103.6 ps, so it came with the tree of cf96fa2 and
not with the ECO. The SRAMs lead the top registers' mean by 52.5 ps at
SS, against the 43.3 ps that the global route stage aims at. The check
of P33's placed, clock tree, global route and routed databases finds
the same 4 channel cells, so the top's placement of the netlist of
3d27039 put them there. The four datasheet tables (clock arrivals,
clock views, freeze copies and freeze budget) were generated from P34
and committed with the documents that quote them. The three other
failures stand in ``signoff/pending``.

7 Flat coupling at the tile's ports
===================================

The 12 setup rows of the hierarchical check that read up to 6.5 ps
worse through the tile views than flat all start at
``g_tile[0].u_tile/out_valid``. Its net inside the tile runs 58 um from
``place2460`` to the south pin and carries 7.77 fF, of which 3.18 fF is
coupling at the port node itself. The views count it, and the tile timed
alone with the top's external load of 3.25 fF gives the view's table
figures exactly (327.28 ps and 41.6 ps of slew at the pin at SS). Flat,
the driver saw 7.84 fF in all, against 11.02 fF through the view:
OpenSTA drops a coupling capacitor at a port node of a SPEF read with
``read_spef -path``, since that node is then a hierarchical pin. On
P34's tile SPEF that is 390 capacitors, 0.14 fF or less on every other
tile pin, and none on an input.

Commit 543a976 has flat timing and the flat side of the hierarchical
check read a copy of the tile's SPEF in which each such capacitor is
grounded on its own net's node (``scripts/spef_port_coupling.py``). With
that copy the three worst rows from ``out_valid`` read within 0.06 ps of
the views, and flat ``wire7462/A`` is reached at 678.10 ps with 42.6 ps
of slew, against 678.27 and 41.6 ps through the view.

``make signoff``'s hierarchical check, run on P34's build folder with
this commit's scripts (``bash scripts/hier_flat.sh``, 2 threads, 2
checks at once), passed: the 48 setup rows at SS lie within 0.1 ps, the
365 hold rows at FF and the 97 at TT within 1.8 and 1.2 ps, as before.

8 Trials P35 and P36: SRAM clock delay and channel cells by ECO
===============================================================

Commit 61a3d61 adds two steps to the top's ECO stage. Every logic cell
that overlaps a channel between tiles is moved to the nearer band and
legalized there alone, with hard blockages over the channels
(``flow/vcvt/channel_cells.tcl``). Then, from the stage's own flat clock
report at SS, every SRAM whose clock pins lie more than 90 ps before the
latest clock pin of both levels gets a buffer ahead of both its pins.
Run P35 is ``make build/vcvt/eco.odb`` and ``make final-top`` of that
commit on a copy of P34's build folder, at 12 and 14 threads.

A first attempt placed a ``BUFx2`` at each SRAM and estimated 115 ps of
delay for it on the two 25 fF pins. It also blocked the channels for
every cell at the final legalization, which then failed on a setup
repair buffer standing in a channel (DPL-0036 on ``wire7986``). The
commit uses a ``BUFx12f`` and blocks the channels only while the moved
cells are legalized. In P35 the four cells went from y 66.2 to 66.7 um
to y 18.9 to 19.4 um, just south of the channel, and the floorplan check
of the final database passed, with the 7 channels holding only buffers,
inverters and physical cells. The SRAM step placed 12 buffers, two at
SRAMs 2, 3, 5 and 7, and routing of the ECO's 124 nets ended clean.

The SRAM buffers unloaded the trunk's pair buffers (each drives two
SRAMs), which then ran faster than the new buffers' delay. Flat at SS,
SRAMs 0, 1, 4 and 6 came about 12 ps later and SRAMs 2, 3, 5 and 7 3 to
8 ps earlier, so the spread grew:

.. code-block:: text

   clock_spread_ps: clk  107.0 over 14900 pins, top 95.9 (417.7 to 513.6, 3492 pins) tile 52.9 (471.9 to 524.8, 11408 pins)

P35's final stage read setup +8.3 ps at SS and hold -1.8 ps at FF. The
three worst hold paths run from ``u_pack`` tag registers into scan-in
pins of their chain neighbours (``info_tag_entry[39]_reg`` to
``head_tag[4]_reg/SI``, -1.8 ps; ``info_tag_entry[28]_reg`` to
``info_tag_entry[4]_reg/SI``, -1.7 ps; ``head_tag[3]_reg`` to
``assembly_tag[10]_reg/SI``, -1.0 ps). P34 reads the same three at
+1.1, +1.1 and +1.9 ps. The launching registers were clocked 2.4 ps
earlier at FF (265.4 against 267.8 ps), after the ECO had rerouted the
clock nets of the cells it changed, and the ECO repairs hold only on
its own extraction, before that routing. The top's view at ``func`` FF
then stopped in the writer's own consistency check on ``apb_pwdata[3]``
(0.010 ps against 0.01 ps allowed), which commit 6bf2473 widens to
0.05 ps; the tile's nine views written again with it are those of P34
byte for byte. The other views and checks were not run on P35.

Commit 5e5fdd7 puts the SRAM delay ahead of the SRAM trunk's root
instead, as ``BUFx2`` buffers in series until the earliest SRAM pin is
estimated within 90 ps of the latest pin. On P34's final database one
such buffer moved every SRAM pin by 17.2 ps late at SS. Run P36 is the
ECO stage of commit 543a976, which carries it and the flat scripts of
section 7, on P35's build folder at 11 threads. Its ECO placed one
buffer ahead of the SRAM trunk (earliest SRAM pin estimated at 436.7 ps
flat against the 434.4 ps aim), moved the same four cells, and placed
8 hold buffers at 6 endpoints. Detailed routing of its 111 nets took
five iterations (698, 288, 277, 2 and 0 violations), and ``make
final-top`` followed at 14 threads. Flat timing at SS in ``func``
(``scripts/flat_timing.sh`` at 10 threads) and the top's floorplan
check then passed on its final database:

.. code-block:: text

   clock_spread_ps: clk   84.9 over 14900 pins, top 73.8 (439.9 to 513.7, 3492 pins) tile 52.9 (471.9 to 524.8, 11408 pins)
   setup_slack_ps: 1.9, 0 failing endpoints
   hold_slack_ps: 5.2, 0 failing endpoints
   check_floorplan vcvt: 9 passed, 0 failed, 0 open

The SRAMs now lead the latest pin by at most 84.9 ps, and the earliest
of them (439.9 ps) lies within 4 ps of the earliest register. The final
stage read setup +7.7 ps at SS and the same three hold misses as P35 at
FF (-1.8, -1.8 and -1.0 ps, from ``info_tag_entry[39]_reg`` to
``head_tag[4]_reg/SI`` first). P36's views, the other flat corners and
modes, the model checks and ``signoff run`` were not run. Its layout
picture is ``runs/vcvt_final_p36.png``.

9 Open items
============

- The flat clock spread at SS on main's layout P34 (103.6 ps) and the
  4 logic cells in its channel between tiles 3 and 4. Main's ECO stage
  clears both in trial P36 (84.9 ps, floorplan check passed), and a run
  of it through sign-off is still to come.
- Hold after the ECO's routing: the stage repairs hold on its own
  extraction, before it reroutes the clock nets of the cells it
  changes, and in P35 and P36 that rerouting took three scan-in pins
  of ``u_pack`` to -1.8 ps at FF. A second hold pass on the routed and
  extracted ECO database is needed.
- Writes to COMMAND or a SEED register that complete at Er+4 after an
  APB reset are not tested in the testbench, which is locked again.
- The whole build was not repeated from an empty folder at cf96fa2 or
  any later commit.
