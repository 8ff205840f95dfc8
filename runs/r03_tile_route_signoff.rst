.. ======================================================================
   r03_tile_route_signoff.rst   Lane tile clock tree, routing and sign-off, run T4
   ======================================================================

###########################################################
Run Record r03: Lane Tile Clock Tree, Routing and Sign-off
###########################################################

1 Setup
=======

Run T4 takes the placed and stitched tile of run T3 through the clock
tree, global routing, detailed routing, fill and extraction, on 6
threads, and then runs the full sign-off command on the result.

2 Clock tree
============

The tree builder made one subtree under each of the tile's ten clock
gates and balanced them with two delay buffers, using 164 LVT buffers
with the clock wires estimated on M5. Before repair the tree left
-55.9 ps of setup at SS and -36.3 ps of hold at FF. One call of
``repair_timing`` with a 5 ps setup margin and an 8 ps hold margin gave
+6.4 ps and +5.6 ps. A hold margin of 15 ps left -11.5 ps of setup at
FF, because the lane-in port paths lose setup when hold buffers are
added.

3 Routing
=========

The first global route had no overflow, but its slack was -30.5 ps at
SS and its hold -1.2 ps at FF, so the stage stopped before detailed
routing. Repair on the global routes with incremental rerouting gave
-2.8 ps and +7.4 ps with no overflow. Detailed routing then converged in
five iterations.

.. code-block:: text

   global_route: setup slack -2.8 ps at SS, 109.5 ps at FF; hold slack 7.4 ps at FF, 26.0 ps at SS; utilization 62.8%
       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The final timing report and the GDS were first made by hand in a
scratch session, because the final stage read its SDC before marking the
tree built and the GDS recipe failed on a file name. Both scripts were
corrected with the same commands, but ``make final-tile`` has not run
end to end since.

4 Sign-off
==========

The first ``signoff run signoff/vcvt_tile.toml`` passed every check but
two. The tile's figures from that run are listed below. The second run
gave the same layout figures.

==============================  ===================
Figure                          Value
==============================  ===================
Setup slack, func, SS           +1.9 ps
Hold slack, func and shift, FF  +3.9 ps
Setup slack, shift, SS          +5,397 ps
Clock latency and skew          221 ps, 32 ps
Clock slew at TT                18.7 ps
Router violations               0
DRC violations                  0 (10,148 stock markers)
Static IR drop                  0.42% (limit 1.0%)
Power, workload at TT           6.48 mW
Cell area, utilization          1,787 um2, 62.8%
Coverage, lines and branches    100%, 100%
Mutants, all and control        90%, 90%
==============================  ===================

``gatesim`` failed on every run from the all-ones start, on the
synthesized and the final netlist alike.

.. code-block:: text

   BENCH FAIL at 1.875 ns: write port transfer with no case running: tag fff index 7

The testbench judged the write port in the first cycles, before the
first reset had cleared the port register, which starts at all ones in
that simulation. The testbench now judges the port from the edge at
which the reset has cleared it. ``record`` failed because
``runs/signoff.csv`` had no row for the tile yet. A second full run with
the corrected testbench and ``--record`` follows in the run table.

5 Not Run
=========

The final database and GDS that passed were made by the committed stage
scripts, except for the two steps named in section 3, which were run by
hand with the commands that the corrected scripts now hold. A clean
rebuild by ``make final-tile`` has not been run since. The top has no
clock tree or routing yet, so flat timing across both levels and the
skew between them are not measured.
