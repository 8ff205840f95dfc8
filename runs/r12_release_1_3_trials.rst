.. ======================================================================
   r12_release_1_3_trials.rst   top trials P15 to P18 and the stopped
   release attempt of 1.3 (T9, P19)
   ======================================================================

##################################################################
Run Record r12: Release 1.3 Trials (P15 to P19), HR-3 Still Open
##################################################################

1 Scope
=======

Release 1.3 (power and area recovery at the top, HR-3) is not declared.
This record lists the top trials made for it and the release attempt of
commit 15c5a74, which stopped in the ECO stage. The builds of P15 to P18
were lost when the machine was replaced; their figures below are the ones
read from their run tables (``scripts/top_table.sh``) while the builds
stood, and cannot be read again. Figures that involve the SRAMs rest on
their typical-only view and are estimates.

2 Baseline P14 (release 1.2), from its run table
=================================================

Hold buffers 5,876 (SRAM inputs 2,487, port registers 1,987, other top
registers 1,120, mixed 280, tile inputs 2). The top's own cells: 15,007
from synthesis, 5,876 hold, 2,427 design repair, 1,194 port buffers,
801 clock buffers in 23 levels. Falls of hold slack from the global
routes to the extracted ECO input at FF, 99th percentile over endpoints
within 60 ps: SRAM inputs 15.6 ps, tile inputs 15.7, port registers 8.6
(11.7 at SS), top registers 9.6 (13.3 at SS). SRAM read setup at SS
440.7 ps, SRAM input setup at SS 144.9 ps, SRAM read hold at FF
136.5 ps. Tile clock pin slews 61.8 to 78.6 ps at FF. Power at TT full
load (scripts/power_ratio.sh): the top's own cells 13.320 mW, of which
clock tree 4.861, hold buffers 1.219, design repair 1.066, port buffers
0.586, logic 5.589, leakage 0.022.

3 Trials
========

=====  ==================================================  =====================================================
Run    Change against the one before                        Result
=====  ==================================================  =====================================================
P15    SRAM trunk and register tree hung on the tile        Hold buffers 5,070. The spine's repeaters matched the
       trunk's root (spine), margins of release 1.2         tile trunk's name pattern, so the tile delays of the
                                                            global route stage delayed the registers too (+50 ps
                                                            insertion). 209 ECO buffers at 207 endpoints: failed
                                                            at the ECO input. Rejected.
P16    P15 with the tile's func views in the top's flow,    GR hold buffers 4,726; top registers -18.7 ps at FF at
       no hold repair after the tree, TT in global route    the ECO input, 97 endpoints under 5 ps: failed at the
       and ECO, margins of release 1.2                      ECO input. Tile pin slews with func views 28.6 to
                                                            39.8 ps at FF, 34.9 to 45.4 at SS.
P17    P16 with the spine's name fault fixed, SRAM lead     GR: 2,030 hold buffers (all HB4xp67), hold +7.3 ps at
       95 ps, class margins from P14's falls                FF, setup +22.2 ps at SS; detailed route 0
       (-hold_margin 10, 14 ps at SRAM, tile and port       violations. The ECO was not run before the machine
       register clock pins), hold on global routes only     was replaced.
       with HB delay cells
P18    P17 with the tile's views written at 34, 36 and      GR: hold +2.8 ps at FF, setup +21.3 ps at SS. Not
       40 ps of clock slew (FF, TT, SS)                     routed before the machine was replaced.
P19    P18 as commit 15c5a74, in a make signoff from a      See section 4: stopped in the ECO's detailed route.
       clean clone with build/ on an empty folder
=====  ==================================================  =====================================================

4 Release attempt P19 (commit 15c5a74)
======================================

One ``make signoff THREADS=14`` on a clean clone of 15c5a74 beside the
locked limits, build/ linked to an empty folder, started 11:22 on
2026-12-22. The tile ran from RTL to its views (run T9). The top's
global route stage read before repair hold -59.3 ps at FF and setup
-82.9 ps at SS, and after one round of repair setup +21.3 ps at SS and
hold +2.8 ps at FF, +21.1 ps at SS, with 986 hold buffers
(RSZ-0032) and 372 repair buffers (RSZ-0038); utilization 11.9%.

The ECO read 421 top endpoints within 100 ps of setup flat at SS, 8,632
of hold flat at FF and 8,062 at TT, and placed 86 hold buffers at 71
endpoints, which is within the tens the plan allows. Its detailed
routing of 157 nets then stopped with DRT-1231 (pin
``u_apb.u_core.g_lane[5].lane_seed[41]_reg/SI`` has no access point) at
70% of its first iteration with 264 violations, and make stopped. No
final database, no sign-off and no power figure of this tree exist.
The run table of P19 was not made.

5 Open
======

- The ECO's routing must survive DRT-1231: the wires of the nets around
  the pin without access are to be destroyed too and routing rerun, as
  a scripted step of eco.tcl. Not written yet.
- The P19 hold buffer count (986 at global route plus 86 in the ECO)
  would meet the target of 2,000, but it is not a result until a run
  reaches sign-off. Cells and power of the new tree are not measured.
- The margins of P17 to P19 rest on P14's falls; the falls of the new
  tree are to be measured on P19's ECO input by ``make top-table``.
