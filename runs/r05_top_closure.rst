.. ======================================================================
   r05_top_closure.rst   Top closure by miss class, runs T6 and P6
   ======================================================================

##########################################
Run Record r05: Top Level Closure by Class
##########################################

1 Setup
=======

Runs T6 and P6 rebuilt both levels by make from an empty build folder on
a new machine, with the changes below in place before the top was
synthesized. The tile ran on 4 threads and came out with the same
sign-off figures as run T5. The top's placement, clock tree and global
routing ran on 10 threads, its detailed routing and the stopped ECO on
12, and its final stage on 4. Figures
that involve the SRAMs rest on their typical-only view, derated by 10%,
and are estimates. The classes are taken in the order of the open issue.

2 Dead logic
============

The eight ``INVx1`` cells without a load came from synthesis, not from
the RTL. The write port's RTL marks its per-tile ``tile_ready`` registers
``(* keep *)``, and synthesis kept both the registers and their wires. A kept
wire must have a driver, so the inverter from each register's ``QN`` to
the true output stayed, although only the complement feeds the tiles'
``freeze`` pins. Synthesis now moves the keep from the copies' wires to
the copy registers themselves. The RTL is unchanged, so the bench,
mutants and coverage stand as they were.

.. code-block:: text

   P5: 15,250 cells at synthesis, 8 INVx1 driving u_write_port.tile_ready[0..7] with no load
   P6: 15,243 cells at synthesis, the 8 copies kept, no such inverter

3 Clock structure
=================

Registers of the ungated tree that lie more than 30 um from their leaf
buffer are now taken off the tree after it is built. In run P6 they were
24: six of the eight reset copies on the tiles' north edges, six of the
eight ready copies beside their ``freeze`` pins on the south edges,
three staging ``column_valid`` copies and nine registers of the APB
block's core side. The copies of the two middle tiles stand near other
registers and stayed on the tree. The registers north of the tile row's
middle (18) and south of it (6) each get a binary trunk from the clock
port, balanced to the registers' mean arrival on placement and again on
the global routes.

.. code-block:: text

   clock: 24 far registers on 2 trunks
   clock: copy_clock_north pins at 439.7 ps against 445.6 ps, 11 delay buffers
   clock: copy_clock_south pins at 448.0 ps against 445.6 ps, 11 delay buffers

The top's sign-off no longer fails on clock-pin slew or port skew. Flat
timing shows a new fault, though. Both balances compare the trunks with
the register tree on estimated wires, and the global router put most
clock wire on M2 and M3 (``set_routing_layers -clock M4-M7`` did not
hold), while the tile trunk's root net took a detour along the die's
north edge on M2, with 392 ps of slew at SS at ``tile_clock_0/A``. After
extraction the top's registers came out earlier and the tiles' pins
later than the global routes had shown, so the tiles' registers now
follow the top's by about 80 ps.

==================  ==================  ==================  ==================
Group at SS         P5 (flat)           P6 at CTS           P6 (flat, final)
==================  ==================  ==================  ==================
Top registers       331.9 to 468.0 ps   410.5 to 476.8 ps   377.2 to 474.9 ps
SRAM clock pins     not split out       405.6 to 414.7 ps   in the top group
Tile clock pins     not split out       263.9 to 264.9 ps   330.4 to 358.3 ps
Tile registers      367.9 to 416.0 ps   not timed           495.0 to 555.5 ps
Spread over all     136.0 ps            not timed           178.3 ps
==================  ==================  ==================  ==================

The cure is a balance on extracted parasitics. Delay buffers on the
trunk roots can be placed in the ECO stage, where the trunks and the
register tree are read from the SPEF, and their nets then routed alone.
This was not run.

4 Hold at the SRAM inputs
=========================

In run P5 hold at FF fell by 36 ps from the global routes to extraction
on the SRAM inputs. The global-route repair now gives the SRAMs' clock
pins 42 ps of hold uncertainty in place of the clock's 8 ps. Repair
placed 3,998 hold buffers after the tree and 1,555 more on the global
routes. After extraction no SRAM input misses hold.

.. code-block:: text

   global_route: setup slack 5.8 ps at SS (TNS 0.0), 165.3 ps at FF; hold slack 8.0 ps at FF, 9.0 ps at SS
   eco_before: setup slack 26.3 ps at SS (TNS 0.0), 184.4 ps at FF; hold slack -12.4 ps at FF, -12.3 ps at SS

The three endpoints that still miss are scan links from one staging
column to the next, ``load_data[62]`` of column 1 to ``load_data[37]``
of column 2 the worst. The ECO stage found them and placed 22 buffers
in front of them, but the detailed routing of the change did not
converge in time. It started from the routed database and reported 292
and then 247 spacing markers on M1 and M2 after two iterations of 19
minutes each on 12 threads, and it was stopped. The same stage on the
routed tile at a 10 ps margin placed 81 buffers and routed clean in 26
minutes on 4 threads. Run P6 therefore passes the routed top on without
its ECO (``make final-top TOP_ECO_SKIP=1``).

5 Reset hold in shift
=====================

The flow's constraints had cut hold from ``rst_n`` because its setup
multicycle of 10 would otherwise have moved the hold check to the ninth
edge. They now pair it with a hold multicycle of 9, which keeps the
launch-edge hold check that the shift constraints apply, so repair
covers the reset pin too. The shift-mode miss on ``rst_n`` is gone,
and no exception was added. The scan shift simulation also drives both
reset pins with a random value in every shift cycle and requires the
chains to flush intact.

6 Flat hold
===========

At SS flat timing finds the same hold misses as the top's own sign-off,
the scan links of section 4 (-12.3 ps, 3 endpoints). At FF it finds 398,
the worst -27.8 ps, on paths from the staging registers into the tiles'
input registers, where the top's run with the tile's timing model finds
none. Inside the tiles hold stays at +3.9 ps at FF, as in the tile's own
run.

.. code-block:: text

   hold_slack_ps: -27.8, 398 failing endpoints
   -27.8 u_staging.g_column[7].column_control[9]_reg g_tile[7].u_tile/u_classify.src_size[1]_reg
   -21.7 u_staging.g_column[4].column_data[44]_reg g_tile[4].u_tile/lane_data[44]_reg
   tile_internal_slack_ps: setup 439.2, hold 3.9

These paths are captured by the tiles' registers, which trail the top's
(section 3), so the spread takes away their hold margin. Why the tile's
model reads them more kindly was not analyzed further. The margin that
the tile would need inside flat timing was tested on a copy of the
routed tile. An ECO at 10 ps took its hold at FF from +3.9 to +7.3 ps,
with setup at SS from +1.9 to +1.8 ps. It was not applied to the tile of
record, because the top had already been placed on the tile's views.

7 Electrical
============

The port buffers are now ``BUFx4`` and the global-route repair keeps a
fifth of slew and capacitance in hand. No signal pin breaks the slew
limit after routing, and the pending row for slew is removed. One new
miss appeared. ``scan_in[37]`` reaches a flip-flop's SI pin without a
port buffer, because the top's chains are stitched after the ports are
buffered. A chain's ``scan_in`` port then has a buffer only where hold or
slew repair placed one, and on ``scan_in[37]`` neither did. The stitch
should buffer each chain input it connects.

The tile trunk's root net, ``tile_clock_net``, broke the 320 ps slew limit
on the global routes (391.8 ps at ``tile_clock_0/A``). Its global route
ran up to the die's north edge on M2 and back. It passed after detailed
routing, where sign-off found no signal or clock-tree pin over the limit.

8 Area
======

The top's cells in the routed database of run P6 are listed below by
the step that made them (``scripts/cell_breakdown.tcl``). The 15,007
synthesis cells are the synthesized netlist after the flow's buffer
removal. Taps and fill are physical only. The routed database of run P5
was not kept, so its own breakdown cannot be given.

===================  ======  ===========
Origin               Cells   Area (um2)
===================  ======  ===========
Synthesis            15,007  2,381.0
Hold buffers         7,329   534.5
Design repair        2,458   220.6
Port buffers         1,194   121.9
Clock buffers        644     169.1
Clock gates          56      14.7
Scan                 39      2.8
Setup repair         12      0.9
Taps                 9,646   281.3
Total without fill   36,385  3,726.8
===================  ======  ===========

Hold buffers are the largest addition. Of the 7,329, repair reported
3,998 after the tree and 1,555 on the global routes. The SRAM margin of
section 4 accounts for much of the second figure, and with the clock
balance of section 3 done on extracted parasitics some of the margin
could go. No repair was taken out in this run.

9 Scan shift on final netlists
==============================

The scan shift simulation now reads the final databases. Cells with
supply pins only are left out, and the buffers in chain links are
simulated.

.. code-block:: text

   tile: 1422 links between flip-flops, 118 of them through 127 buffers and inverters, at most 2 in one link
   top: 4033 links between flip-flops, 1043 of them through 1558 buffers and inverters, at most 10 in one link
   top: 39 chains, 15448 flip-flops in the top and 8 tiles
   SCAN PASS: 39 chains, 1740 shift cycles

10 Sign-off
===========

The tile's full sign-off run of T6 (``--record``) ended SIGNOFF PASS
with the figures of run T5. The top's full sign-off run of P6
(``--record``, with the pending list of ``signoff/pending``) gave the
lines below for its open checks, with setup at +31.6 ps at SS, 86.0 mW
of power at TT and mutants caught at 96.7% (90.0% in control logic).
Every other check passed or had nothing to judge.

.. code-block:: text

   OPEN  slack   hold/func/FF: -0.012355 ns, u_staging.g_column[1].load_data[62]_reg/QN to u_staging.g_column[2].load_data[37]_reg/SI; 2 of 9010 endpoints miss
   OPEN  clocks  slew/func/TT: 131.64 ps (at most 60), u_staging.g_column[6].column_data[23]_reg/CLK; 50 of 4040 pins over
   OPEN  ir      drop/VDD: 2.0939 % (at most 2), 14.7 mV at clkbuf_0_u_staging.g_column[5].staged_clk (201.96, 126.63)
   electrical    port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[37]
   SIGNOFF OPEN vcvt (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ======================  ==============================================
Check                           P5                      P6
==============================  ======================  ==============================================
Hold at FF, top sign-off        -28.1 ps, 222 paths     -12.4 ps, 2 scan links
Hold in shift at SS (rst_n)     -18.0 ps                met (only the same scan links miss)
Clock-pin slew at TT            224.9 ps, 23 pins       131.6 ps, 50 pins
Port skew at SS                 58.5 ps                 met
Signal slew at SS               440.5 ps, 12 pins       met
Port buffers                    met                     ``scan_in[37]`` unbuffered
Static IR drop, VDD             1.74%, fed on all M9    2.094%, fed at the bumps
Flat clock spread at SS / FF    136.0 / 94.0 ps         178.3 / 130.2 ps
Flat setup at SS                +1.9 ps                 -38.1 ps, 4 endpoints
Flat hold at FF                 -28.1 ps, 226 paths     -27.8 ps, 398 paths
Vt share, SLVT                  tile 1.76%, top 0.09%   tile 1.76%, top 0.87%
Idle power, TT / SS             4.20% / 6.41%           4.69% / 6.94%
Floorplan check                 pass                    pass
Scan shift, final netlists      not run                 pass
==============================  ======================  ==============================================

11 Not run or not closed
========================

* The top's hold ECO was stopped in detailed routing, and the two scan
  links of section 4 still miss hold.
* The clock balance on extracted parasitics that section 3 calls for was
  not run, so the flat clock spread, setup and hold stay open.
* Clock-pin slew at TT (131.6 ps against 60 ps on 50 pins) comes from
  leaf wires on M2 and M3 and was not worked on.
* The static IR drop on VDD (2.094% against 2.0%) was found only once
  the bumps were modelled, and the grid was not changed.
* The tile's 10 ps hold ECO was tried on a copy only.
* ``make signoff`` has not run as one command from a clean checkout. The
  checks of run P6 ran one by one on a build folder that make had filled
  from empty.
* Flat timing in ``shift`` mode cannot run, because OpenSTA passes no
  edge through the kit's clock gate with ``scan_en`` at 1.
