.. ======================================================================
   r08_top_flat_eco.rst   Input hold and the flat-timed ECO, run P11
   ======================================================================

###################################################################
Run Record r08: Input Hold and the Flat-Timed ECO (P11)
###################################################################

1 Setup
=======

Run P11 rebuilt the top from its clock tree on the build folder of runs
T6 and P10, with the tile of run T6. The clock, global-route and
detailed-route stages ran by ``make route-top TOP_ECO_SKIP=1
THREADS=10`` (flow of commit ac1da51), and the ECO and final stages by
``make final-top THREADS=14`` (commit 054df7e). The placement is P8's,
and the clock stage's slack lines came out the same as P10's. Figures that involve the SRAMs
rest on their typical-only view, derated by 10%, and are estimates.

2 Cause
=======

Run P10 gave the 528 registers that input ports reach through buffers
alone 32 ps of hold uncertainty in the global-route repair, for flat
timing, which counts the port budgets from the mean clock arrival over
both levels. Repair met it with chains of up to six of the weakest hold
buffers on each ``ld_data`` path, some of them driving the long wire
from the port, and the extraction took 43 ps more from those paths than
the global routes had shown (``global_route`` -4.8 ps, ``final``
-47.1 ps at SS).

How far flat timing lies from the top's own depends on where the tiles'
registers fall against the top's, and that moved from run to run. On the
extractions the means were:

======  =======  ====================  ====================  ==============
Run     Corner   Top clock pins        Tile registers        Flat to top
======  =======  ====================  ====================  ==============
P8      SS       433.8 ps              408.9 ps              -19.0 ps
P8      FF       271.0 ps              250.6 ps              -15.6 ps
P10     SS       458.3 ps              477.9 ps              +15.0 ps
P10     FF       285.9 ps              293.9 ps              +6.1 ps
======  =======  ====================  ====================  ==============

(Each arrival is the mean of the early and late arrivals in flat
timing's ``clock_arrival.rpt``, over the register and SRAM clock pins of
``clk``; the flat mean takes in 11,408 tile registers and 3,493 top
clock pins.) A fixed margin in the global-route repair is therefore
either too small for one run or too large for the next, and it is paid
for in setup on the same paths.

3 Changes
=========

* The registers fed from input ports carry 16 ps of hold uncertainty in
  the global-route repair (32 ps in P10), which covers the shift from
  the global routes to extraction that P8 measured on them.
* The ECO stage runs flat timing (``scripts/flat_timing.sh``) at SS and
  FF on the routed top's own netlist and extraction and the tile's final
  views, and reads the slack of every top endpoint within 100 ps
  (``FLAT_ENDPOINTS``). Each endpoint that misses 5 ps of hold at FF or
  SS at the top, or at FF flat, gets BUFx2 buffers in series in front
  of its pin, placed at the pin. While they go in, the difference
  between the endpoint's flat and top slack is kept as an offset, and an
  endpoint whose setup at SS, at the top or flat, would fall under 35 ps
  gets no more.
* The ECO stage starts the global router's incremental mode before the
  buffers go in. Started after them, as in the first ECO of P11, it
  routed only the nets of the cells that legalization moved, and the 36
  new nets at the buffers' outputs kept neither guides nor wires. The
  detailed router reported 0 violations, since it counts no net that it
  never routed; flat timing found the 36 drivers without parasitics. The
  stage now fails when any signal net with two or more pins has no
  wire; the same test counted exactly those 36 nets on the first ECO's
  final database.

4 Results of run P11
====================

The stage lines of run P11 (setup at SS, hold at FF, on the stage's own
estimate; ``eco_before`` and ``final`` are on the extracted routes):

.. code-block:: text

   cts: setup slack 10.2 ps at SS (TNS 0.0), 196.3 ps at FF; hold slack 6.4 ps at FF, 11.6 ps at SS
   global_route_initial: setup slack -62.3 ps at SS (TNS -2078.1); hold slack -66.6 ps at FF
   global_route_balanced1: setup slack -62.8 ps at SS (TNS -1516.9); hold slack -21.4 ps at FF
   global_route: round 1, setup slack 20.0 ps at SS, hold slack 5.7 ps at FF
   route: 0 violations after detailed routing
   eco_before: setup slack 20.6 ps at SS (TNS 0.0), 190.3 ps at FF; hold slack -6.7 ps at FF, 5.1 ps at SS
   eco: 36 hold buffers placed at 34 endpoints
   eco: 70 nets to reroute
   eco: 0 violations after detailed routing
   final: setup slack 21.4 ps at SS (TNS 0.0), 190.6 ps at FF; hold slack 5.1 ps at FF, 5.1 ps at SS

One round of repair on the global routes met both margins (P10 needed
three, and ended 4.8 ps short of setup). Before the ECO, flat timing
found setup at SS +1.9 ps (inside the tiles) and hold at FF -6.7 ps on 15
endpoints; 34 top endpoints lay under the 5 ps margin flat, every one of
them a scan input of a top register, the worst
``u_write_port.tile_ready[*]_reg/SI``. No input port path needed a
buffer: the ``ld_data`` inputs met hold at the top and flat. The ECO's
detailed routing took 6 iterations and 42 minutes on 14 threads (295
violations after the first, 259 after the second and third, 11, 2 and
none after the last three). In run P6, and in a trial on P8's routed
database with 753 buffers, it had been stopped after its second or third
iteration at about 250.

The top's full sign-off run of P11 (``--record``, 10 cores, with
``signoff/pending`` empty) ended as below, and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 622 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  drc          3 of 3 items passed, 1512 s
   SIGNOFF PASS vcvt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ============================  ============================
Item                               P8                            P11
=================================  ============================  ============================
Setup at SS                        +9.0 ps                       +21.4 ps
Hold, worst corner                 -5.6 ps at FF, 69 endpoints   +4.3 ps at TT
Hold at FF                         -5.6 ps                       +5.1 ps
Clock-pin slew at TT               127.7 ps, 42 pins over        24.4 ps
Port skew at SS (46.9 ps)          met                           43.0 ps
Static IR drop, VDD and VSS        1.430%, 1.422%                1.504%, 1.485%
Cell area                          3,270.1 um2                   3,397.9 um2
Power at TT, workload              86.0 mW                       86.7 mW
=================================  ============================  ============================

Flat timing on the final netlists and SPEFs of both levels:

==============================  ============================  ============================
Check                           P10                           P11
==============================  ============================  ============================
Clock spread at SS              68.9 ps                       67.9 ps
  top registers and SRAM pins   432.5 to 497.8 ps             432.6 to 500.5 ps
  tile registers                452.9 to 501.4 ps             451.6 to 498.7 ps
Clock spread at FF              60.8 ps                       56.7 ps
Setup at SS                     -67.6 ps, 20 endpoints        +1.9 ps (inside the tiles)
Hold at SS                      --                            +5.1 ps
Hold at FF                      -1.3 ps, 4 endpoints          +1.2 ps
Tile internal hold at FF        +3.9 ps                       +3.9 ps
==============================  ============================  ============================

Flat timing passes at both corners. Its worst hold at FF, +1.2 ps, runs
from ``u_staging.g_column[6].column_control[11]`` into the classify
register of tile 6, which the top times against the tile's model with
the 48 ps of hold uncertainty of r06.

Other project scripts on P11's final views: Vt share PASS (top SLVT
0.23%), floorplan check PASS (9 of 9), idle power PASS (5.05% at TT,
7.27% at SS), scan shift simulation on the final netlists PASS (39
chains, 1,740 shift cycles). The tile is run T6's, whose sign-off
passed; its ECO stage ran again for the change of ``flow/common/eco.tcl``,
placed no buffer and wrote a database identical to T6's byte for byte,
so its final stage did not run again.

The top's cells in the routed database (``scripts/cell_breakdown.tcl``):

===================  ============  ============
Origin               P8 cells      P11 cells
===================  ============  ============
Synthesis            15,007        15,007
Hold buffers         4,259         5,876
Design repair        2,460         2,427
Port buffers         1,194         1,194
Clock buffers        753           801
Clock gates          56            56
Scan                 46            46
Taps                 9,646         9,646
===================  ============  ============

The hold buffers include the ECO's 36. Without taps and fill the top has
25,407 cells (P8 23,775, P10 26,536).

5 Not run or not closed
=======================

* ``make signoff`` has not run as one command from a clean checkout.
  Run P11 was made by make on the build folder of runs T6 and P10, and
  the top's checks were run one by one by the scripts that ``make
  signoff`` calls. The tile's sign-off, Vt share and floorplan check
  were not run again on this commit.
* The gate groups' means lay about 50 ps apart at SS after extraction
  in P8 and were not measured on P11. Flat timing's clock spread is met
  with 32 ps to spare.
* ``flow/vcvt/global_route.tcl`` still redefines the two delay
  procedures of ``clock_tree.tcl`` for the global routes.
* Port skew at SS is 43.0 ps against 46.9 ps, the closest margin of the
  clock class.
