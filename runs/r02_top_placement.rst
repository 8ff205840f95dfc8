.. ======================================================================
   r02_top_placement.rst   Top level through placement, runs P1 to P4
   ======================================================================

###########################################
Run Record r02: Top Level Through Placement
###########################################

1 Setup
=======

The four runs place ``vcvt`` with its eight tiles and eight SRAMs as
fixed macros on a 336.24 x 168.21 um die, using the tile's placed timing
view at SS and the SRAM's typical-only view derated by 10%. Every figure
here is therefore an estimate. The constraints are
``constraints/vcvt_flow.sdc``, which leaves ``scan_en`` and
``scan_mode`` free so that placement and repair see the shift paths.

2 Run P1
========

The first run missed by 668 ps. Every failing path started at
``scan_en`` or ``scan_mode``, which the flow SDC had timed like any
other port at the core period. ``scan_en`` reaches every SE pin and clock
gate on the die, and ``scan_mode`` selects the reset bypass into every
tile. Both change only in shift mode, whose clock period is 10 ns, and the
sign-off SDCs hold them by case analysis. The flow SDCs now give paths
from them the shift period by a multicycle of 10, with its reason beside
it. Synthesis had also merged the reset, ready and staging-control
copies into one flop each, so that one register drove all eight tiles.
Those registers now carry a keep attribute.

3 Run P2
========

The worst path then ran from ``rst_n`` through the reset bypass
multiplexer to the ``rst_n`` pins of the tiles, under the 937.5 ps bound
that the flow SDC placed on every path from the reset pins.

.. code-block:: text

   place: worst setup slack -55.5 ps, total negative slack -293.1 ps, utilization 10.3%
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: g_tile[4].u_tile (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay

The bypass is live only with ``scan_mode`` high, where the clock period
is 10 ns. The bound now ends at the synchronizers' first stages, and the
other paths from ``rst_n`` get the shift period.

4 Run P3
========

Run P3 followed that change. Its report gave the lines below.

.. code-block:: text

   global_place: worst setup slack -74.8 ps, total negative slack -749.0 ps, utilization 10.2%
   place: worst setup slack -40.8 ps, total negative slack -174.8 ps, utilization 10.3%
   Startpoint: u_staging.g_column[0].column_control[3]_reg
   Endpoint: g_tile[0].u_tile

The worst paths are now the unpack crossbar, from the staging-out
control copy of a column through the widening select into the tile's
lane-in pins. Tiles 0 and 7 are worst because their control copies sit
farthest from the feeder. At -40.8 ps the top is inside the 47 ps
allowed at placement.

5 Run P4
========

Run P4 adds three changes. Soft placement blockages over the seven
channels keep the placer's logic out of them, and each SRAM gets a halo.
The scan chains are stitched, which joins every top ``scan_in`` port to
its tile's chain across up to 300 um of die. The flow SDC gives the paths
from ``scan_in`` and to ``scan_out`` the 10 ns shift period, because
chain data moves only in shift mode. Without that, those paths missed by
80 ps at the core period. The report gave the lines below.

.. code-block:: text

   global_place: worst setup slack -27.7 ps, total negative slack -90.4 ps, utilization 10.1%
   place: worst setup slack -28.2 ps, total negative slack -80.3 ps, utilization 10.2%
   -28.2 u_core_reset_sync.stage3[3]_reg -> g_tile[3].u_tile

The worst paths are now the reset copies into the tiles' ``rst_n`` pins,
whose budget inside the tile is 637.5 ps. The unpack crossbar paths of P3
met timing, at +36.2 ps or better, once the channels were cleared. The
floorplan check passes all nine items, channels included.

6 Figures
=========

The figures of the four runs are listed below.

===========================  ==========  ==========  ==========  ==========
Figure                       P1          P2          P3          P4
===========================  ==========  ==========  ==========  ==========
Worst setup slack (ps)       -668        -55.5       -40.8       -28.2
Total negative slack (ps)    about -1e6  -293.1      -174.8      -80.3
Utilization of free area     10.1%       10.3%       10.3%       10.2%
===========================  ==========  ==========  ==========  ==========

7 Not Run
=========

No clock tree, routing or sign-off timing was run on the top.
