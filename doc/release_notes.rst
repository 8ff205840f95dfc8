.. ======================================================================
   release_notes.rst   Granby-VCVT releases, their runs and verdicts
   ======================================================================

#########################
Granby-VCVT Release Notes
#########################

=================================
1 Release 1.4 (not yet released)
=================================

Release 1.4 gives the timing views of both levels tables over slew and
load in place of the scalars of release 1.3, so that STA at the next
level reads each view pin at its own edge and load. The RTL, the tile's
layout and the locked testbench do not change, and release 1.3 stays
buildable from tag ``v1.3``. Release 1.4 has not been declared: its
first release run stopped in the top's ECO, and no figure below is a
release figure.

The changes on main are listed below. The run record of P30
(``runs/r16_table_views.rst``) gives the figures behind them.

* Views with tables. Every check is a table over the clock pin's and the
  data pin's transition, every clock tree path a table over the clock
  pin's transition, and every clock-to-output arc and output transition a
  table over the clock pin's transition and the output load, each
  measured by STA in the writing session. The index points and their
  reasons are in the Granby-VCVT Specification, section 11.4, and the
  ranges each pin holds in the Granby-VCVT Integration Datasheet, section
  1.1.
* Limits. Every input carries a ``max_transition`` (320 ps on data pins
  and on inputs without a check, 80 ps on clock pins) and every output a
  ``max_capacitance`` (23.04 fF plus its own capacitance).
* Model check over the tables. Every index point and every cell centre
  is timed, each load with the SPEF read again. The tolerances are 1.0 ps
  on checks, arcs and clock tree paths, 1.5 ps on output transitions and
  0.25 fF on pin capacitance, and ``tests/model`` shows the check failing
  on release 1.3's scalar view at a slow edge, a moved point, a flattened
  load axis and a wrong tile latency.
* The top on the new views. The readers of the tile's clock tree path
  take each tile's table at its own ``clk`` slew, and release 1.3's
  buffers at the tile inputs are removed, since repair on the table
  views read more setup slack without them (trials P28 and P29).
* Hierarchical against flat. ``scripts/hier_flat.sh`` sets the top's
  slack through the tile views beside flat timing at every tile pin, and
  ``make signoff`` fails on a difference beyond 2 ps.
* ECO routing. The ECO removes the wires that caused DRT-1231 in P20 to
  P27 before its first attempt, runs each attempt in a session of its
  own, and repeats its setup repair without buffering after RSZ-0074.

Main also mends a fault of release 1.3 in the update handshake: an APB
reset while a seed update waited for the op in progress lost the
automatic DEFAULTS update, and a STATUS read completing at Er+4 read
busy 0 before the core had taken it (Granby-VCVT Interface, sections 6
to 8). The core now applies a copy whose request fell without
acknowledging it, STATUS.busy stays 1 from an APB reset until the
automatic update is done, and the bench run ``apb_reset_update`` covers
the case. The top's clock tree keeps the tree builder's buffers out of
the tile row and places each clock gate's delay buffers ahead of its
clock pin (Granby-VCVT Specification, section 8.5), and the ECO places
clock buffers at register clock pins near sign-off's slew and port skew
limits, delays the SRAM trunk and moves logic cells out of the
channels between tiles. A hold stage follows the ECO: it times the
ECO's routed and extracted database at the top and flat and puts
buffers at the endpoints still under 5 ps of hold. On main's runs T14
and P37 ``signoff run`` ends SIGNOFF PASS at both levels, and every
other check of ``make signoff`` passes (``runs/r18_top_hold.rst``, section 4).

Measured on release 1.3's databases (T12, P27), the scalar views erred
by up to +60.9 ps of setup at a 320 ps edge at the tile and +104.8 ps at
the top, and the top's slack through them differed from flat timing by
up to +24.0 ps at SS setup and -5.4 ps at FF hold.
On the final database of P30, the first release run, the top's slack
through the tile's table views agreed with flat timing within 1.9 ps at
every tile pin in FF and TT hold. At SS setup, nine paths from
``g_tile[0].u_tile/out_valid`` read 5.5 ps worse through the view than
flat. P30 itself ended the top at -9.8 ps of setup at SS with 2,034 hold
buffers, after a clock balance that left its registers 70 ps later than
trial P28's, and was not signed off.

=============
2 Release 1.3
=============

Release 1.3 recovers the top's power and area with no change of
function, outline or tile (HR-3). The top's clock hangs the SRAM trunk
and the register tree on the tile trunk's root, is balanced on the
global routes against the registers' mean expected after extraction,
and keeps the SRAMs' clock lead. Each class of hold endpoints is
repaired to the specified 8 ps plus its measured fall, and tile inputs
with slow edges get a buffer beside their pin. From release 1.3 the
top's flow reads the tile's ``func`` views. The tile's flow views
(``vcvt_tile_ss.lib``, ``_tt``, ``_ff``) are still written from the flow
constraints, serve only ``tests/model`` as views that the model check
must reject, and are not handed off.

Release 1.3 is the commit tagged ``v1.3``. It differs from commit
7deebf0 only in documents, run records, the five datasheet tables in
``doc/tables/`` generated from the release run (the four that the
datasheet table check covers and the port budgets),
``scripts/tile_input_slews.tcl`` (a measuring script that no stage or
check runs), the STA session that it shares with
``scripts/top_table.tcl`` (``scripts/top_sta_open.tcl``, which gives
that table unchanged on P27), the run names in
``scripts/port_budgets.py``, and the rows of ``runs/signoff.csv``, which
``signoff run --record`` rewrote. Its views are those of runs T12 and
P27, one ``make signoff THREADS=14`` on a clean clone of commit 7deebf0
beside the locked limits and testbench, with an empty build folder
(``runs/r15_release_1_3.rst``). Their checksums are listed in that run
record, section 7. The tile was rebuilt by that run from the same RTL
and flow as release 1.2 and gave the same netlist. The sign-off command
gives the verdicts below.

=============  ================================  ==========================  ==========================
Level          ``signoff run`` (make signoff)    ``signoff run --record``    ``signoff run --release``
=============  ================================  ==========================  ==========================
``vcvt_tile``  SIGNOFF PASS, 28 passed (T12)     SIGNOFF PASS, 27 passed,    SIGNOFF PASS, 28 passed
                                                 ``record`` not applicable
                                                 (it writes)
``vcvt``       SIGNOFF FAIL, 29 passed,          SIGNOFF PASS, 29 passed,    SIGNOFF PASS, 30 passed
               ``record`` failed on cell area    ``record`` not applicable
               3,119 um2 against 3,397.9         (it writes)
               recorded and wire length
               330,739 um against 345,600 (P27)
=============  ================================  ==========================  ==========================

Of the 29 checks of ``make signoff``, 27 passed in the run: the tile's
sign-off, the model check of the 12 timing views, the plain SDC check,
flat timing in ``func`` and ``shift`` at SS, TT and FF, the Vt share,
idle power, floorplan, scan shift and four-state reset simulations. The
top's sign-off failed on the ``record`` class alone, as above, since
release 1.3 cuts the top's area on purpose. The datasheet table check
failed on the four tables that the new clock tree and netlist change
(clock arrivals, clock views, freeze copies, freeze budget). ``make
tables`` generated them from the same build, they are committed in
``doc/tables/``, and ``scripts/datasheet_tables.py check`` then passed
on that build, 9 of 9. Once ``signoff run --record`` had taken the new
figures, the top ended SIGNOFF PASS (30 passed) on the same build, with
``signoff/pending`` empty.

The figures of release 1.3 are set against release 1.2 (P14) and the
targets of release 1.3 in the table below. The top's figures rest on the
SRAM's typical-only view and are estimates.

===========================================  ===================  =====================  ================
Figure                                       P14 (release 1.2)    P27 (release 1.3)      Target
===========================================  ===================  =====================  ================
Top hold buffers                             5,876                1,461                  at most 2,000
Top's own cells, no taps or fill             25,407               21,345                 at most 21,500
Top's own standard-cell power, TT full load  13.32 mW             11.85 mW               at most 12.0 mW
Clock trees of both levels, TT full load     16.54 mW             15.87 mW               at most 16.54 mW
Idle power, TT                               5.05%                4.67%                  at most 15%
Top setup at SS                              +35.1 ps             +22.8 ps               at least 0
Top hold at FF, TT, SS                       +2.2, +4.3, +5.1 ps  +5.7, +8.1, +15.0 ps   at least 0
Flat hold at FF, TT, SS                      +1.2, +4.3, +5.1 ps  +3.9, +12.3, +16.9 ps  at least 0
Flat clock spread at SS, TT, FF              67.9, 53.0, 56.7 ps  78.4, 74.3, 77.2 ps    at most 100 ps
Port skew of ``clk`` at SS                   43.0 ps              29.7 ps                at most 46.9 ps
Static IR drop, top VDD                      1.497%               1.429%                 at most 2.0%
===========================================  ===================  =====================  ================

Flat timing over both levels passes in ``func`` and ``shift`` at SS, TT
and FF in P27, with setup at +1.9 ps inside the tiles.

**Release 1.3 is signed off** at both levels. The integration datasheet
of release 1.3 carries the figures of runs T12 and P27, and its tables
in ``doc/tables/`` are generated from those databases. The top's
insertion delay moved with the new tree. Its ``func`` views give ``clk``
tree paths of 357.4 to 520.0 ps at SS (release 1.2: 367.8 to 537.9 ps),
listed in the datasheet, section 5. Every top figure that rests on the
SRAM's typical-only view is an estimate. What stays open is listed in
the run record, section 8. The tile's views still take every input check
at a 15 ps data slew, which the top's buffers bound but no sign-off
judges. The ECO's routing retry holds about 39 GB at its peak, and the
ECO repairs no slew on the routed wires.

=============
3 Release 1.2
=============

Release 1.2 replaced the hand-off views of release 1.1, which chip
integration could not use (Granby-VCVT Design Review, section 3). The
timing views of both levels are written from the sign-off constraints of
each mode, one corner a session, with their checks, arcs and clock tree
paths measured by STA, and all 12 match STA of their level within
0.004 ps in run P27. Plain SDCs for each mode and corner give the
sign-off SDCs' port slacks within 0.001 ps in run P27. The datasheet's
tables of grid, bumps, pins, clocks, freeze copies and port budgets are
generated from the final databases. The RTL and the outline are frozen
(Granby-VCVT Specification, section 12.1).

Release 1.2 is the commit tagged ``v1.2``. It differs from commit
f61f403 only in documents, run records and the top's rows of
``runs/signoff.csv``, which ``signoff run --record`` rewrote. Its views
are those of runs T8 and P14, one ``make signoff THREADS=14`` on a clean
checkout of commit f61f403 beside the locked limits with an empty build
folder (``runs/r11_release_1_2.rst``). ``make handoff`` collects them in
``build/handoff/`` with their checksums, which the run record lists. The
sign-off command gives the verdicts below.

=============  ==============================  ==========================
Level          ``signoff run`` (make signoff)  ``signoff run --release``
=============  ==============================  ==========================
``vcvt_tile``  SIGNOFF PASS, 28 passed (T8)    SIGNOFF PASS, 28 passed
``vcvt``       SIGNOFF PASS, 30 passed (P14)   SIGNOFF PASS, 30 passed
=============  ==============================  ==========================

All 29 checks of ``make signoff`` pass: both sign-off runs, the model
check of the 12 timing views, the plain SDC check, flat timing in
``func`` and ``shift`` at SS, TT and FF, the Vt share, idle power,
floorplan, scan shift and four-state reset simulations and the datasheet
table check.

**Release 1.2 is signed off** at both levels. The integration datasheet
of release 1.2 carries the figures of runs T8 and P14, and its tables in
``doc/tables/`` are generated from those databases. Every top figure
that rests on the SRAM's typical-only view is an estimate. HR-3, the
top's hold buffers and repair margins, stays open as later power and
area work (Granby-VCVT Design Review, section 3).

The commit after the tag moves the kit Liberty reading of four STA
scripts into ``scripts/kit_liberty.tcl`` and the checks of three script
tests into ``tests/assert.sh``. ``make signoff`` on a copy of the
release build with that change gives the same final database, views and
figures, and the script tests pass (``runs/r11_release_1_2.rst``,
section 7).

=============
4 Release 1.1
=============

Release 1.1 is the commit tagged ``v1.1``. It differs from commit
0c37079 only in documents and run records. Its views are those of runs
T7 and P12, which ``make signoff`` builds from an empty build folder and
``make handoff`` collects in ``build/handoff/``. The sign-off command
gives the verdicts below.

=============  ==============================  ==========================
Level          ``signoff run`` (make signoff)  ``signoff run --release``
=============  ==============================  ==========================
``vcvt_tile``  SIGNOFF PASS, 27 passed (T7)    SIGNOFF PASS, 28 passed
``vcvt``       SIGNOFF PASS, 29 passed (P12)   SIGNOFF PASS, 30 passed
=============  ==============================  ==========================

**Release 1.1 is signed off** at both levels, and the project's own
scripts pass on its views. The integration datasheet of release 1.1
carries the figures of runs T7 and P12. Every top figure that rests on
the SRAM's typical-only view is an estimate.

=============
5 Release 1.0
=============

Release 1.0 is the commit tagged ``v1.0``. Its views are those of runs
T6 and P6, which make rebuilds from it with ``make handoff
TOP_ECO_SKIP=1``, because the top's hold ECO did not converge in
detailed routing (``runs/r05_top_closure.rst``). The release run of the
sign-off command, ``signoff run --release``, gives the verdicts below.

=============  ============================  ===============================================
Level          ``signoff run``               ``signoff run --release``
=============  ============================  ===============================================
``vcvt_tile``  SIGNOFF PASS (T6)             SIGNOFF PASS (28 passed)
``vcvt``       SIGNOFF OPEN, 25 passed (P6)  SIGNOFF FAIL, 26 passed, failed on ir, slack,
                                             clocks and electrical (the release bars fail
                                             every open item)
=============  ============================  ===============================================

**Release 1.0 is not signed off.** Its tile is, but its top misses hold
on two scan links, clock-pin slew at TT, a port buffer on
``scan_in[37]`` and its IR-drop share on VDD, and the project's flat
timing fails on clock spread, setup and hold across the two levels. Each
miss, its figure and its cause stand in ``runs/r05_top_closure.rst``.
Runs P7 to P12 close them on later commits, and release 1.1 is built
from them (section 4). The integration datasheet of release 1.0 takes
its power, clock and IR figures from run P6, and every top figure that
rests on the SRAM's typical-only view is an estimate. The builds of runs
T6 and P6 were made by make from an empty build folder, and their checks
were run one by one on it. Run P7 was made by make from the top's scan
netlist on that folder, run P8 from its power grid, runs P10 and P11
from P8's placement and P10's clock tree, and their checks were also run
one by one.
