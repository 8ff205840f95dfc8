.. ======================================================================
   integration.rst   Granby-VCVT outline, pins, power and test for integration
   ======================================================================

#################################
Granby-VCVT Integration Datasheet
#################################

========
1 Design
========

Granby-VCVT is delivered as one hard block, ``vcvt``, for each vector
core. It contains eight copies of the hardened lane tile ``vcvt_tile`` and
eight ``fakeregfile_128x64`` staging SRAMs, and it is placed on the chip
as a single macro. The chip sees only the ports, supply pins and views of
``vcvt``. The tile's figures below are given because the top is built
from them and because its views are handed off with the top's.

Both outlines are fixed at RTL freeze (Granby-VCVT Specification, section
12.1). They are listed below.

=========  ==================  ===========  ===========  ==================================
Level      Outline (um)        Area (um2)   Core margin  Contents
=========  ==================  ===========  ===========  ==================================
vcvt_tile  30.78 x 98.28       3,025.06     0.54 um      one 64-bit lane, 15,120 cells
vcvt       336.24 x 168.21     56,558.93    1.08 um      eight tiles, eight SRAMs, top logic
=========  ==================  ===========  ===========  ==================================

The cell count is that of the routed tile in runs T5 to T8 and T12. The die is twice as
wide as tall. The tiles stand in one row at y = 19.93 um, all in R0, with
a channel of about 10 um between neighbours and at both ends of the row.
Above them lies the 50 um north band, which holds the SRAMs 6 um below
the north edge, and below them the 19.93 um south band. Each SRAM stands in
its tile's column with its pin edge facing the column's logic, the even
lanes in R0 and the odd lanes mirrored (MY).

The views of both levels are built by ``make handoff`` into
``build/handoff/``. They are listed below.

======================  =======================================  ===============================================
View                    vcvt                                     vcvt_tile
======================  =======================================  ===============================================
Layout                  ``final.gds``, with the tile's GDS       ``final.gds``
Abstract                ``vcvt.lef``                             ``vcvt_tile.lef``
Timing views, func      ``vcvt_func_ss.lib``, ``_tt``, ``_ff``   ``vcvt_tile_func_ss.lib``, ``_tt``, ``_ff``
Timing views, shift     ``vcvt_shift_ss.lib``, ``_tt``, ``_ff``  ``vcvt_tile_shift_ss.lib``, ``_tt``, ``_ff``
Netlist and parasitics  ``final.v``, ``final.spef``              ``final.v``, ``final.spef``
Constraints, sign-off   ``vcvt_func.sdc``, ``vcvt_shift.sdc``    ``vcvt_tile_func.sdc``, ``vcvt_tile_shift.sdc``
Constraints, plain      ``vcvt_func_ss.sdc`` to                  ``vcvt_tile_func_ss.sdc`` to
                        ``vcvt_shift_ff.sdc``                    ``vcvt_tile_shift_ff.sdc``
======================  =======================================  ===============================================

The top's timing views carry the library names ``vcvt_func_ss_estimate``
to ``vcvt_shift_ff_estimate``, because they rest on estimates (section
10), and the tile's views carry the names of their files.
The sign-off SDCs take each port budget from the mean
clock arrival at the block's registers through the sign-off command's SDC
helper (``at_mean_arrival``), so they can only be read in a session where
that command is installed. The plain SDCs, one for each mode and corner,
are generated from them on the final database by
``scripts/handoff_sdc.sh`` and hold only plain SDC commands. Each budget
is written as a delay from the edge at the clock port that includes the
measured clock latency of the register the sign-off SDC picks at that
corner, so the plain SDCs give the same port slacks as the sign-off
SDCs, within 1 ps, on the final database (section 7). In ``shift`` they
hold ``scan_en`` at 1 on its loads other than the clock gates' SE pins,
whose paths are cut, as described in section 11.

1.1 Timing views
----------------

Each level has one timing view for each mode and corner. The chip's STA
reads the view of the mode that it times, with that mode's SDC. The
views are written from the final netlists and SPEF of each level, each
in its own mode's sign-off constraints, and the top's views of both
modes read each tile as its ``func`` view of the same corner. Every
check, arc, transition and clock tree path is a table over the slews at
the view's pins and the load at its outputs, measured by STA at each
index point. The groups that the views carry are listed below.

=================  ==========================================================================
Group              Contents
=================  ==========================================================================
Setup and hold     For each data input, clock and data edge, the worst register or clock-gate
                   check from STA with the 5% derates, counted from the edge at the clock pin,
                   as a table over the clock pin's transition and the data pin's transition.
                   An input that reaches no register check in the mode carries none. These
                   are ``scan_en`` and ``scan_mode`` in both modes, and in the top's ``func``
                   views the reset pins, whose paths end in a maximum delay (section 7).
Clock to output    Two arcs for each output, one from the latest path and one from the
                   earliest, at nominal delay, with their output transitions, as tables over
                   the clock pin's transition and the output load. The earliest arc carries
                   ``sdf_cond : "earliest_path"``.
Clock tree paths   At each clock pin, the earliest rising and falling arrival at the level's
                   register clock pins with the 0.95 early derate as the minimum path, and
                   the latest with the 1.05 late derate as the maximum, as tables over the
                   clock pin's transition. At the top they also cover the SRAM clock pins,
                   and the ``clk`` paths include the tile registers through the tile view's
                   own paths.
Pin capacitance    The pin's own port net and loads, without the 10 fF that the constraints
                   place on each input.
Limits             A ``max_transition`` on every input and a ``max_capacitance`` on every
                   output, at the ends of the tables below.
=================  ==========================================================================

An STA tool derates the clock-to-output arcs as cell delays, and takes
the later arc in late analysis and the earlier one in early analysis.
The checks and the clock tree paths already hold the derates and are
used as written, because OpenSTA adds a macro's clock tree path to the
arrival at its clock pin without derating it. Each view holds the range
of slews and loads listed below. A consumer must keep every pin within
its limit, since a value beyond the table is extrapolated. The
conditions under which the views are written, the reasons for the index
points, and the tolerances within which the model check holds every view
to STA of its own netlist and parasitics are given in the Granby-VCVT
Specification, section 11.4.

=====================================  ==============================  ===============================
Pin                                    Range of the tables             Limit
=====================================  ==============================  ===============================
Data inputs, both levels               5 to 320 ps                     ``max_transition`` 320 ps
Tile ``clk``                           20 to 80 ps                     ``max_transition`` 80 ps
Top ``clk`` and ``apb_clk``            0 to 80 ps                      ``max_transition`` 80 ps
Inputs without a check                 none                            ``max_transition`` 320 ps
Outputs, both levels                   1.44 to 23.04 fF of load        ``max_capacitance`` 23.04 fF
                                                                       plus the pin's capacitance
=====================================  ==============================  ===============================

The tile's flow views (``vcvt_tile_ss.lib``, ``_tt``, ``_ff``) are
written from the flow constraints as in release 1.1, as scalars, and
serve only the model check's tests. They are not handed off. The top's
views of release 1.1 (``vcvt_ss.lib``, ``_tt``, ``_ff``) are replaced by
the ``func`` and ``shift`` views.

======
2 Pins
======

2.1 Top pins
------------

The signal pins of ``vcvt`` lie on the north, south and west edges, and
the east edge has none. The counts of both levels by edge and layer,
read from the final databases of runs T12 and P27, are listed below. Each
level's supply pins are its straps on the top layer of its grid (section
3.1).

.. include:: tables/pin_counts.rst

The top's pins are listed below in groups, from west to east on the north
and south edges and from south to north on the west edge. Each group
gives the centres of its first and last pin, measured from the die's
lower-left corner, and bits run in ascending order along the edge. The
64 ``ld_data`` bits of SRAM j lie over that SRAM's width, the 64
``wp_data`` bits of tile i below that tile, and the write-port control
pins in the channel between tiles 3 and 4. The APB pins take the north
band's 50 um of the west edge and the scan pins the length below it. The
ports themselves are defined in the Granby-VCVT Interface, section 2.

.. include:: tables/pins_vcvt.rst

2.2 Tile pins
-------------

The tile's pins cover the whole length of each edge, in the groups
listed below from west to east, or from south to north on the west edge.
The positions are measured from the tile's lower-left corner.

.. include:: tables/pins_vcvt_tile.rst

=======
3 Power
=======

3.1 Supply pins and grid
------------------------

The block has one supply domain with the nets VDD and VSS. The top's
supply pins are its M9 straps, and the tile's supply pins are its M6
straps. The SRAMs' supply pins are M4 bars across each macro. The stripes
and rails of both levels, as the final databases of runs T12 and P27 hold
them, are listed below. The pitch is that of one net, so each VDD strap
has a VSS strap beside it, and the first strap of each net is given by
its centre from the lower-left corner of the level's outline. The top's
M5 stripes over each SRAM count from the SRAM's west edge.

.. include:: tables/power_grid.rst

In the tile, M5 and M6 cover the core. At the top, the M1 and M2 rails
and the core's M5 and M6 stripes serve the rows of both bands and stop
at the tiles, which block M1 to M6. M7 covers the die and drops onto the
tiles' M6 straps, and M8 and M9 cover the die at a 12.5 um pitch, a
quarter of the bump pitch. M8 runs horizontally and M9 vertically.

The top is fed at micro-bumps on its M9 straps, with each rail on a
50 um grid and each bump taken as its 16 um pad. The bumps are those of
the top's sign-off configuration, which ``scripts/bump_sources.tcl``
writes from the top's grid. They are listed below, checked strap by
strap against the final database. VDD bumps sit on every fourth VDD
strap from the westmost, and VSS bumps on every fourth VSS strap from
the third, in columns between those of VDD and in rows 25 um from the
VDD rows. The top's IR-drop run feeds each pad at five points
over 16 um of the strap beneath it.

.. include:: tables/supply_bumps.rst

3.2 IR drop and power
---------------------

The specification allows 3% of static IR drop per rail and shares it out
between the levels, because the tile's drop adds to the top's. Each SRAM
is taken as 2 mW, and the top's run places each tile's measured
full-load power at its M6 supply pins. The shares and the figures of the
sign-off runs are listed below.

=========  =====  ===============================================  ================  ======
Level      Share  Load in the run                                  Measured          Run
=========  =====  ===============================================  ================  ======
vcvt_tile  1.0%   its own cells at full load, 6.48 mW at TT        0.42% (2.9 mV)    T12
vcvt       2.0%   its own cells, 2 mW per SRAM, 6.48 mW per tile   1.429% (10.0 mV)  P27
Total      3.0%   the two drops add                                1.85%             T12, P27
=========  =====  ===============================================  ================  ======

Both figures are those of VDD, the worse rail. VSS reads 0.40% (2.8 mV)
in the tile and 1.259% (8.8 mV) at the top, so both rails meet their
shares. The top's figures rest on the SRAMs taken as 2 mW each and are
estimates (section 10).

The power figures below come from the idle power script
(``scripts/power_ratio.sh``) on the final netlists and parasitics of
runs T12 and P27, over the sustained workload and the idle window of the
bench. They count the SRAMs at the locked 2 mW each, which rests on the
SRAM's typical-only view, so the totals are estimates.

=====================================  ==========  ==========  ==========  ==========
Figure (mW)                            Full, TT    Idle, TT    Full, SS    Idle, SS
=====================================  ==========  ==========  ==========  ==========
Top's own standard cells               11.85       2.63        9.74        2.38
Eight tiles' standard cells            46.74       0.10        38.16       0.94
Standard cells, both levels            58.59       2.73        47.89       3.32
of which clock tree                    15.87       1.69        12.70       1.50
of which leakage                       0.10        0.13        0.92        1.20
Eight SRAMs at 2 mW                    16.00       16.00       16.00       16.00
Whole block                            74.59       18.73       63.89       19.32
=====================================  ==========  ==========  ==========  ==========

Idle standard-cell power is 4.67% of full load at TT and 6.93% at SS
(run P27), against the specification's 15%. The sign-off power run of
P27 reads 84.5 mW at TT over the same workload, of which 69.2 mW is the
macro group. Of that, 51.8 mW is the eight tiles, each counted with the
6.48 mW of run T12, and 17.3 mW is the eight SRAMs, which is the locked
2 mW each with the leakage and output switching of the SRAM's Liberty
copy. This figure is an estimate for the same reason as the totals
above.


==============================
4 Routing Layers and Blockages
==============================

The routing layers of each level are listed below. M1 carries the cells'
own shapes and rails at both levels, and no signal or clock is routed
above M7.

=========  ==============  ========  ================  ===========  ===========
Level      Signal routing  Clock     Supply grid       Signal pins  Supply pins
=========  ==============  ========  ================  ===========  ===========
vcvt_tile  M2 to M6        M4 to M6  M1, M2, M5, M6    M4, M5       M6
vcvt       M2 to M7        M4 to M7  M1, M2, M5 to M9  M4, M5       M9
=========  ==============  ========  ================  ===========  ===========

The blockages at each level are listed below.

===========================  =========  ===================================================================
Blockage                     Level      Extent
===========================  =========  ===================================================================
Tile abstract                vcvt       M1 to M6 over the whole tile, so the top crosses a tile on M7 only
SRAM obstruction             vcvt       M1 to M4 over each SRAM
SRAM halo                    vcvt       2 um around each SRAM, kept free of standard cells
Channel blockage             vcvt       soft placement blockage over each channel between tiles, which
                                        keeps logic out and admits repair buffers
Top abstract                 chip       each layer that the top uses, over the whole die
===========================  =========  ===================================================================

The abstract LEF of each level is written with each occupied layer
blocked over the whole outline. The chip therefore routes nothing across
``vcvt`` and connects to it only at its pins and its M9 straps.

========
5 Clocks
========

The block has two clocks, listed below. They are asynchronous to each
other, and all crossings between them lie in the top's APB block. The
tiles see only ``clk``.

===========  =========  ========  =========  ==========================================================
Clock        Pin        ``func``  ``shift``  Loads
===========  =========  ========  =========  ==========================================================
``clk``      north, M5  937.5 ps  10 ns      top registers and 40 clock gates, eight tiles, eight SRAMs
``apb_clk``  west, M4   10 ns     10 ns      APB registers and 16 clock gates
===========  =========  ========  =========  ==========================================================

Timing uses 28 ps of setup and 8 ps of hold uncertainty on both clocks,
with 5% OCV at every corner. Setup is closed at SS (0.63 V, 100 C) and
hold at FF, and sign-off times both at SS, TT and FF.

At the top, the tree builder makes the register tree of ``clk``, with
the clock gates as inner nodes. The tiles get a trunk from the port, a
binary tree of ``BUFx12f`` buffers, and the root of that trunk is the
spine of the whole tree: the register tree and the SRAMs' trunk hang on
its output, so every path between a top register, a tile and an SRAM
shares the port's buffer and the root. Leaves of the register tree that
stand more than 45 um from their driver, such as those of the reset and
ready copies beside the tiles, hang on the tree's root behind repeaters
and an anchor buffer beside the leaf. Delays ahead of the trunks, the
gated groups and the far leaves balance them on the global routes
against the registers' mean arrival as it is expected after extraction:
the tiles' registers at that mean and the SRAMs' pins 43.3 ps ahead of it
(Granby-VCVT Specification, section 8.5). On the final database of run
P37 the SRAMs lead the registers' mean by 33.7 ps at SS and 27.5 ps at
FF, against 26.0 and 31.6 ps on run P27.

The clock arrivals at each corner are listed below, from STA of the
final netlists and parasitics of runs P37 and T14 in the ``func``
constraints. The arrival of a pin is the mean of its early and late
rising arrival, so the 5% derates cancel. The top's rows count from the
edge at its ``clk`` or ``apb_clk`` port, with each tile read as its
``func`` view of that corner. The tile's STA rows count from the first
cell on its ``clk`` net. The rows of the tile's views give the minimum
and maximum rising clock tree paths of the hand-off ``func`` view and of
the flow view that the top's flow reads. Both count from the
``clk`` pin, and the ``func`` view's paths carry the 5% derates
(section 1.1). The top's figures rest on the SRAM's typical-only view
and are estimates.

.. include:: tables/clock_arrivals.rst

On run P14's database the tile ``clk`` pins arrived about 10 ps earlier
with the ``func`` views than when the top was timed with the tile's flow
view, whose ``clk`` pin carries the constraints' 10 fF as well (mean
moved by 9.3 to 10.4 ps). From release 1.3 the top's flow reads the
``func`` views too; this comparison was not repeated on run P27.

The flat timing of run P37 over both levels places the tile registers at
471.9 to 524.8 ps at SS and 292.8 to 331.0 ps at FF. Over every register
and SRAM clock pin of both levels the arrivals spread over 84.9 ps at
SS, 78.4 ps at TT and 75.3 ps at FF, within the specification's 100 ps.
At SS the SRAM clock pins come first (439.9 ps) and the registers of
the tiles last (524.8 ps). Run P27 (release
1.3) read 78.4, 74.3 and 77.2 ps. These figures are estimates for the same reason.

The clock tree paths that the Liberty views carry at each clock port are
listed below as written, for the rising and the falling edge. The
hand-off rows are those of the ``func`` views, and the tile's flow rows
those of the views that only the top's flow reads.

.. include:: tables/clock_views.rst

The hand-off views' paths span the earliest early and the latest late
arrival over the level's registers, so the minimum path is always the
shorter. The top's ``clk`` views of release 1.1 carried a maximum rising
path shorter than the minimum (278.3 against 387.1 ps at SS) and are
replaced. Release 1.3's tree moved the top's ``clk`` paths at SS from
367.8 to 537.9 ps (release 1.2, run P14) to 357.4 to 520.0 ps.

Every port budget of section 7 counts from the mean clock arrival at the
block's registers, not from the edge at the clock port. The budgets hold
as written when the chip's clock reaches the neighbouring registers at
that arrival, which is the port's insertion delay after the edge at the
port. Any difference must be taken into the chip's budgets.

========
6 Resets
========

The block has one reset for each clock, listed below. Both are active
low and asynchronous at the pin. Each is sampled by a three-flop
synchronizer in its own domain (``vcvt_reset_sync``), and is both
asserted and released synchronously, because the kit's scan flip-flops
have no asynchronous reset. Nothing in the block has an asynchronous
reset, so both clocks must run while a reset is low.

=============  =========  ===========  ==================================================================
Reset          Pin        Domain       Returns to its reset value
=============  =========  ===========  ==================================================================
``rst_n``      north, M5  ``clk``      staging buffer, op queue, feeder, tiles, LFSRs, sticky error and
                                       the core's default modes
``apb_rst_n``  west, M4   ``apb_clk``  DEFAULTS, the update request and the APB port, but not the SEED
                                       registers or the update payload
=============  =========  ===========  ==================================================================

In each domain the second synchronizer flop clears the port handshakes
(``ld_ready``, ``op_ready`` and ``wp_valid`` for ``clk``, ``apb_pready``
for ``apb_clk``) one edge before the third puts the logic in reset, and
they rise again only after the reset ends. The edges below count from
Ea, the first edge at which the synchronizer samples the pin low, and
Er, the first at which it samples the pin high again. Er can be as early
as Ea+1, so the pin must be low at one rising edge of its clock at least.

=============  ======================================================================
Edge           At the ports
=============  ======================================================================
up to Ea+2     transfers complete normally
Ea+3 to Er+3   no transfer completes, because the port handshakes are low, and the logic
               is in reset from Ea+3 to Er+2
Er+4 on        transfers can complete
=============  ======================================================================

Each tile's ``rst_n`` is driven by its own copy of the third flop, fixed
on the lowest row above the tile next to its ``rst_n`` pin, so every tile
register takes its reset value at the same edge as the top's.

At power-on both resets must be asserted with both clocks running,
because the flip-flops start in unknown states, and ``rst_n`` must stay
low until ``apb_clk`` has risen four times since ``apb_rst_n`` fell.
After that the two resets
can be asserted and released in any order, and a reset of one domain
leaves the other alone (Granby-VCVT Interface, sections 7 and 8). After
either reset the APB side sends its default modes to the core by itself,
and ops wait at decode until the core holds them. While ``apb_rst_n`` is
held low after a core reset, ops are therefore accepted but not decoded,
and ``op_ready`` falls once the four-entry queue is full.

With ``scan_mode`` high both synchronizers are bypassed, and the reset
pins act on the port handshakes and the logic directly. With
``scan_mode`` high the reset pins act at the next edge, the edge table
does not apply, and transfers around a reset are not defined.

==============
7 Port Budgets
==============

Each input and output of ``vcvt`` is registered next to its pin. The
budgets are external input and output delays from the sign-off
constraints of each mode, against the mean clock arrival at the
registers of the named clock. The minimum delays are 0, the inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and the pins are loaded with 10 fF.
The budgets of each port group in both modes are listed below, each
also measured from the edge at the clock port as the plain SDCs give it.

.. include:: tables/port_budgets.rst

The ``func`` mode holds ``scan_en`` and ``scan_mode`` at 0 by case
analysis and the ``shift`` mode holds both at 1, so their budgets time no
path in either mode. In ``func`` each reset pin has a zero input
delay and a maximum delay of one core period to the first flop of its
synchronizer, with no hold check, because the synchronizer takes the pin
at any edge. Paths between the two clocks are held to 0.9375 ns in
both modes, with no hold check. The scan ports keep 40% of their clock's
period in both modes, and in ``shift`` all ports have 40% of the 10 ns
period.

The tile's budgets, against the mean clock arrival at its registers,
are listed below. In ``shift`` all tile ports have 4 ns each way.

==============================  ============  =============
Tile ports                      Input delay   Output delay
==============================  ============  =============
``in_`` except ``in_valid``     700 ps        none
``in_valid``, ``freeze``        450 ps        none
``rst_n``                       300 ps        none
``out_``                        none          700 ps
``scan_en``, ``scan_in``        375 ps        none
``scan_out``                    none          375 ps
==============================  ============  =============

The tile's ``freeze`` is its one input without a register. Each tile's
freeze comes from a copy of the ``wp_ready`` port register that stands
beside it in the south band, and the copies as placed, with their
budget against the tile's 450 ps, are given in the Granby-VCVT
Specification, section 11.2.

=================
8 APB Programming
=================

APB is APB3 on ``apb_clk``, with the registers at word-aligned byte
offsets. The registers that the sequences below use are listed in the
Granby-VCVT Interface, section 5, with their fields and access rules.

==========  ==========  ====================================================
Offset      Register    Use
==========  ==========  ====================================================
0x000       STATUS      bit 0 busy, bit 1 error, bit 2 defaults_ready
0x004       DEFAULTS    bits 1:0 rounding, bits 3:2 saturation, reset 0
0x008       COMMAND     bit 0 apply_seeds, bit 1 clear_error
0x040 + 8j  SEED_LO(j)  seed of lane j, bits 31:0
0x044 + 8j  SEED_HI(j)  seed of lane j, bits 63:32
==========  ==========  ====================================================

A write to DEFAULTS, COMMAND or a SEED register while STATUS.busy is 1
gets ``pslverr`` and changes nothing, so each sequence starts by reading
STATUS.busy as 0. The sequences are listed below.

=================  =====================================================================================
Sequence           Steps
=================  =====================================================================================
After a reset      Poll STATUS until busy is 0 and defaults_ready is 1. The APB side has then sent
                   DEFAULTS to the core by itself, and ops can decode.
Default modes      Read busy as 0. Write DEFAULTS with rounding 0 (nearest even) or 1 (stochastic) and
                   saturation 0 (off) or 1 (on). Poll until busy is 0. Ops accepted after that use the
                   new defaults for their codes 2.
Seeds              Read busy as 0. Write SEED_LO(j) and SEED_HI(j) for each lane to change. Write
                   COMMAND with 0x1. Poll until busy is 0. Ops accepted after that use the new seeds.
Error              Read STATUS.error, which a reserved op sets. To clear it, read busy as 0, write
                   COMMAND with 0x2 and poll until busy is 0.
=================  =====================================================================================

A DEFAULTS field of 2 or 3, or a COMMAND write with bits 1:0 of 00 or
11, gets ``pslverr`` and changes nothing. A seed update waits for the op
in progress to finish issuing, so a long op or a held ``wp_ready`` keeps
busy at 1. A zero seed loads the reset value 0x9E3779B97F4A7C15. A core
reset loads that value into all eight LFSRs whatever the SEED registers
hold, so seeds must be applied again after each core reset.

======
9 Scan
======

Scan is mux-D with ``SDFH`` cells, which the flow swaps in for all
flip-flops. ``scan_en`` drives the SE pins of the scan flip-flops and the
test enables of the clock gates. ``scan_mode`` bypasses both reset
synchronizers. The chains are stitched after global placement, in a
serpentine by location, and no chain mixes clocks. From release 1.3 the
top's serpentine keeps the registers of each clock gate together within
a chain (Granby-VCVT Specification, section 9). The chains are listed
below.

========  ===========  ===============================  ===================================
Chains    Clock        Contents                         Flip-flops
========  ===========  ===============================  ===================================
0 to 31   ``clk``      tile j, chain c is chain 4j + c  356 or 357 each (run T12)
32 to 37  ``clk``      top                              579 or 580 each (run P27)
38        ``apb_clk``  top, APB block                   563 (run P27)
========  ===========  ===============================  ===================================

Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` on the west edge,
and chains 0 to 31 pass through the top from the port to the tile's pin
and back. Each stage shifts from SI to the flip-flop's inverted output
QN, so the data inverts at each flip-flop and a chain of odd length
returns its input inverted. No synchronizer stage stands first or last
in a chain. The placement stage writes the chain order, one flip-flop a
line in shift order, to ``scan_chains.rpt`` in each level's build folder,
which is not among the hand-off views.

In shift, ``clk`` and ``apb_clk`` both run at 100 MHz, with ``scan_en``
and ``scan_mode`` held at 1 and the reset pins held steady. The
``shift`` SDC times the chains at that rate with the budgets of section
7. No capture mode is constrained.

=============
10 Estimates
=============

The views and figures below rest on models that are not final, so they
are estimates.

==================================  ========================================================================
View or figure                      Reason
==================================  ========================================================================
Top timing figures                  The SRAM has a typical Liberty view only. The sign-off SDCs derate its
                                    cells by 10% each way (0.90 early, 1.10 late) at all corners.
Top timing views                    They rest on the SRAM's typical view at all corners and on the tile's
                                    ``func`` views.
Top power and IR drop               Each SRAM is taken as 2 mW. The top's sign-off reads a copy of the
                                    SRAM's Liberty without internal power, made by
                                    ``scripts/sram_liberty.tcl``.
Idle power ratio                    The gate-level simulation leaves the SRAMs out, and rests on their
                                    typical view only through the activity that it returns.
Top figures up to run P4            They rest on the tile's placed timing view.
==================================  ========================================================================

==========================
11 Open Items and Not Run
==========================

Runs T12 (tile) and P27 (top) are one ``make signoff`` from a clean
clone of commit 7deebf0 beside the locked limits and testbench, which
rebuilt both levels from the RTL and ran all 29 checks of the
``signoff`` target. 27 passed in the run; the top's sign-off failed only
on its ``record`` class, whose figures release 1.3 moves on purpose, and
the datasheet table check on the four tables the new tree changes,
which were then generated from the same build and pass. After ``signoff
run --record`` the full sign-off ends SIGNOFF PASS at both levels, the
top's on the tile's ``func`` timing views, ``signoff run --release``
passes at both levels, and no pending item remains
(``runs/r15_release_1_3.rst``).

The project's flat timing across both levels (``scripts/flat_timing.tcl``)
runs ``func`` and ``shift`` at SS, TT and FF. The kit's clock gate
passes every edge with SE at 1. With SE held at 1 by case analysis, at
the ``scan_en`` port or at the gates' SE pins, however, OpenSTA disables
the gate's unconditional CLK to GCLK arc, which carries the rising edge,
and every register behind a gate is left without a clock. These are
1,426 of the tile's 1,426 register clock pins and 3,312 of 4,056 in the
top alone at FF, and 14,720 of 15,464 flat at SS. Flat timing in ``shift`` therefore holds ``scan_en`` on the
SE pins of the scan flip-flops instead of the port
(``flow/common/shift_case.tcl``), so every register is clocked. The flat
results of ``make signoff`` in run P27 are listed below.

======  ======  ==========  =========  ==============
Mode    Corner  Setup       Hold       ``clk`` spread
======  ======  ==========  =========  ==============
func    SS      +1.9 ps     +16.9 ps   78.4 ps
func    TT      +126.9 ps   +12.3 ps   74.3 ps
func    FF      +185.9 ps   +3.9 ps    77.2 ps
shift   SS      +549.4 ps   +16.9 ps   78.4 ps
shift   TT      +674.8 ps   +12.3 ps   74.3 ps
shift   FF      +742.3 ps   +3.9 ps    77.2 ps
======  ======  ==========  =========  ==============

Setup in ``func`` is closest at SS and hold at FF, both inside the
tiles, at the tile's own closest margins (+1.9 and +3.9 ps). The clock spread is within the specification's 100 ps at every
corner. The flat
figures rest on the SRAM's typical-only view and are estimates.

The closest margins of both runs are listed below.

=============================  ===========  ===========  ======
Check                          Figure       Limit        Run
=============================  ===========  ===========  ======
Tile setup at SS               +1.9 ps      0            T12
Tile hold at FF                +3.9 ps      0            T12
Top hold at FF                 +5.7 ps      0            P27
Flat hold at FF                +3.9 ps      0            P27
Port skew of ``clk`` at SS     29.7 ps      46.9 ps      P27
=============================  ===========  ===========  ======

The top's figures in the table rest on the SRAM's typical-only view and
are estimates (section 10).

The project's own scripts pass on the final views of both runs. They
are the scan shift simulation (39 chains, 1,740 shift cycles), the
four-state reset simulation, the floorplan check at both levels, the Vt
share (SLVT 1.76% in the tile, 0.57% at the top) and the idle power
ratio of section 3.2.

The following were not run. No ATPG patterns were made and no capture
timing was checked. Current density in the grid is not judged by any run. The
flat clock spread of run P27 is met with 21.6 ps to spare. The views
handed off with release 1.3 take every input check at a 15 ps data slew,
and no sign-off judges a slew at their pins. The table views of section
1.1 have not yet been through a release run.
