.. ======================================================================
   r16_table_views.rst   timing views with tables, trials P28 and P29, release 1.4
   ======================================================================

#########################################################################
Run Record r16: Timing Views with Tables and the First Release Run of 1.4
#########################################################################

1 Scope
=======

Release 1.3 handed off views whose every check was one scalar, taken at
a 15 ps data edge and one clock slew, and whose output arcs were
one-dimensional. This record covers what replaced them:

- the measurement of release 1.3's 12 views and of the top's slack
  through them against flat timing, on the final databases of runs T12
  and P27, before any view changed (section 2);
- the views with tables and limits (section 3) and the model check over
  the tables (section 4), run on the same databases;
- trials P28 and P29, the top from its scan stage on T12's database with
  the table views, without and with release 1.3's tile-input buffers,
  judged at global route (section 5);
- the ECO's DRT-1231 stops, read from the saved databases of P20, P22,
  P24 and P27 (section 6);
- runs T13 and P30, the first release run of 1.4, which stopped in the
  top's ECO (section 7).

Figures that involve the SRAMs rest on their typical-only view and are
estimates.

2 Release 1.3's views measured
==============================

The model check (section 4) was run on the 12 views of T12 and P27 with
point lists in place of the views' own indices: data slews of 15, 60,
120, 200 and 320 ps, clock slews of 25, 40 and 55 ps at the tile's
``clk`` and 0, 40 and 80 ps at the top's clocks, and loads of 2, 10 and
40 fF. The largest error of each kind, view minus STA of the view's own
netlist and SPEF, is listed below. The ``shift`` views gave the same
figures within 1.3 ps.

==================  ======================  ======================  =====================  ================
View (``func``)     Setup slack             Hold slack              Arc                    Tree path
==================  ======================  ======================  =====================  ================
Tile SS             +60.9 (c 25, d 320)     -55.2 (c 25, d 320)     -17.0 (c 55, 40 fF)    +2.3 (c 25)
Tile TT             +51.9 (c 25, d 320)     -46.9 (c 25, d 320)     -19.5 (c 55, 40 fF)    -2.5 (c 55)
Tile FF             +39.5 (c 25, d 320)     -35.8 (c 25, d 320)     -21.3 (c 55, 40 fF)    -2.4 (c 55)
Top SS              +104.8 (c 0, d 320)     -94.7 (c 0, d 320)      -34.2 (c 80, 40 fF)    -20.1 (c 80)
Top TT              +95.7 (c 0, d 320)      -86.5 (c 0, d 320)      -33.7 (c 80, 40 fF)    -17.3 (c 80)
Top FF              +76.6 (c 0, d 320)      -69.2 (c 0, d 320)      -33.3 (c 80, 40 fF)    -14.3 (c 80)
==================  ======================  ======================  =====================  ================

At each view's own conditions (15 ps, its clock slew, 10 fF) the checks
and arcs agreed within 0.8 ps, as the release 1.3 model check had read.
The errors grow with the data slew: the tile's setup error at SS was
+15.7 ps at 60 ps and +59.9 ps at 320 ps. The output transitions, which
no earlier check compared, were low by up to 30.3 ps at the 10 fF of the
constraints (the tile's ``out_valid``, 31.0 ps against 61.3 ps), because
the writer's transitions leave out the port net, and by up to 131 ps at
40 fF.

``scripts/hier_flat.sh`` then timed every path through a tile pin with
less than 50 ps of slack on either side through the tile views and flat,
in ``func`` mode on P27. A path out of a tile pairs the tile output and
the top endpoint, and a path into a tile pairs the top startpoint and
the tile input; the worst path of each pair is taken on both sides.

======  =====  ====  ==============  =============  ============
Corner  Check  Rows  Highest (ps)    Lowest (ps)    Beyond 2 ps
======  =====  ====  ==============  =============  ============
SS      setup  47    +24.0           -1.0           13
FF      hold   464   +2.9            -5.4           120
TT      hold   178   +2.6            -1.5           42
======  =====  ====  ==============  =============  ============

All 13 rows beyond 2 ps at SS come from ``g_tile[0].u_tile/out_valid``,
whose net in the top is 39 fF. Flat, its driver (``place2460``,
``BUFx6f``) sees the tile's own route ahead of that load, an effective
load of 6.7 fF, and the first top load receives a 230 ps edge. The view
lumps the route into its driver, looks the arc up at 18.8 fF and gives
the load a 140 ps edge, so the path reads 24.0 ps kinder. The hold rows
follow the data slew at the tile pin: a 38.9 ps edge at
``g_tile[5].u_tile/in_data[58]`` makes the tile's first buffer 5.3 ps
slower than at the view's 15 ps, and the difference fits about +0.8 ps
less 0.23 ps per ps of slew at FF. P20's ``out_vec[2]`` row read 30.3 ps
through the views and 31.1 ps flat on P27.

3 Views with tables
===================

Each view is now written from STA of its own session at every index
point (Granby-VCVT Specification, section 11.4): clock slews of 20 to
80 ps at the tile and 0 to 80 ps at the top, data slews of 5 to 320 ps,
and loads of 1.44 to 23.04 fF, each load with the SPEF read again. A
load set after the first timing read 358.52 ps on a tile output where
the same load with the SPEF read again, and a fresh session, read
360.32 ps. Checks are enumerated at the first point and read from the
port slack at the others, which saves about 70 s a point at the top.

The first load axis ran to 46.08 fF in six and then eleven points. At
the cell centres the model check found arcs up to 1.56 ps off and
transitions up to 2.62 ps off between 23.04 and 46.08 fF, and a
seventeen-point axis left the same errors: OpenSTA's delay of the tile's
``out_data[51]`` driver jumps by about 1.6 ps, and its transition by
4.9 ps, between 42.24 and 42.72 fF, each timed in a fresh session. The
axis therefore ends at 23.04 fF and every output carries that load as
its ``max_capacitance``. On P27, 10% of the 632 tile outputs in the top
carry more than 20.7 fF and the largest 39 fF, so the top's design
repair now buffers them.

Written from T12's database, a tile view took 44 s at 4 threads and a
top view about 3 minutes at 3 threads, against about 18 s and 2 minutes
for release 1.3's. Run times in the release run are in section 7.

4 Model check over the tables
=============================

The model check times every index point of the view's own tables and
the centre of every cell. On the eleven-point views of T12 and P27 with
the 46.08 fF end, all 12 views passed on checks (largest 0.77 ps, the
tile's ``in_valid`` setup at FF), tree paths (0.38 ps), pin capacitance
and limits, and all 12 failed on output arcs and transitions at the
load centres listed below.

===========  =====================================================
Load         Largest error
===========  =====================================================
40.32 fF     arcs 1.23 ps at the tile and 1.56 ps at the top,
             transitions 2.62 and 2.44 ps
28.8 fF      transitions up to 1.67 ps, arcs 1.05 ps (top TT)
20.16 fF     transitions 1.20 ps (tile SS 14 rows, top SS 486 rows)
14.4 fF      transitions 1.23 ps (top SS)
7.2 fF       transitions 1.21 ps (top SS)
===========  =====================================================

The transition errors below 23.04 fF did not fall when a cell was
halved (1.20 ps at 20.16 fF with nine points, 1.21 ps at 21.6 fF with
eleven), so they come from the same steps and not from the bend of the
curve. The output transitions therefore take their own tolerance of
1.5 ps, derived with the others in section 11.4 of the specification,
and the views end at 23.04 fF. With both, the tile's ``func`` view at SS
from T12's database passed: checks within 0.55 ps, arcs 0.52 ps,
transitions 1.21 ps and tree paths 0.21 ps, in 103 s at 3 threads. The
tile's ``func`` view at FF passed with nine points as well. A tile check
took 60 to 120 s and a top check 110 to 225 s at 4 threads, depending on
the machine's load.

``tests/model`` shows the check failing on release 1.3's scalar view at
a 320 ps edge (and passing it at 15 ps), on a table with one point moved
by 1.8 ps (only that point and its neighbours in proportion), on a view
whose load axis is flattened (every arc beyond the first load), and on a
top reference whose tile latency is 100 ps off OpenSTA's own report, as
well as on the older cases. Its ``good_view`` case failed on the views
with the 46.08 fF end, as the real views did.

5 Trials P28 and P29
====================

P28 and P29 rebuilt the top from its scan stage on T12's tile, with the
table views, at 7 and 5 threads. P28 ran without the tile-input buffers
of release 1.3's global route stage and P29 with them. Both were judged
at global route and compared with P27's global route below.

==============================  =============  ============  ============
Global route                    P27            P28           P29
==============================  =============  ============  ============
Views                           scalar         tables        tables
Tile inputs buffered            250            0             170
Design repair buffers           616            384           374
Capacitance repairs             0              98            98
Hold buffers                    536            102           102
Setup slack at SS               +19.2 ps       +25.5 ps      +22.7 ps
Hold slack at FF                +5.4 ps        +0.9 ps       +0.9 ps
Largest tile input slew at SS   --             223.2 ps      149.1 ps
Tile inputs over 150 ps         --             137           0
==============================  =============  ============  ============

Repair on the table views gave 2.8 ps more setup slack without the
buffers than with them, and the same hold slack and hold buffers. The
slews at the tile inputs are higher without the buffers, and every one
lies inside the views' 320 ps index and limit, which the top's design
repair holds with 30% in hand and its sign-off judges. The buffers stood
in for a slew cost that the views now carry, so the rule was removed
(commit 1a2b05a). The hold buffers fell from 536 to 102, since the
scalar views read hold at a 15 ps edge, where every slower edge has
more. The 98 capacitance repairs are the tile outputs above the views'
new 23.04 fF limit.

6 The ECO's DRT-1231 stops
==========================

In P19, P20, P22, P24 and P27 the ECO's detailed routing stopped on
DRT-1231 at a scan pin of a register that the ECO had not touched, and
the retry, which removes every signal and clock wire and keeps the
guides, routed clean. The router's pin access was run alone
(``pin_access``, with the stages' routing layers) on P27's
``global_route.odb`` and on the ECO's ``eco.groute.odb``, and the
access points stored in ``route.odb`` and ``eco.odb`` were read. For
the failing pin, ``u_write_port.g_column[5].column_data[62]_reg/SE``
(``SDFHx1`` at 243.324, 14.310 um, MX), all four gave the same preferred
access point on M1 at (243.549, 14.463) um, and the register's
placement, neighbours, obstructions and the router's settings were the
same in both stages. The ECO's nearest change lay 27 um away.

What differs is the wiring already in the database. The route stage
starts with no wires. In ``eco.groute.odb`` the pin's own net touches
the pin's M2 bar twice: by a via at the access point and by an M2 wire
that ends 23 nm inside the bar at x = 244.530 um, a gcell line
(7 x 61 + 2 gcells), about 1 um from the access point. A router worker
whose edge lies on that line takes the pin into its box through the
wire and finds no access point inside it. The same pattern was found on
the ECO inputs of P20, P22 and P24: 3 or 4 pins in each, every pin that
DRT-1231 named among them, on a gcell line that matches the iteration
that failed.

=====  ==========  ======================================  ==========
Run    Such pins   Pin named by DRT-1231                   Iteration
=====  ==========  ======================================  ==========
P20    4           ``lane_seed[41]/SI``, ``[36]/SI``       2
P22    4           ``info_pending_tag[4]/SE``              0
P24    3           ``decoded_ratio[1]/SE``                 0
P27    4           ``column_data[62]/SE``                  2
=====  ==========  ======================================  ==========

The router cannot read back its own clean output when a worker's edge
cuts such a pin, and the flow meets it by routing on top of wires read
from the database. The ECO now removes the wires of those nets before
its first attempt, and they are routed again from their guides (commit
7ed2b0d). The tile sizes and offsets of the router's iterations were
inferred from the matches above, since its source is not installed.

The 39 GB peak came from the two sessions together: after the error the
ECO session kept its router data, 18.8 GB between iterations, while the
retry ran in a child session at up to 20.2 GB. The retry's log reports
a peak of 22.46 GB from its first line, which is the parent's high-water
mark. Both attempts now run in child sessions and the ECO session waits
at about 2.4 GB. The retry stays as the fallback. The release run is the
trial of both changes (section 7).

7 First release run of 1.4: T13 and P30
=======================================

T13 and P30 are one ``make signoff THREADS=14`` of commit 9572bed on a
clean clone beside the locked limits, with build/ on an empty folder,
started at 09:44 on 2026-12-23. The trial P28 was stopped in detailed
routing at its start, so that two ECO routings could not run side by
side in the machine's memory. T13's final DEF is the same as T12's byte
for byte, and its tile views were written in 45 to 50 s each at 14
threads, against about 18 s for release 1.3's.

The top did not come out as P28 had. Its placement differed (40 leaves
moved onto their registers, against 46 in P28 and 52 in P27), since its
views had eleven load points against P28's nine and it ran at 14
threads against P28's 7. The
clock balance of the global route stage then added 5 tile trunk and 10
SRAM trunk delay buffers, against 2 and 6 in P28 and P27, and left the
registers at 591.7 ps on the global routes, against 521.0 ps in P28.
Setup at SS ended the stage at -9.9 ps (TNS -22.2 ps), with hold at
+5.2 ps at FF after 2,005 hold buffers, against 102 in P28 on views
that differed only in their load axis. At the ECO input the worst path ran from ``ld_valid``
into the clock-gating check of ``u_staging.g_column[6].u_load_gate``
at -10.2 ps: the port's budget counts from the registers' mean arrival,
which the balance had moved later, while the staging load gates' clock
pins stay ahead of their registers.

The ECO's setup repair then stopped with RSZ-0074 ("found route to 1
pins, expected 3" on net ``_11574_``) and the run ended there, at
10:50, before any check ran. Commit a5cf13a repeats that repair without
buffering after RSZ-0074. With it, ``make final-top`` was run again on
the same clone from the ECO stage: setup repair by sizing alone left
-10.2 ps, the ECO placed 29 hold buffers, and its first routing
attempt, with the wires of one net removed by the rule of section 6
(``_03670_`` at ``u_apb.u_regs.g_seed[1].word_value[6]_reg/SI``),
routed clean in 14 minutes, from 5 markers after its third iteration to
none, with no DRT-1231 and no retry. The routing session's peak was
20.4 GB, with the ECO session waiting beside it at about 2.4 GB. The
final stage read setup -9.8 ps at SS (TNS -22.3 ps) and hold +3.4 ps at
FF and +8.6 ps at SS, in the flow's own timing, with 2,034 hold buffers
in all, over the 2,000 of the target. The top's views, the checks of
``make signoff`` and sign-off itself were not run on it.

The tile's six views from T13 were then held to STA of T13's netlist
and SPEF by the model check: all six passed, in 175 to 184 s each at 3
threads. ``scripts/hier_flat.sh`` then
set the top's slack through T13's views beside flat timing on P30's
final database, in 366 s at 4 threads a session, two checks at once.

======  =====  ====  ==============  =============  ============
Corner  Check  Rows  Highest (ps)    Lowest (ps)    Beyond 2 ps
======  =====  ====  ==============  =============  ============
SS      setup  39    +0.1            -5.5           9
FF      hold   678   +1.9            +0.2           0
TT      hold   139   +1.3            +0.5           0
======  =====  ====  ==============  =============  ============

Every hold row now agrees within 2 ps, against -5.4 to +2.9 ps through
release 1.3's views on P27. The nine setup rows beyond 2 ps all start at
``g_tile[0].u_tile/out_valid``, as P27's 24.0 ps rows did, and read
5.5 ps worse through the view than flat (``u_pack.head_tag[2]_reg/D``,
46.0 ps against 51.5 ps). Their cause was not read on P30. On P27 it was
the tile's own route ahead of the pin, which the view lumps into its
driver. The rows are pessimistic, but they stand outside the 2 ps target
and would fail the ``hier_flat`` check of ``make signoff``.

8 Open items
============

- Release 1.4 is not released. The release run must be repeated from a
  clean clone once the top's setup at the ECO input is met.
- P30's clock balance moved the registers 70 ps later than P28's from a
  placement that differed only through the views' load axis, and its
  ``ld_valid`` path into the staging load gates failed setup by 10.2 ps.
  The balance's sensitivity to placement was not studied.
- Through the table views the top's setup from ``g_tile[0].u_tile/out_valid``
  reads 5.5 ps worse than flat on P30 (nine rows), outside the 2 ps
  target; its cause on P30 was not read.
- The top's views of 1.4 (written from P30 or a later run), the
  targets of release 1.3 (hold buffers, the top's own cells, power) and
  the run time of a whole ``make signoff`` with the new views and checks
  have not been measured.
- The ECO's removal of wires that end on a gcell line inside a pin was
  exercised once, on one net, in the rerun of P30's ECO, which then
  routed clean on its first attempt; one run does not show that it
  prevents DRT-1231 in general.
- P30 placed 2,034 hold buffers at the top against the target of 2,000,
  with its register tree 70 ps late; P28 had placed 102 at global route.
- Setup repair without buffering after RSZ-0074 recovered nothing on
  P30. Why the net's global route reached one of its three pins was not
  read.
- Output transitions below 23.04 fF err by up to 1.25 ps against STA,
  inside their 1.5 ps tolerance, because of steps in OpenSTA's own
  driver delay.
- ``scripts/flat_open.tcl`` repeats the open steps of
  ``scripts/flat_timing.tcl``.
