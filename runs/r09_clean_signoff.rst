.. ======================================================================
   r09_clean_signoff.rst   make signoff from a clean checkout, runs T7 and P12
   ======================================================================

###################################################################
Run Record r09: make signoff from a Clean Checkout (T7, P12)
###################################################################

1 Setup
=======

Runs T7 (tile) and P12 (top) are one ``make signoff THREADS=14`` on a
fresh clone of commit 0c37079, started at 10:14 on 2026-12-21, on a
replaced machine whose ``/var/cache`` was empty. ``build/`` was a link
to an empty folder, so every stage ran from the RTL: the kit's Liberty
files, both syntheses, scan, floorplan, grid, placement, clock tree,
global and detailed routing, the ECO, final, GDS and the three
single-corner timing views of each level, then the handoff folder and
every check of the ``signoff`` target. No flow file, constraint or RTL
changed between run P11 and this run. Figures that involve the SRAMs
rest on their typical-only view, derated by 10%, and are estimates.

After the make run, ``signoff run --record`` ran once more at each level
on the same build (``--out build/signoff_record/LEVEL``, the tile on 4
cores, the top on 6), and wrote ``runs/signoff.csv``.

2 Run time
==========

===================================  ==============  ==========
Part                                 Ended           Minutes
===================================  ==============  ==========
Kit Liberty files, tile to views     10:40           26
Top synthesis to placement           10:47           7
Top clock tree                       10:57           10
Top global route and repair          11:15           18
Top detailed route                   12:19           64
Top ECO (two flat runs, ECO route)   13:12           53
Top final, GDS and views             13:19           7
Tile sign-off                        13:27           7
Top sign-off                         13:54           27
Flat timing SS and FF, Vt share      14:03           9
Idle power                           14:27           24
Floorplan, scan and reset checks     14:31           4
Whole run                            14:31           257
===================================  ==============  ==========

The ECO's detailed routing took 6 iterations (295, 259, 259, 11, 2 and
0 violations), as in P11.

3 Results
=========

The top's stage lines below are the same as those that r07 and r08
record for runs P8 (placement) and P11 (clock tree to final), which were
made in steps on an old build folder on 10, 12 and 14 threads. The
tile's global-route line is the one that r03 records for T5, and its
final slack is T6's sign-off figure. The tile's ``--record`` run left
the tile's rows of ``runs/signoff.csv``, which run T5 wrote, unchanged.



.. code-block:: text

   vcvt_tile  global_route: setup slack -2.8 ps at SS, 109.5 ps at FF; hold slack 7.4 ps at FF, 26.0 ps at SS
   vcvt_tile  route: 0 violations after detailed routing
   vcvt_tile  eco: 0 hold buffers placed
   vcvt_tile  final: setup slack 1.9 ps at SS, 110.5 ps at FF; hold slack 3.9 ps at FF, 25.7 ps at SS
   vcvt       place: worst setup slack 24.6 ps, total negative slack 0.0 ps, utilization 10.2%
   vcvt       cts: setup slack 10.2 ps at SS (TNS 0.0), 196.3 ps at FF; hold slack 6.4 ps at FF, 11.6 ps at SS
   vcvt       global_route: round 1, setup slack 20.0 ps at SS, hold slack 5.7 ps at FF
   vcvt       route: 0 violations after detailed routing
   vcvt       eco_before: setup slack 20.6 ps at SS (TNS 0.0), 190.3 ps at FF; hold slack -6.7 ps at FF, 5.1 ps at SS
   vcvt       eco: 36 hold buffers placed at 34 endpoints
   vcvt       eco: 0 violations after detailed routing
   vcvt       final: setup slack 21.4 ps at SS (TNS 0.0), 190.6 ps at FF; hold slack 5.1 ps at FF, 5.1 ps at SS

The ``signoff`` target's results (``build/checks/*.result``):

.. code-block:: text

   PASS flat_func_ff
   PASS flat_func_ss
   PASS floorplan_vcvt
   PASS floorplan_vcvt_tile
   PASS power_ratio
   PASS reset_xprop
   PASS scan_sim
   PASS signoff_vcvt
   PASS signoff_vcvt_tile
   PASS vt_share_vcvt
   PASS vt_share_vcvt_tile

The sign-off command at each level, in the make run:

.. code-block:: text

   SIGNOFF PASS vcvt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcvt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and in the ``--record`` runs:

.. code-block:: text

   SIGNOFF PASS vcvt_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcvt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``--record`` runs wrote the same figures to ``runs/signoff.csv`` as
the committed ones of runs T5 and P11, so the file did not change. The
top's figures from the make run's report:

=================================  ============================  ============================
Item                               P11                           P12
=================================  ============================  ============================
Setup at SS                        +21.4 ps                      +21.4 ps
Hold at TT, FF and SS              +4.3, +5.1, +5.1 ps           +4.3, +5.1, +5.1 ps
Clock-pin slew at TT               24.4 ps                       24.4 ps
Port skew at SS (46.9 ps)          43.0 ps                       43.0 ps
Static IR drop, VDD and VSS        1.504%, 1.485%                1.504%, 1.485%
Cell area                          3,397.9 um2                   3,397.9 um2
Power at TT, workload              86.7 mW                       86.7 mW
Flat setup at SS, hold at FF       +1.9 ps, +1.2 ps              +1.9 ps, +1.2 ps
Flat clock spread at SS and FF     67.9 ps, 56.7 ps              67.9 ps, 56.7 ps
Idle power at TT and SS            5.05%, 7.27%                  5.05%, 7.27%
=================================  ============================  ============================

The clone stood where no locked limits lay beside it, so the sign-off
command judged the ``lock`` class not applicable there, in the make run
and in the ``--record`` runs. The same class, run with ``--only lock``
from a checkout of the same commit that has them, passed at both
levels (2 of 2 items each), and the release runs of section 4 ran from
such a checkout.

4 Release runs
==============

``signoff run --release`` ran at each level on the same build, from a
checkout of commit 0c37079 beside the locked limits (the tile on 4
cores, the top on 10):

.. code-block:: text

   SIGNOFF PASS vcvt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcvt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 Not run or not closed
=======================

* Tile hold at FF is +3.9 ps and tile setup at SS +1.9 ps, the closest
  margins of the block. Flat timing reads the same +3.9 ps inside the
  tiles and +1.2 ps at FF on the staging-to-tile path of r08.
* Port skew at SS is 43.0 ps against 46.9 ps, the closest margin of the
  clock class.
* The gate groups' clock means were not measured on this run. Flat
  timing's clock spread is met with 32 ps to spare.
* ``flow/vcvt/global_route.tcl`` still redefines the two delay
  procedures of ``clock_tree.tcl`` for the global routes.
* The top's Liberty views carry a maximum rising clock tree path at
  ``clk`` that is shorter than the minimum one (278.3 against 387.1 ps
  at SS, 186.7 against 246.1 ps at FF), while the maximum falling path
  is 512.3 ps at SS. The model writer's cause was not found. The
  integration datasheet gives the flat arrivals for balancing.
* No ATPG patterns were made and no capture timing was checked, and
  current density in the grid is judged by no run (as in r08).
