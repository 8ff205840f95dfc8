.. ======================================================================
   index.rst   Granby-VCVT run table
   ======================================================================

#####################
Granby-VCVT Run Table
#####################

Every implementation run that decided something is listed below, newest
last. Slack is the worst setup slack at SS (0.63 V, 100 C) with 5% OCV and
28 ps of uncertainty, before the clock tree unless the stage says
otherwise. Hold, overflow and DRC stay empty until a run reaches the
clock tree, global routing and detailed routing. Run T4 gives sign-off's
own figures after extraction, with hold at FF. Area is the standard-cell
area reported by the stage, macros excluded. Top figures rest on the
tile's placed timing view and the SRAM's typical-only view, so they are
estimates.

=====  ==========  =========  ============  ========  =========  ====  ========  ===  ==========  ======  =========================
Run    Date        Level      Stage         WNS (ps)  TNS (ps)   Hold  Overflow  DRC  Area (um2)  Cells   Record
=====  ==========  =========  ============  ========  =========  ====  ========  ===  ==========  ======  =========================
T1     2026-12-19  vcvt_tile  placement     -24.3     -346.3     --    --        --   1,844       16,466  r01_tile_placement.rst
T2     2026-12-20  vcvt_tile  placement     -2.3      -10.1      --    --        --   1,746       15,464  r01_tile_placement.rst
P1     2026-12-19  vcvt       placement     -668      -1.0e6     --    --        --   2,942       28,259  r02_top_placement.rst
P2     2026-12-20  vcvt       placement     -55.5     -293.1     --    --        --   --          --      r02_top_placement.rst
P3     2026-12-20  vcvt       placement     -40.8     -174.8     --    --        --   2,997       28,457  r02_top_placement.rst
T3     2026-12-20  vcvt_tile  placement     -5.7      -39.5      --    --        --   1,746       15,464  r01_tile_placement.rst
P4     2026-12-20  vcvt       placement     -28.2     -80.3      --    --        --   2,972       28,438  r02_top_placement.rst
T4     2026-12-20  vcvt_tile  sign-off      +1.9      0          +3.9  0         0    1,787       15,120  r03_tile_route_signoff.rst
=====  ==========  =========  ============  ========  =========  ====  ========  ===  ==========  ======  =========================

Cell counts at synthesis, against the plan's estimates, are listed below.
The counts include the flip-flops before their swap to scan cells.

=========  ==========  =========  ===========  ==============
Level      Synthesis   Estimate   Locked cap   SLOTS
=========  ==========  =========  ===========  ==============
vcvt_tile  13,883      24,000     48,000       4
vcvt own   15,250      16,000     32,000       --
=========  ==========  =========  ===========  ==============

The layout picture ``runs/vcvt_place.png`` is made from the placed DEF by
``flow/common/layout_image.py`` (the ``place-top`` target) and scaled to
800 x 400 pixels with ImageMagick.
