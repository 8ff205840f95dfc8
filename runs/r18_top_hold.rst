.. ======================================================================
   r18_top_hold.rst   Top hold stage after the ECO, run P37
   ======================================================================

#############################################################
Run Record r18: Hold After the Top's ECO Routing and Run P37
#############################################################

1 Scope
=======

The top's ECO stage repairs hold on its own extraction and then routes
the nets of every cell that it changed. In trials P35 and P36 (record
r17, section 8) that routing moved three ``u_pack`` scan launches 2.4 ps
earlier at FF, and the final stage read hold -1.8 ps there. This record
covers the hold stage that now follows the ECO (section 2), run P37,
which ran it and every later step on P36's build folder (section 3), and
``make signoff``'s checks on P37 (section 4). Figures that involve the
SRAMs rest on their typical-only view and are estimates.

2 The hold stage
================

Commit e46bb13 adds ``flow/vcvt/hold.tcl`` (``make hold-top``) between
the ECO and the final stage. It extracts ``eco.odb`` again, times it at
the top at SS, TT and FF, and runs ``scripts/flat_timing.sh`` at the
three corners side by side on the same wires. Every endpoint whose hold
slack at any corner, at the top or flat, lies under 5 ps gets ``BUFx2``
buffers in series at its pin, by the ECO's rule and setup guard. Only
the new buffers move, and only their nets are routed, by the ECO's own
routing procedures run in a folder of their own (``hold_route``), so
that ``eco.odb`` stays as the ECO stage wrote it. No clock net is
changed. A database with no endpoint under the margin passes on
unchanged, and the stage stops if endpoints lie under the margin and
none can take a buffer. The final stage now opens ``hold.odb``.

The buffer loop repeats the ECO stage's (``flow/vcvt/eco.tcl``).
Merging the two into one procedure changes the ECO stage's inputs, and
make would then run that stage again, so it waits for the next run of
the ECO.

3 Run P37
=========

Run P37 is ``make hold-top`` (12 threads), ``make final-top`` (14),
``make -j6 abstract-top`` (2 each) and ``make handoff`` of commit
e46bb13 on P36's build folder, whose every stamp up to the ECO matched
the commit's inputs, so make ran the hold stage and the later ones
alone. Its tile is T14 and its ECO P36's. The hold stage took 52
minutes, 40 of them in detailed routing. It read on the ECO's database:

.. code-block:: text

   hold_before: setup slack 7.4 ps at SS (TNS 0.0), 208.2 ps at FF; hold slack -1.8 ps at FF, 5.3 ps at SS; utilization 11.7%
   hold_before: hold slack 0.9 ps at TT
   hold: 14 endpoints under 5.0 ps of hold at the top or flat
   hold: buffer 1 at u_pack.head_tag[4]_reg/SI, hold -1.8 ps before it
   hold: buffer 2 at u_pack.info_tag_entry[4]_reg/SI, hold -1.7 ps before it
   hold: buffer 3 at u_pack.assembly_tag[10]_reg/SI, hold -1.0 ps before it
   hold: 14 hold buffers placed at 14 endpoints

Flat, the same database read hold -1.8 ps at FF on three endpoints,
+0.9 ps at TT and +5.3 ps at SS, and the clock spread over 85.2 ps at
SS. Of the 14 endpoints, 11 are scan-in pins (nine in ``u_pack``,
two ``wp_tag`` registers of the write port), two are SRAM data inputs
(``wdata_in[5]`` of SRAM 7, ``wdata_in[46]`` of SRAM 5) and one a seed
register's D pin. Detailed routing of the 14 buffers' nets took four
iterations (174, 147, 145 and 0 violations). The final stage then read:

.. code-block:: text

   final: clk latency at SS 292.8 to 550.8 ps
   final: clk latency at FF 239.7 to 339.6 ps
   final: setup slack 7.3 ps at SS (TNS 0.0), 208.6 ps at FF; hold slack 5.2 ps at FF, 18.3 ps at SS; utilization 79.7%

The layout picture of P37's final DEF is ``runs/vcvt_final_p37.png``.

4 Sign-off of P37
=================

The 30 checks of ``make signoff`` were run from its own recipe lines
(``make -n -o handoff signoff THREADS=3``), in five lanes side by side
at three threads each, on P37's build folder after the views and
``make handoff``. ``signoff run`` ended SIGNOFF PASS at ``vcvt_tile``
and at ``vcvt`` (30 passed, ``record`` 21 of 21 within its tolerances,
so no ``--record`` was needed). The top's sign-off figures:

.. code-block:: text

   setup_slack_ns=0.007335 hold_slack_ns=0.005173 power_mw=84.833 synth_cells=15222
   hold func: SS +18.3 ps, TT +11.5 ps, FF +5.2 ps (u_staging.g_column[7].load_data[15]_reg/QN to SRAM 7 wdata_in[15])
   clock_skew 70.9 ps, port_skew 34.7 ps, clock_slew 47.3 ps

Flat, in ``func`` and ``shift``:

.. code-block:: text

   SS: setup +1.9 ps, hold +18.3 ps; clk spread 84.9 ps (439.9 to 524.8 ps, 14,900 pins)
   FF: setup +185.5 ps, hold +3.9 ps (inside the tiles); clk spread 75.3 ps
   TT: setup +133.2 ps, hold +11.5 ps; clk spread 78.4 ps

``shift`` reads the same hold and spread at each corner, with setup of
+545.0, +671.0 and +738.6 ps. The six flat checks passed, so the two
flat rows of ``signoff/pending`` for P34's 103.6 ps are removed. The
top's floorplan check passed 9 of 9, with no logic in the channels, and
its pending row is removed too; ``signoff/pending`` is now empty. The
hierarchical check passed: 51 setup rows at SS within 0.131 ps, 366
hold rows at FF within 1.820 ps and 97 at TT within 1.197 ps of flat.
The 12 model checks, the plain SDC check, the Vt share of both levels
(top SLVT 0.58%), the floorplan check of the tile, the scan shift
simulation (39 chains, 1740 shift cycles), the four-state reset
simulation and the idle power script (5.10% at TT, 7.37% at SS, against
15%) passed. The datasheet table check failed on the four tables that
follow the top's clock tree (clock arrivals, clock views, freeze copies
and freeze budget). They were generated from P37, committed with the
documents that quote them, and the check then passed on its own rerun.
``signoff run --release`` was not run, since main is not a release.

5 Open items
============

- P37 was not rebuilt from an empty build folder. Its stages up to the
  ECO come from earlier commits' runs in the same folder (P31, P33 and
  P36), whose inputs match main's by content.
- The hold stage's buffer loop repeats the ECO stage's; merging them
  changes the ECO stage's inputs and is left for its next run.
- The hold stage adds its buffers by the top's and flat timing of its
  own extraction and routes them without a second pass; a change in
  the routed wires of the buffers' neighbours is judged only by the
  final stage and sign-off, which passed on P37.
- Writes to COMMAND or a SEED register that complete at Er+4 after an
  APB reset are not tested in the testbench, which is locked.
