.. ======================================================================
   r04_top_clock_route.rst   Top clock tree and routing, runs C1 to P5
   ======================================================================

##################################################
Run Record r04: Top Level Clock Tree and Routing
##################################################

1 Setup
=======

The runs take the placed top through the clock tree and global routing,
with the tile entering by the abstract and timing models written from its
routed database (run T5), one corner a session. Runs C1 to C4 were made
on 6 threads in a scratch folder from one placed database, to the end of
the tree before repair. Run P5 is the make rebuild of both levels in one
build folder (``make global-route-top`` and the later targets). Figures
that involve the SRAMs rest on their typical-only view, derated by 10%,
and are estimates.

2 Run C1: the stock tree
========================

With every sink left to the tree builder, it put the eight tiles, the
eight SRAMs and the 40 clock gates on one macro tree and balanced the
registers behind the tiles' insertion delay, as their models give it.
The register tree then started behind a chain of 17 delay buffers, and
the SRAMs were hung on register leaves 50 um away.

.. code-block:: text

   cts_tree: clk latency at SS 280.8 to 798.9 ps
   cts_tree: setup slack -520.8 ps at SS (TNS -278130.9), -68.6 ps at FF; hold slack -282.9 ps at FF
   [INFO RSZ-0032] Inserted 5786 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

3 Runs C2 to C4: macro trunks
=============================

The tiles' and SRAMs' clock pins are now taken off ``clk`` before the
builder runs. C2 fed each SRAM from the tree net whose estimated arrival
matched the registers best. The nets it chose were high in the tree, and
their long new wires loaded the tree's root buffers (79.5 fF on one),
which made every register 150 ps later. C3 gave the SRAMs a binary trunk
of their own, like the tiles', and with sink clustering the top's
registers and SRAMs spread from 350 to 453 ps at SS. C4 turned sink
clustering off, which narrowed the spread of the middle 98% of the
registers from 82 to 60 ps, and delayed the register tree by three
strong buffers so that the tile trunk could meet it.

==========  ===================  ===============  ===============  ==========
Run         Registers, SS        SRAM pins, SS    Tile pins, SS    Setup, SS
==========  ===================  ===============  ===============  ==========
C1          380 to 648 ps        492 to 799 ps    275 to 317 ps    -520.8 ps
C3          350 to 453 ps        355 ps mean      237 to 239 ps    -46.1 ps
C4          362 to 451 ps        365 ps mean      208 to 210 ps    -27.9 ps
==========  ===================  ===============  ===============  ==========

The register columns include the SRAM pins for C3 and C4. A tile's
registers follow its pin by 148 to 217 ps at SS.

4 Global routing
================

On the global routes of C4 the gated branches under the clock gates came
out about 55 ps later than the registers on the free branch, and the tile
trunk 65 ps later than its estimate. The global-route stage now balances
again on the routed wires before timing repair. The free branch is
delayed at its root until it meets the gated ones, and each trunk is
delayed until its macros meet the registers.

A first version of that balance rerouted the edited nets incrementally,
and repair then stopped on the parasitics state (EST-0104). The nets are
now estimated from placement after the edits and routed again in full.

One path class was a constraint artifact. The crossing bound from
``clk`` to ``apb_clk`` also covered ``scan_mode``, whose input delay
follows the reference pin's clock latency, so the 937.5 ps bound lost
the whole latency.

.. code-block:: text

   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: u_apb.u_regs.prdata[3]_reg (rising edge-triggered flip-flop clocked by apb_clk)
   -357.9   slack (VIOLATED)

The crossing bounds now start at registers only, and the test ports keep
their shift multicycle.

5 Run P5: both levels by make
=============================

``make final-tile abstract-tile final-top abstract-top`` rebuilt both
levels in one build folder, the tile on 4 threads, the top's global
routing on 10 and its detailed routing and final stage on 12. The tile
came out with the same DEF as run T5, and its sign-off run passed again.
The top's detailed routing converged in five iterations and 49 minutes.

.. code-block:: text

   global_route: round 1, setup slack 7.4 ps at SS, hold slack -8.4 ps at FF
   global_route: 1 hold buffers placed at endpoint pins
   global_route: setup slack 7.4 ps at SS (TNS 0.0), 191.7 ps at FF; hold slack 8.0 ps at FF, 11.4 ps at SS
   [INFO DRT-0199]   Number of violations = 0.
   final: setup slack 21.6 ps at SS (TNS 0.0), 220.5 ps at FF; hold slack -28.1 ps at FF, -4.5 ps at SS

Repair left one hold miss on a scan input whose driver also feeds
functional paths (RSZ-0064), so the global-route stage now gives each
such endpoint a buffer of its own in front of the pin.

After extraction, hold at FF missed by up to 28.1 ps, mostly on the
write data of SRAMs 6 and 7, whose routed wires came out faster than
their global routes. A hold repair on the routed database was tried as a
stage of its own. Its incremental global routing reported congestion that
the first detailed routing had not met, and its detailed routing then
started from 363,337 markers, so the stage was stopped and taken out of
the flow. The database of record is therefore the one before that repair.

6 Sign-off and the project's scripts
====================================

The full sign-off run on the final database of run P5 passed 26 checks,
DRC and LVS included, and failed on hold, clock-pin slew, port skew and
slew at 12 pins. With those misses in ``signoff/pending`` and the top's
row in ``runs/signoff.csv`` (``--record``), the same run ends SIGNOFF
OPEN. Its first attempt also timed the tiles' scan pins in
``func`` mode, because the tile's model has no scan-enable condition on
those arcs. The top's ``func`` constraints now cut the paths through
those pins, with the reason beside them, and the tile's own sign-off
times the same chains in both modes.

.. code-block:: text

   fail hold/func/FF: -0.028137 ns (at least 0), u_staging.g_column[6].load_data[9]_reg/QN to u_staging.g_column[6].u_sram.u_macro/wdata_in[9]; 222 of 9010 endpoints miss
   fail hold/shift/SS: -0.018044 ns (at least 0), rst_n to u_core_reset_sync.stage1_reg/D; 9 of 9044 endpoints miss
   fail slew/func/TT: 224.86 ps (at most 60), u_core_reset_sync.stage3[7]_reg/CLK; 23 of 4040 pins over
   fail port_skew/func/SS/clk: 0.058544 ns (at most 0.046875), u_write_port.tile_ready[7]_reg/CLK at 0.4362, mean 0.3777
   fail slew/func/SS: 12 pins over; worst input613/Y 0.4405 ns (at most 0.32)

The clock-pin slew and port skew misses have one cause. The reset and
ready copies that sit beside each tile are far from the other registers,
and the register tree reaches them on long leaf wires. The same registers
set the late end of the flat clock spread.

The project's own scripts gave the figures below on the same views.

==============================  ======================  =====================
Script                          Result                  Figure
==============================  ======================  =====================
Flat timing, func, SS           fail                    spread 136.0 ps, setup +1.9 ps
Flat timing, func, FF           fail                    hold -28.1 ps, spread 94.0 ps
Vt share, tile and top          pass                    SLVT 1.76% and 0.09%
Floorplan check, tile and top   pass                    6 and 9 items
Idle power, whole block, TT     pass                    4.20% (2.45 of 58.46 mW)
Idle power, whole block, SS     pass                    6.41% (3.06 of 47.73 mW)
Flat timing on bad inputs       each case fails         ``tests/flat``
==============================  ======================  =====================

The idle figures come from a gate-level simulation of the top's final
netlist with the eight tile netlists, the SRAMs left out, and rest on the
SRAM's typical view only through the activity it returns.

The flat run found eight top inverters with no load, one per tile. They
make the true output of the ``tile_ready`` copies, whose complement alone
feeds the tiles' ``freeze`` pins, and the keep attribute on that
register holds them. They serve no function and are listed for the next
change of the write port. The floorplan check first stopped on the routed
databases, because it read wire shapes by a method that OpenDB lacks and
followed a scan link through at most six buffers. It now decodes the
wires and follows up to 32 buffers, since hold repair strings a dozen
into some links.
