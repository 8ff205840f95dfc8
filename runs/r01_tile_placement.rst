.. ======================================================================
   r01_tile_placement.rst   Lane tile through placement, runs T1 to T3
   ======================================================================

###########################################
Run Record r01: Lane Tile Through Placement
###########################################

1 Setup
=======

The runs take ``vcvt_tile`` at ``SLOTS`` 4 from RTL through synthesis,
the swap of every flip-flop to ``SDFHx1``, the floorplan, the power grid
and timing-driven placement with ``repair_design``, using
``constraints/vcvt_tile_flow.sdc`` at SS with 5% OCV and 28 ps of
setup uncertainty. The outline is 30.78 x 98.28 um, from 1,666 um2 of
cells after scan over 0.58.

2 Run T1
========

The first placement of the complete tile missed by 24 ps. The placement
report gave the lines below.

.. code-block:: text

   worst slack max -24.32
   tns max -346.26
   Startpoint: u_align.negate[0]_reg
   Endpoint: u_round.overflow[1]_reg
   ...
   Design area 1844 um^2 61% utilization.

The path runs from the align stage's sign register through an XNOR and a
chain of AND gates that decide whether the rounded significand is all
ones, and then into the overflow decision. T1 ran on an early snapshot
of the tile RTL. Before the RTL was first committed, long paths in its
round, exponent and align stages were shortened, the round stage now
building its carry from per-segment all-ones terms.

3 Run T2
========

Run T2 is the same flow on the rewritten round stage, with the Icarus-safe
forms of six tile files and the flow SDC that gives paths from
``scan_en`` the 10 ns shift period. Its report gave the lines below.

.. code-block:: text

   global_place: worst setup slack 5.1 ps, total negative slack 0.0 ps, utilization 60.5%
   place: worst setup slack -2.3 ps, total negative slack -10.1 ps, utilization 60.5%
   Startpoint: u_normalize.control[10]_reg
   Endpoint: u_exponent.shift[5]_reg

The remaining path is the normalize stage's format and partition control
fanning out into the 64-bit exponent-shift multiplexers. At -2.3 ps it is
well inside the 47 ps allowed at placement, and the clock tree and timing
repair still follow.

4 Run T3
========

Run T3 adds the scan chains, stitched by location after global placement
into four chains of 356 or 357 flops. The extra SI wire loads each QN
net, and the placed slack moved as below.

.. code-block:: text

   global_place: worst setup slack -0.4 ps, total negative slack -0.4 ps, utilization 60.5%
   place: worst setup slack -5.7 ps, total negative slack -39.5 ps, utilization 60.5%

5 Figures
=========

The figures before and after are listed below.

===========================  ==========  ==========  ==========
Figure                       T1          T2          T3
===========================  ==========  ==========  ==========
Worst setup slack (ps)       -24.3       -2.3        -5.7
Total negative slack (ps)    -346.3      -10.1       -39.5
Standard-cell area (um2)     1,844       1,746       1,746
Instances with taps          16,466      15,464      15,464
Utilization                  61%         60.5%       60.5%
===========================  ==========  ==========  ==========

6 Not Run
=========

No clock tree, hold repair, routing or sign-off timing was run on any of
the three databases. Their figures are from placement with ideal clocks
and estimated wire parasitics.
