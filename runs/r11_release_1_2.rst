.. ======================================================================
   r11_release_1_2.rst   release run of 1.2, runs T8 and P14
   ======================================================================

##########################################################
Run Record r11: Release Run of Release 1.2 (T8, P14)
##########################################################

1 Setup
=======

Runs T8 (tile) and P14 (top) are one ``make signoff THREADS=14`` on a
fresh clone of commit f61f403, started at 00:41 on 2026-12-22. The clone
stood beside the locked limits, so the sign-off command judged the
``lock`` class in the same run. ``build/`` was a link to an empty folder
on a machine whose ``/var/cache`` was empty, so every stage ran from the
RTL: the kit's Liberty files, both syntheses, scan, floorplan, grid,
placement, clock tree, global and detailed routing, the ECO, final, GDS,
the tile's three flow views and the 12 timing views of both levels, each
in a session of its own, then the handoff folder and every check of the
``signoff`` target. Figures that involve the SRAMs rest on their
typical-only view, derated by 10%, and are estimates.

After the make run, ``signoff run --record`` ran at each level on the
same build (``--out build/signoff_record/LEVEL``, the tile on 4 cores,
the top on 6), then ``signoff run --release`` (section 5).

2 Run time
==========

The parts end at the time stamps of their last file in the build folder.

===================================  ==============  ==========
Part                                 Ended           Minutes
===================================  ==============  ==========
Kit Liberty files, tile to views     00:53           12
Top synthesis to placement           00:56           3
Top clock tree                       01:00           4
Top global route and repair          01:14           13
Top detailed route                   01:39           25
Top ECO (two flat runs, ECO route)   02:00           21
Top final, GDS and 12 timing views   02:14           14
Tile and top sign-off                02:27           13
Model checks, plain SDC check        02:33           6
Flat timing, six runs, Vt share      02:45           12
Idle power                           02:59           14
Floorplan, scan, reset, tables       03:02           3
Whole run                            03:02           141
===================================  ==============  ==========

The same steps took 257 minutes in run P12 (r09) on the machine of that
day; this machine was faster. The ECO's detailed routing took 6
iterations (295, 259, 259, 11, 2 and 0 violations), as in P11 and P12.

3 Results
=========

Every stage line of both levels is the same as in runs T7 and P12
(r09): the tile's global route, routing, ECO and final lines, and the
top's placement, clock tree, global route, routing, ECO and final lines.

.. code-block:: text

   vcvt_tile  global_route: setup slack -2.8 ps at SS, 109.5 ps at FF; hold slack 7.4 ps at FF, 26.0 ps at SS
   vcvt_tile  route: 0 violations after detailed routing
   vcvt_tile  eco: 0 hold buffers placed
   vcvt_tile  final: setup slack 1.9 ps at SS, 110.5 ps at FF; hold slack 3.9 ps at FF, 25.7 ps at SS
   vcvt       cts: setup slack 10.2 ps at SS (TNS 0.0), 196.3 ps at FF; hold slack 6.4 ps at FF, 11.6 ps at SS
   vcvt       global_route: round 1, setup slack 20.0 ps at SS, hold slack 5.7 ps at FF
   vcvt       route: 0 violations after detailed routing
   vcvt       eco: 0 violations after detailed routing
   vcvt       final: setup slack 21.4 ps at SS (TNS 0.0), 190.6 ps at FF; hold slack 5.1 ps at FF, 5.1 ps at SS

The final picture, scaled to 800 x 400 pixels, differs from
``runs/vcvt_final.png`` in no pixel (ImageMagick ``compare -metric AE``).

The ``signoff`` target's results (``build/checks/*.result``), 29 of 29:

.. code-block:: text

   PASS datasheet_tables
   PASS flat_func_ff
   PASS flat_func_ss
   PASS flat_func_tt
   PASS flat_shift_ff
   PASS flat_shift_ss
   PASS flat_shift_tt
   PASS floorplan_vcvt
   PASS floorplan_vcvt_tile
   PASS handoff_sdc
   PASS model_vcvt_func_ff
   PASS model_vcvt_func_ss
   PASS model_vcvt_func_tt
   PASS model_vcvt_shift_ff
   PASS model_vcvt_shift_ss
   PASS model_vcvt_shift_tt
   PASS model_vcvt_tile_func_ff
   PASS model_vcvt_tile_func_ss
   PASS model_vcvt_tile_func_tt
   PASS model_vcvt_tile_shift_ff
   PASS model_vcvt_tile_shift_ss
   PASS model_vcvt_tile_shift_tt
   PASS power_ratio
   PASS reset_xprop
   PASS scan_sim
   PASS signoff_vcvt
   PASS signoff_vcvt_tile
   PASS vt_share_vcvt
   PASS vt_share_vcvt_tile

The sign-off command at each level, in the make run, with the ``lock``
class judged (2 of 2 items at each level):

.. code-block:: text

   SIGNOFF PASS vcvt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcvt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top is signed off on the tile's ``func`` timing views, as in P12's
second sign-off run (r10, section 3), and its figures are those of that
run. Against the make run of release 1.1 (P12), the top's setup, hold at
FF and power moved:

=================================  ============================  ============================
Item                               P12                           P14
=================================  ============================  ============================
Setup at SS                        +21.4 ps                      +35.1 ps
Hold at TT, FF and SS              +4.3, +5.1, +5.1 ps           +4.3, +2.2, +5.1 ps
Clock-pin slew at TT               24.4 ps                       24.4 ps
Port skew at SS (46.9 ps)          43.0 ps                       43.0 ps
Static IR drop, VDD and VSS        1.504%, 1.485%                1.497%, 1.478%
Cell area                          3,397.9 um2                   3,397.9 um2
Power at TT, workload              86.7 mW                       86.2 mW
=================================  ============================  ============================

The tile has setup +1.9 ps at SS, hold +3.9 ps at FF, clock-pin slew
18.7 ps at TT, port skew 15.0 ps at SS, IR drop 0.42% on VDD and power
6.48 mW; its setup, hold and power are T7's.

The project's scripts, from the logs in ``build/checks/``:

=====================================  =====================================================
Check                                  Result
=====================================  =====================================================
Model check, 12 views                  all within tolerance; largest difference 0.07 ps
                                       (top ``tree_min`` at TT and FF), 0.00 ps on every
                                       tile view
Plain SDC check, 12 SDCs               0 unmatched objects; port slacks within 0.001 ps
Flat ``func`` at SS, TT, FF            setup +1.9, +126.5, +183.3 ps; hold +5.1, +4.3,
                                       +1.2 ps; 0 unclocked pins
Flat ``shift`` at SS, TT, FF           setup +541.6, +673.3, +744.6 ps; hold +5.1, +4.3,
                                       +1.2 ps; 0 unclocked pins, 0 unconstrained endpoints
Flat clock spread at SS, TT, FF        67.9, 53.0, 56.7 ps (at most 100)
Vt share                               SLVT tile 1.76%, top 0.23% (at most 28%)
Idle power                             5.05% at TT, 7.27% at SS (at most 15%)
Floorplan checks                       tile and top pass; top 9 passed, 0 failed
Scan shift simulation                  39 chains, 1,740 shift cycles
Four-state reset simulation            1,139 checks over 484 ``clk`` and 45 ``apb_clk`` edges
Datasheet tables                       9 of 9 equal to the tables regenerated from the
                                       final databases
=====================================  =====================================================

These are the figures of r10, which ran each of these checks one by one
on the databases of runs T7 and P12.

4 Record runs
=============

``signoff run --record`` gave at each level:

.. code-block:: text

   SIGNOFF PASS vcvt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcvt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It left the tile's rows of ``runs/signoff.csv`` unchanged and moved
three of the top's: setup slack 0.021416 to 0.035132 ns, hold slack
0.004313 to 0.002247 ns and power 86.7303 to 86.2076 mW, the effect of
the tile's ``func`` timing views at the top's sign-off.

5 Release runs
==============

``signoff run --release`` ran at each level on the same build, in the
same clone, with the recorded ``runs/signoff.csv`` (the tile on 4
cores, the top on 10). Both ended at 03:27. They judged the ``lock``
class (2 of 2 items at each level) and the ``record`` class (20 of 20
items at the tile, 21 of 21 at the top):

.. code-block:: text

   SIGNOFF PASS vcvt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcvt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6 Hand-off checksums
====================

``make handoff`` wrote ``build/handoff/SHA256SUMS`` over the 36 files of
the hand-off. They are listed here so that a copy of the views can be
matched to this run. Each SPEF holds the time it was written on its
third line (``*DATE``) and each GDS in its library header, so a rebuild
gives other sums for those four files even where their contents are
equal. The Liberty views, LEFs, netlists and SDCs hold no date.
Run record r10, section 7, calls P13's SPEF byte for byte equal to
P12's, which can hold only past that line.

.. code-block:: text

   252fdd440f1a8cbcda39b326f7c727f1ba7a95836982703f2c05df753a197ff0  vcvt/final.gds
   5ec7751a92113dd32847fd038ae6ad7dad4112737269d3cac195c1b232c4a76a  vcvt/final.spef
   f379b00c52dca3f5d9e95bdd45f4de6e3750a0c13ece72a0b22bc4b9c93b519a  vcvt/final.v
   f9bb4671bdce26eeeca45b01e71d949e4688465e4ab59080f2e994d962c08979  vcvt/vcvt.lef
   8d50b9f815c24abae9e2635f04ab4820a229be8ae433f808da521f7d7fbdb54f  vcvt/vcvt_func.sdc
   f3ad954ca5291d1a287ed5fa905bdafed666754719cff02c80ca0bb9eb705391  vcvt/vcvt_func_ff.lib
   7568ee9351ef99099d9b7815e665fca9a4afe4d402e4a079d1e0b831a2d412af  vcvt/vcvt_func_ff.sdc
   741f2a0de9e283c1e5727577dee8f732223cebdd7b6c88a80734e0861694484b  vcvt/vcvt_func_ss.lib
   7aebc6f790b5043d3ac9fdea380f9f577cda91f2e99a3c3151b02d7f968a07a5  vcvt/vcvt_func_ss.sdc
   36e21a2e88c59fe48e9f5df4d8820e8aba66b68711180a65eebfe964b77224e7  vcvt/vcvt_func_tt.lib
   d3fc640ce298f9151fde383d44b19a02f8a5b83efac3f5f6d17333dafef2e0b5  vcvt/vcvt_func_tt.sdc
   88d9ab3154f00776281995c633ddc6aba98e8599664025a0201a4263287d9cca  vcvt/vcvt_shift.sdc
   524be0939c3ea03ae8fb14cf236920d41cf038cd9f031914decd262b5e31fd0b  vcvt/vcvt_shift_ff.lib
   7852d38213f2f3fd1819cffdaa782b292bc4541a068cfea94783ee162bab4ad9  vcvt/vcvt_shift_ff.sdc
   6bdfd50c5980a226d3ba173b0cb84c3915dcc70055ca0a4a50cf29788efad8a2  vcvt/vcvt_shift_ss.lib
   c11aef9f05ca7bc22dd2ddf6fb52bb6d69c010d3b6197cef49216d840a926078  vcvt/vcvt_shift_ss.sdc
   b81c5b0f5a6dc4f01efca3585a1eab1416935c1ca6a77b6545f7406bd6a46e64  vcvt/vcvt_shift_tt.lib
   7b46592866e5a4ea770d7263046d47964c30bc73c17c71e45bd2cdf8016956f2  vcvt/vcvt_shift_tt.sdc
   38d027bd0378d114e4761380455170e81c8590b52d90e62ba768cf0ec89e05ec  vcvt_tile/final.gds
   60659192e9f33e6df380f9f039806365fddb7febd970cf2922081b952a475719  vcvt_tile/final.spef
   ff18b3eecd914ec8007b9b993c98e0f9488f54d8257bc247b1cc8c43a468cc31  vcvt_tile/final.v
   dfbb7f4361986f0171ee8fc624cb91c5ffed6c0c9af20cd05a92f31a4659740e  vcvt_tile/vcvt_tile.lef
   ef594f7d48a5b3738e91ff46918c67ef317508192cc95e648de93616e7b98766  vcvt_tile/vcvt_tile_func.sdc
   328d70c42c940bbaa7d071b8635f5160d8553fcb32fc4f57acc59f4cce6b794b  vcvt_tile/vcvt_tile_func_ff.lib
   59b589f72c885903a6178dc653d60639053818336528d4e6fc6542fa0eedaa8d  vcvt_tile/vcvt_tile_func_ff.sdc
   6505ef0b7db27a5ede300699c9eb57092fe325e56075a3059546301a4c0fe5f0  vcvt_tile/vcvt_tile_func_ss.lib
   63863a57aa81cfad00fbbac6674485c62cffd5efd91f8ed72e966793972879a1  vcvt_tile/vcvt_tile_func_ss.sdc
   e9f50027e7dd06ff8bc846500102d6838e9499263d5d4778215122447e0bc874  vcvt_tile/vcvt_tile_func_tt.lib
   9c93e7a0440b0893493d7f44a64a0d9436b37e2823f2b0c0cf34576f92a1f3af  vcvt_tile/vcvt_tile_func_tt.sdc
   d31a1db743c91fc8ff78c75782f12377b87b0a66d9650ed3cb0aa6336c9fff23  vcvt_tile/vcvt_tile_shift.sdc
   41fed4057e12977d81fb547cfdeb3b7900aa7378d90659716236cda50ecac4a9  vcvt_tile/vcvt_tile_shift_ff.lib
   66b4e81c9f802ad769c4e15b68fc9b187ff72ce92fdd2872466d23dcd7239bd5  vcvt_tile/vcvt_tile_shift_ff.sdc
   0d3d06ac571e0bd91dd4670fc4f82ca0ea49f84e79708f07c0718d458c861237  vcvt_tile/vcvt_tile_shift_ss.lib
   c9d51fb10b21248126d6e9e2ab99ed7e89afe8d4fc7ff1a919451185f3fe79ff  vcvt_tile/vcvt_tile_shift_ss.sdc
   c00b17582207a77d033bd1eb94b1e60dc94549cc4d907a9b3faa089053f71337  vcvt_tile/vcvt_tile_shift_tt.lib
   b050fd23212bac7cf8d9d887019c7c69e880fd661646b5ab8d2308c34f55ed2a  vcvt_tile/vcvt_tile_shift_tt.sdc

7 Shared script parts after the release
=======================================

After the release commit (tag ``v1.2``), the kit's Liberty reading that
``scripts/flat_timing.tcl``, ``scripts/model_check.tcl``,
``scripts/datasheet_timing.tcl`` and ``scripts/handoff_open.tcl`` each
held moved into ``scripts/kit_liberty.tcl``, and the checks that
``tests/flat``, ``tests/model`` and ``tests/handoff`` each defined moved
into ``tests/assert.sh``. Since the top's ECO stage runs the flat script,
``make signoff THREADS=14`` ran again, from 03:33 to 04:56, on a copy of
this run's build folder with that change. The ECO, final and view stages
and every check ran again, and all 29 checks passed. The final DEF and
netlist, the 12 timing views and every file of the hand-off but the
top's SPEF are byte for byte this run's; the SPEF differs in its
``*DATE`` line only. Every check's log gives the same figures, and both
sign-off runs the same figures line. ``make flat-test`` (31 checks),
``make model-test`` (28), ``make handoff-test`` (23) and ``make
tables-test`` (6) passed on that folder. ``tests/assert.sh``, run by
hand on three false conditions, counted each of them as failed.

8 Not run and open
==================

* HR-3 stays open: the top's 5,876 hold buffers and its repair margins
  of 42, 48 and 16 ps against the specified 8 ps. The top's flow still
  reads the tile's flow views.
* The plain SDCs were read only by OpenSTA, since no other STA tool is
  installed.
* The views' checks are scalars taken at 15 ps input edges, so a
  consumer whose driver gives a very different slew at a pin reads that
  check with an error the model check does not measure.
* The top's hold at FF is +2.2 ps on the tile's ``func`` views
  (``u_staging.g_column[6].column_control[11]`` to ``g_tile[6]``), and
  flat timing reads +1.2 ps at FF, the closest margins of the block.
* No ATPG patterns were made and no capture timing was checked, and
  current density in the grid is judged by no run.
