.. ======================================================================
   r10_handoff_views.rst   timing views, plain SDCs and flat timing for release 1.2
   ======================================================================

#####################################################################
Run Record r10: Hand-off Views on the Release 1.1 Databases (T7, P12)
#####################################################################

1 Setup
=======

The hand-off of release 1.1 was found unfit for chip integration in five
ways (Granby-VCVT Design Review, section 3, HR-1 to HR-5). This record
covers the fixes of HR-1, HR-2, HR-4 and HR-5 and the checks that now
hold them, run on the final databases of runs T7 and P12 on 2026-12-21.
Those databases are the ones release 1.1 was signed off on, and no flow
stage before the views was changed. The release run of 1.2, one ``make
signoff`` from a clean checkout beside the locked limits, has not been
made yet. Figures that involve the SRAMs rest on their typical-only view
and are estimates.

2 Timing views
==============

The model writer (``write_timing_model``) was read against STA of the
same session, view by view, until every difference had a cause. There
were five.

=====================================  ====================================================  ===========================================
Cause                                  Effect in the release 1.1 views                       Fix
=====================================  ====================================================  ===========================================
``set_load 10 [all_inputs]`` is        every input pin 10.00 fF too large, both levels       the views are written without input loads
added into the pin capacitance
The writer leaves out the derates      checks, arcs and clock tree paths at nominal delay:   checks and clock tree paths measured by
                                       tile hold at ``in_src_fmt[1]`` 7 ps kind at FF,       STA, derated; arcs measured at nominal,
                                       top ``apb_paddr`` setup 58 ps kind at SS              since a consumer derates them
The flow constraints leave             tile hold at ``in_src_fmt[1]`` 11 ps kind at FF       views written from each mode's sign-off
``scan_en`` free                       (72.2 against 83.5 ps, both at nominal)               constraints
One clock-to-output arc per output,    earliest arrival 23 ps late at FF (tile), so hold     a second arc from the earliest path, with
from the latest path                   at the top read kind                                  its own ``sdf_cond`` so OpenSTA keeps it
The top's clock tree maximum taken     max rise 278.3 ps against min 387.1 at SS, which is   extremes measured over every register, SRAM
at a tile pin                          ``g_tile[5].u_tile/clk`` at 292.2/1.05 ps with no     clock pin and tile register (pin plus the
                                       tile insertion                                        tile view's clock tree path)
=====================================  ====================================================  ===========================================

Two traps were met while fixing them. The writer leaves the session's
loads and parasitics changed, so an output measured after it read 13 ps
early at ``out_valid``, and every measurement is now taken before the
writer runs. A data input's driver cell delay into the block's own port
net (12.7 ps into 8.9 fF of wire at ``freeze``, FF) cannot be split from
the check, and a consumer adds its own driver into the lumped pin
capacitance, so the views are written with ideal 15 ps input edges in
place of the driver.

The model check (``scripts/model_check.sh``) on the release 1.1 views
and on the new ones is compared below, as the largest difference of the
view from STA of its level (view minus STA, ps or fF).

==============  ========  ==============  ==============  ==============  ==============
View            Corner    Input cap       Hold            Output min      Clock tree max
==============  ========  ==============  ==============  ==============  ==============
tile, 1.1       SS        +10.00          +68.2           +49.3           -10.8
tile, 1.1       FF        +10.00          +31.2           +23.1           -6.7
top, 1.1        SS        +10.00          +94.1           +50.4           -227.0
tile ``func``   SS        0.00            0.00            0.00            0.00
tile ``func``   FF        0.00            0.00            0.00            0.00
top ``func``    SS        0.00            0.00            0.00            0.00
==============  ========  ==============  ==============  ==============  ==============

All 12 new views (two levels, two modes, SS, TT and FF) pass the model
check. The largest difference of any kind was 0.07 ps, on a clock tree
path, and 0.003 ps on checks and arcs, against the tolerances of the
Granby-VCVT Specification, section 11.4. The top's resets are bounded by
a path delay alone and carry no check, which the check confirms on both
sides. The tile's flow views, which the top's flow reads, are written as
before and came out byte for byte equal to release 1.1's, so the top's
layout stands on them and its repair margins are unchanged (HR-3).

3 Top sign-off on the new tile views
====================================

``signoff run signoff/vcvt.toml`` was run on P12's final database with
the tile's ``func`` views in place of the release 1.1 views.

It ends SIGNOFF PASS (30 passed, ``vcvt``), and the tile's own
sign-off on the changed mode SDCs ends SIGNOFF PASS as well (28 passed).
The figures that moved are listed below.

=========================  =================================  =================================
Figure                     Release 1.1 tile views (P12)       ``func`` views (this run)
=========================  =================================  =================================
Setup at SS                +21.4 ps, ``g_tile[0]`` to         +35.1 ps, ``ld_valid`` to a
                           ``u_pack.head_tag[5]_reg``         staging load gate
Hold at FF                 +5.1 ps                            +2.2 ps, ``u_staging.g_column[6]``
                                                              ``.column_control[11]_reg`` to
                                                              ``g_tile[6]``
Hold at TT and SS          +4.3 and +5.1 ps                   unchanged
IR drop on VDD             1.504%                             1.497%
Power                      86.7 mW                            86.2 mW
=========================  =================================  =================================

The new closest hold is the path that flat timing finds closest at FF
(+1.2 ps flat, through the tile's ``in_src_fmt`` input to
``u_classify.src_size[0]_reg``), so the top's own figure at the tile pins
now agrees with flat timing within 1 ps. With the release 1.1 view the
path was not among the ten closest of P12's report, so it read above
+5.6 ps. The tile's output paths gained setup because
their latest-path arcs now come from STA at the pin's real load.

4 Plain SDCs
============

``make handoff`` now writes plain SDCs for each level, mode and corner.
Each budget is a delay from the edge at the clock port that holds the
measured latency of the register that the sign-off SDC picks at that
corner. In ``shift`` the case of ``scan_en`` stands on its loads other
than the clock gates' SE pins, and the paths into those pins are cut. The
check below read each plain SDC in a fresh session with no warning, and
each timed port's worst setup and hold slack equalled the sign-off SDC's.

==================  =======  ============  ========  ===================
Case                Ports    Ports timed   Checks    Largest difference
==================  =======  ============  ========  ===================
tile ``func``       178      177           354       0.001 ps
tile ``shift``      178      177           354       0.001 ps
top ``func``        1,240    1,174         2,346     0.001 ps
top ``shift``       1,240    1,238         2,476     0.001 ps
==================  =======  ============  ========  ===================

The untimed ports are held by the mode's case analysis (``scan_en``, and
in the top's ``func`` the scan ports that it blocks). The same ports are
untimed under both SDCs.

5 Flat timing
=============

With ``scan_en`` held at 1 on the port, OpenSTA disables the kit ICG's
unconditional CLK to GCLK arc, the only one that carries the rising
edge, so every register behind a gate goes unclocked: 1,426 of 1,426
clock pins in the tile and 3,312 of 4,056 in the top alone at FF. The
silicon gate passes every edge with SE at 1. Flat ``shift`` timing
therefore moves the case to the scan flip-flops' SE pins and leaves the
gates' SE pins free, and the flat script fails on any unclocked register
or unconstrained endpoint.

======  ======  ==========  =========  =====================
Mode    Corner  Setup       Hold       Clock spread clk/apb
======  ======  ==========  =========  =====================
func    SS      +1.9        +5.1       67.9 / 32.9
func    TT      +126.5      +4.3       53.0 / 27.4
func    FF      +183.3      +1.2       56.7 / 24.6
shift   SS      +541.6      +5.1       67.9 / 32.9
shift   TT      +673.3      +4.3       53.0 / 27.4
shift   FF      +744.6      +1.2       56.7 / 24.6
======  ======  ==========  =========  =====================

No flat miss was found, so no ECO was needed. Flat hold at TT equals the
top's own figure on the same path, not 4 ps worse. The 32 top-to-tile
scan links each way hold by at least +25.3 ps at FF in ``shift``.

6 Datasheet tables
==================

The tables of power grid, bumps, pins by edge and layer, clock arrivals,
timing-view clock tree paths, freeze copies and budget, and port budgets
are generated from the final databases and views by
``scripts/datasheet_tables.py`` and ``scripts/port_budgets.py`` into
``doc/tables/``. The check in ``make signoff`` regenerates them and
fails on any difference. On these databases it found M8 and M9 at a
12.5 um pitch with bumps on every fourth strap, and the freeze copies
2.8 to 6.4 um from their tiles' pins, the worst tile using 216.2 ps of
its 450 ps budget at SS.

7 ECO rerun
===========

The mode SDCs and the flat timing script changed, and both are inputs of
the top's ECO stage, so make reruns that stage on P12's routed database.
That rerun (run P13) was made by make on 12 threads in a separate build
folder, a copy of P12's, with the tile's flow views rewritten by the new
abstract stage. It placed the same 36 hold buffers at 34 endpoints, its
detailed routing went through the same six iterations (295, 259, 259,
11, 2 and 0 violations), and its final DEF, netlist and SPEF are byte for
byte equal to P12's. The 12 timing views that make then wrote in that
folder, on 2 and 4 threads, equal those of section 2 byte for byte.

::

   eco: 36 hold buffers placed at 34 endpoints
   eco: 0 violations after detailed routing
   final: setup slack 21.4 ps at SS (TNS 0.0), 190.6 ps at FF; hold slack 5.1 ps at FF, 5.1 ps at SS; utilization 79.7%

8 Not run and open
==================

The release run, one ``make signoff`` from a clean checkout beside the
locked limits, with ``--record`` and ``--release`` after it, has not
been made. The new checks (model check, plain SDC check, datasheet
tables, flat ``func`` at TT and flat ``shift``) ran one by one on the
databases above, not yet inside one ``make signoff``. HR-3, the top's
5,876 hold buffers and its repair margins of 42, 48 and 16 ps against
the specified 8 ps, stays open. The plain SDCs were read only by
OpenSTA, since no other STA tool is installed. The views' checks are
scalars taken at 15 ps input edges, so a consumer whose driver gives a
very different slew at a pin reads that check with an error the model
check does not measure.
