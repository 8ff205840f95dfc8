.. ======================================================================
   r15_release_1_3.rst   top runs P26 and P27: tile input buffers, release 1.3
   ======================================================================

####################################################################
Run Record r15: Tile Input Buffers, Hold Margins and the Release Run
####################################################################

1 Scope
=======

This record covers the two top runs that followed P25 (r14):

- P26: the global route stage with the hold margins of trial P25 and
  buffers at the tile inputs chosen by slew and slack (commit 7db3b8d),
  run from P24's clock tree database at 14 threads and judged at global
  route. Its detailed routing then ran at 5 threads beside the first
  start of P27 and was stopped 15 minutes in, since P27 runs the same
  code.
- P27, with the tile run T12: the release run of 1.3, one ``make
  signoff THREADS=14`` on a clean clone of commit 7deebf0 beside the
  locked limits, with build/ on an empty folder, started at 03:38 on
  2026-12-23. A first start at 03:22, at 10 threads, was stopped at the
  top's clock tree stage by the ``kill`` that stopped P26, since both
  makes ran in one process group; its folder was emptied and the make
  was started again at 14 threads.

Commit 7deebf0 differs from 7db3b8d only in ``scripts/cell_breakdown.tcl``
and ``scripts/power/power_window.tcl``, which list the new buffers
(section 2) by their origin.

Figures that involve the SRAMs rest on their typical-only view and are
estimates. Power figures are from ``scripts/power_ratio.sh`` on the
locked workload unless they are called estimates of the flow.

2 Tile input buffers and hold margins
=====================================

Trial P25 (r14, section 7) buffered every tile input whose slew at SS
exceeded 60 ps on the balanced global routes, 475 pins, and set the SRAM
and tile pins' hold uncertainty from P24's falls. It cleared flat setup
at the ECO input and cut the ECO to 24 hold buffers, but took the top's
own cells to about 21,575.

The choice of pins was read from P24 itself. Its tile inputs were timed
at SS with the flow's constraints by ``scripts/tile_input_slews.tcl``,
once on the global routes' estimate and once on the extracted final
database, with these counts of pins by slew:

=====================  ======  ======  ======  ======  =======
Database               >100    >150    >200    >320    Largest
=====================  ======  ======  ======  ======  =======
Global routes          350     197     134     48      1,004
Extracted, final       366     230     137     46      1,034
=====================  ======  ======  ======  ======  =======

The counts take the data, scan and reset inputs together (792 pins); the
largest slews are at scan inputs and enables, which ``func`` leaves
unconstrained. The script's rows also give each pin's setup slack, from
which the rule below was read. Every pin above 200 ps once extracted
read more than 152 ps on the global routes. No pin from 60 to 150 ps on the global routes had
less setup slack at the top than 0.3 times its slew plus 30 ps, while
the 314 ps edge at tile 6's ``in_data[4]`` cost that path 57.5 ps flat
against the top's view. The global route stage therefore buffers a tile
input when its slew at SS on the global routes exceeds 150 ps, or
exceeds 60 ps with less slack than that bound
(``flow/vcvt/global_route.tcl``). On P24's global routes that rule picks
197 pins; in the stage itself, with its own corners and margins loaded,
it picked 250.

The hold margins are those of P25: the SRAM and tile clock pins carry
26.6 and 28.4 ps of hold uncertainty on top of repair's 10 ps, from
P24's falls at FF (28.6 and 30.4 ps) by the rule of the specification,
section 11.5.

P26 ran the stage from P24's clock tree database. Against P24 and P25
on the global routes:

=========================================  ===========  ===========  ===========
Figure                                     P24          P25          P26
=========================================  ===========  ===========  ===========
Tile inputs buffered                       0            475          250
Setup at SS, hold at FF (ps)               +20.9, +5.9  +20.9, +5.4  +19.2, +5.4
Hold buffers                               1,266        1,438        1,437
Own cells, no taps or fill                 20,663       21,551       21,321
=========================================  ===========  ===========  ===========

Hold buffers and cells are counted by ``scripts/cell_breakdown.tcl``;
r14 gives 1,446 hold buffers for P25 by a count that also took cells
with "hold" elsewhere in their names. The hold buffers follow the
margins, not the input buffers, and the cell count leaves about 180
cells for the ECO under the 21,500 target. P27's global route stage
later gave P26's figures exactly.

3 Release run P27
=================

Runs T12 and P27 are one ``make signoff THREADS=14`` on a clean clone of
commit 7deebf0 beside the locked limits and testbench, with build/ on an
empty folder, started at 03:38 on 2026-12-23. The parts end at the time
stamps of their last file:

===================================  =====  =======
Part                                 Ended  Minutes
===================================  =====  =======
Kit Liberty files, tile to views     03:50  12
Top synthesis to placement           03:54  4
Top clock tree                       03:59  5
Top global route and repair          04:25  26
Top detailed route                   04:48  23
Top ECO with its routing retry       05:27  39
Top final, GDS and views             05:38  11
Checks of ``make signoff``           06:30  52
===================================  =====  =======

The tile (T12) gave T8's figures (setup +1.9 ps at SS, hold +3.9 ps at
FF on its own flow's report) and the same final netlist. The top's
global route stage gave P26's figures exactly (250 tile inputs buffered,
setup +19.2 ps at SS, hold +5.4 ps at FF), and detailed routing ended
with 0 violations.

At the ECO input the top's flow read setup -2.6 ps at SS (TNS -2.6 ps)
and hold -0.3 ps at FF and +9.0 ps at SS. Flat timing of the same wires
read setup -2.6 ps at SS at 1 endpoint, on a path from a staging column
register through tile input buffer ``tile_input_1417266`` into tile 6's
``lane_data[2]_reg``, hold -0.3 ps at FF at 1 endpoint and passed at TT,
with a clock spread of 79.3 ps at SS. The ECO repaired setup at SS to
+22.3 ps on its estimate of the changed nets, placed 24 hold buffers at
24 endpoints (26 cells new or changed) and rerouted 55 nets. Its
detailed routing stopped on DRT-1231 at
``u_write_port.g_column\[5\].column_data\[62\]_reg/SE``; the retry
removed the wires of 23,018 nets and routed with 0 violations. Nothing
else ran on the machine, and at the retry's peak the machine held about
39 GB in use of its 47 GB. The top's flow then read on the final
database:

::

    final: setup slack 22.8 ps at SS (TNS 0.0), 193.5 ps at FF; hold slack 5.9 ps at FF, 15.7 ps at SS

``make signoff`` then ran every check: 27 of its 29 checks passed.

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
signoff_vcvt_tile                          SIGNOFF PASS, 28 passed (T12, as T8)
signoff_vcvt                               SIGNOFF FAIL, 29 passed; ``record`` alone failed: cell
                                           area 3,119 um2 (recorded 3,397.9), wire length
                                           330,739 um (345,600)
model checks, 12 views                     pass; largest difference of a check, arc or tree path
                                           0.004 ps
handoff_sdc, floorplan (both), vt_share    pass; SLVT 1.76% in the tile, 0.57% at the top
scan_sim, reset_xprop                      pass; 39 chains, 1,740 shift cycles
flat, ``func`` and ``shift``, SS/TT/FF     pass: setup +1.9 ps at SS (inside the tiles), hold
                                           +16.9, +12.3 and +3.9 ps at SS, TT and FF; spread 78.4,
                                           74.3 and 77.2 ps
power_ratio                                pass: idle 4.67% of full load at TT, 6.93% at SS
datasheet_tables                           fail: 4 of 9 tables moved with the new tree and
                                           netlist (clock arrivals, clock views, freeze copies,
                                           freeze budget); the committed tables were release 1.2's
=========================================  ==========================================================

The top's sign-off read setup +22.8 ps at SS and hold +5.7, +8.1 and
+15.0 ps at FF, TT and SS, port skew 29.7 ps against 46.9 ps, clock slew
52.7 ps at TT against 60 ps and static IR drop 1.429% on VDD and 1.259%
on VSS.

After the make, ``make tables`` generated the nine tables from the same
build. The four that moved are committed in ``doc/tables/``, and
``scripts/datasheet_tables.py check`` on that build then passed, 9 of 9.
The port budget table (``make port-budgets``), which the datasheet table
check does not cover, was generated from the same build too; it was last
generated on run P12's databases.

4 Run table of P27
==================

``scripts/top_table.sh`` on P27's build, excerpts. Standard cells by
origin at the final stage, from ``scripts/cell_breakdown.tcl``:

::

    origin                      cells area (um2)
    clock buffers                 775      175.8
    clock gates                    56       14.7
    design repair                2551      248.9
    hold buffers                 1461      148.3
    port buffers                 1194      121.9
    scan                           46        3.6
    setup repair                    5        0.4
    synthesis                   15007     2380.1
    taps                         9646      281.3
    tile input buffers            250       25.5

The top's own cells without taps and fill are 21,345. Of the 1,461 hold
buffers, 1,038 feed top registers, 252 SRAM inputs, none a tile input
and 171 mixed loads; 24 of them are the ECO's.

Worst hold slack by class, with the clock's 8 ps of uncertainty and no
repair margin (endpoints under 8 ps in brackets), ps:

==============  ======  ============  ===========  ===========
Class           Corner  Global route  ECO input    Final
==============  ======  ============  ===========  ===========
SRAM inputs     FF      27.9 (0)      -0.3 (3)     6.2 (2)
SRAM inputs     TT      43.3 (0)      12.9 (0)     20.8 (0)
tile inputs     FF      33.0 (0)      9.0 (0)      8.3 (0)
tile inputs     TT      49.1 (0)      16.6 (0)     15.3 (0)
top registers   FF      9.8 (0)       0.9 (33)     5.7 (11)
top registers   TT      16.6 (0)      4.6 (19)     8.1 (0)
==============  ======  ============  ===========  ===========

Fall of hold slack from the global routes to the ECO input, median / 99th
percentile / largest over the endpoints within 60 ps, ps:

==============  ========================  ========================  ========================
Class           FF                        TT                        SS
==============  ========================  ========================  ========================
SRAM inputs     19.7 / 29.8 / 32.7 (366)  21.3 / 29.5 / 36.2 (80)   none within 60 ps
tile inputs     23.9 / 31.7 / 35.1 (176)  27.4 / 34.2 / 34.3 (35)   none within 60 ps
top registers   -0.1 / 7.1 / 16.3 (6756)  -0.1 / 8.3 / 18.3 (5448)  0.2 / 10.6 / 21.8 (3810)
==============  ========================  ========================  ========================

The falls of the SRAM and tile inputs at FF (29.8 and 31.7 ps) lie 1.2
and 1.3 ps above those of P24 on which their margins were set. At FF 3
SRAM inputs and 33 top registers came to the ECO under 8 ps; the ECO,
which repairs to 5 ps, closed them with 24 buffers, and the worst ended
at +6.2 and +5.7 ps.

Clock arrivals at the final stage, ps:

======  =========  ==============  =========  =========  ============  =========
Corner  Registers  Range           Port skew  Tile pins  Tile slew     SRAM lead
======  =========  ==============  =========  =========  ============  =========
FF      284.7      257.4 to 328.7  28.5       180.1      33.4 to 43.9  31.6
TT      347.6      319.1 to 390.7  30.0       219.4      34.7 to 45.3  29.7
SS      459.3      428.7 to 508.4  30.3       290.0      38.1 to 48.8  26.0
======  =========  ==============  =========  =========  ============  =========

SRAM read setup at SS 455.3 ps, read hold at FF 122.3 ps, input setup at
SS 192.3 ps and input hold +6.2, +20.8 and +30.4 ps at FF, TT and SS at
the final stage. The top's clock tree has 775 buffers and at most 19
levels, as in P24. The port skew in this table is the largest distance
of a port register from the mean at the flow's derates; sign-off's, from
its own constraints, is 29.7 ps at SS.

The tile inputs on the final database, from
``scripts/tile_input_slews.tcl`` at SS:

=====================  ======  ======  ======  ======  =======
Database               >100    >150    >200    >320    Largest
=====================  ======  ======  ======  ======  =======
P24, final             366     230     137     46      1,034
P27, global routes     135     0       0       0       148.4
P27, final             154     27      0       0       192.2
=====================  ======  ======  ======  ======  =======

The layout picture of P27's final DEF is ``runs/vcvt_final_p27.png``,
made by ``flow/common/layout_image.py`` in the run and scaled to 800 x
400 pixels with ImageMagick.

5 Against P14, P24 and the targets
==================================

====================================  ===================  =====================  =====================  ================
Figure                                P14                  P24                    P27                    Target
====================================  ===================  =====================  =====================  ================
Top hold buffers                      5,876                1,404                  1,461                  at most 2,000
Top's own cells, no taps or fill      25,407               20,809                 21,345                 at most 21,500
Tile input buffers                    --                   --                     250                    --
Clock buffers                         801                  775                    775                    --
Design repair buffers                 2,427                2,326                  2,551                  --
Top's own cells' power, TT full load  13.32 mW             11.70 mW               11.85 mW               at most 12.0 mW
Clock trees of both levels, TT        16.54 mW             15.87 mW               15.87 mW               at most 16.54 mW
Idle power at TT                      5.05%                4.68%                  4.67%                  at most 15%
ECO hold buffers                      --                   146                    24                     tens
Top setup at SS (sign-off)            +35.1 ps             +17.1 ps               +22.8 ps               at least 0
Top hold at FF (sign-off)             +2.2 ps              -0.3 ps                +5.7 ps                at least 0
Flat clock spread at SS, TT, FF       67.9, 53.0, 56.7 ps  79.7, 78.0, 81.1 ps    78.4, 74.3, 77.2 ps    at most 100 ps
Flat setup at SS                      +1.9 ps              -3.9 ps                +1.9 ps                at least 0
Flat hold at FF, TT, SS               +1.2, +4.3, +5.1 ps  -0.3, +12.8, +22.8 ps  +3.9, +12.3, +16.9 ps  at least 0
====================================  ===================  =====================  =====================  ================

The top's own standard cells draw 11.85 mW at TT full load
(``scripts/power_ratio.sh`` on the locked workload): clock tree 4.19 mW,
logic 5.74, design repair 1.14 (the tile input buffers among them), port
buffers 0.59, hold buffers 0.19 and leakage 0.02 mW. The tiles' clock
trees draw 11.68 mW, as before, so both levels' clock trees draw
15.87 mW.

All four targets of release 1.3 are met in P27, and none stands in
``signoff/pending``. Against P24 the tile input buffers cost 250 cells
and 0.15 mW, the larger margins 57 hold buffers, and the ECO's work fell
from 146 buffers to 24.

6 Record and release runs
=========================

``signoff run --record`` then ran at each level on the same build, in the
same clone (``--out build/signoff_record/LEVEL``, the tile on 4 cores,
the top on 10), and rewrote the top's rows of ``runs/signoff.csv``: cell
area 3,119.04 um2 (3,397.93), wire length 330,739 um (345,595), power
84.53 mW (86.21), setup slack 22.8 ps (35.1) and hold slack 5.7 ps (2.2).
The tile's rows came out unchanged.

.. code-block:: text

   SIGNOFF PASS vcvt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcvt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` then ran at each level on the same build with
the recorded ``runs/signoff.csv`` (``--out build/signoff_release/LEVEL``,
the tile on 4 cores, the top on 10), ending at 06:58 and 07:05. They
judged the ``lock`` class (3 of 3 items at each level) and
the ``record`` class (20 of 20 items at the tile, 21 of 21 at the top):

.. code-block:: text

   SIGNOFF PASS vcvt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcvt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7 Hand-off checksums
====================

The ``make signoff`` of P27 ran ``make handoff``, which wrote
``build/handoff/SHA256SUMS`` over the 36 files of the hand-off. They are
listed here so that a copy of the views can be matched to this run. Each
SPEF holds the time it was written on its third line and each GDS in its
library header, so a rebuild gives other sums for those four files even
where their contents are equal. The tile's final netlist has the sum of
release 1.2's (run record r11, section 6).

.. code-block:: text

   9ec137a9c40ecbed00c1d523cbda5b1baeabf94ee725b984d19aaa4b63fcdf9d  vcvt/final.gds
   c3cdb57a8f9457c5555473efd765a3e8880b0faf86eef674cbdf4277cfe854e4  vcvt/final.spef
   88919baa915c00bf84bc96e41f159e565685f628151f814e798d3e29a32cf9a0  vcvt/final.v
   f9bb4671bdce26eeeca45b01e71d949e4688465e4ab59080f2e994d962c08979  vcvt/vcvt.lef
   8d50b9f815c24abae9e2635f04ab4820a229be8ae433f808da521f7d7fbdb54f  vcvt/vcvt_func.sdc
   d46693a3a8774b50701e17fd89b61eb89dbccb0d6052f8fd5dd14ac3e18110f0  vcvt/vcvt_func_ff.lib
   35fe93d2c0f8f9c83a0ddc8c05522e8c7ac14fa47d683d5eccf7b15e287c0f97  vcvt/vcvt_func_ff.sdc
   672434523a5ecfdcba2d9770dbe538f56beb32a64f8b66a67f2cf3e346a1649a  vcvt/vcvt_func_ss.lib
   cfe3219475204def1c4c0e15b94ba65ca2299e55fc4d4825d2ef5a5447f8e3e0  vcvt/vcvt_func_ss.sdc
   812a00c23f5bddf7936c19b4edb698c99546c6455c1b9a8f4f2c38480c7e25b7  vcvt/vcvt_func_tt.lib
   455f8f44cbfbc2a5b08d2a4160cb49fed4e0cf79fa29017078583a78d6480896  vcvt/vcvt_func_tt.sdc
   88d9ab3154f00776281995c633ddc6aba98e8599664025a0201a4263287d9cca  vcvt/vcvt_shift.sdc
   157f03cf6be946e8d11dd84962f8b9ee6885511aa98a10d1204ed9080f335906  vcvt/vcvt_shift_ff.lib
   bc279fed27ea24085ac09f05e84c137d8522c54c85bd0a3e101d9c9211d68753  vcvt/vcvt_shift_ff.sdc
   13e26eed91f09419381f8800d71e0951f068cedd83eb9cfea5e60b1de410404b  vcvt/vcvt_shift_ss.lib
   bb5ab30f476b05c6ad2dc314789c5140520260f1e1c9d33b59b47ec145f70d3b  vcvt/vcvt_shift_ss.sdc
   1babf308646c50b7b4c9acc86f93d84c2d64faac89849b24f71c5b1a7c95407f  vcvt/vcvt_shift_tt.lib
   80b581caae06e2dabdfd6b615ffbeeddcc224fde0363756cddb582a407393e9e  vcvt/vcvt_shift_tt.sdc
   b6755a8c18dff612f0b2ba606ab39e835d537279b295438baf4bb4505d09ca74  vcvt_tile/final.gds
   d21ee6471001bb16808cbdce2397672a9844286517d24a1df2260d965c0c01ac  vcvt_tile/final.spef
   ff18b3eecd914ec8007b9b993c98e0f9488f54d8257bc247b1cc8c43a468cc31  vcvt_tile/final.v
   dfbb7f4361986f0171ee8fc624cb91c5ffed6c0c9af20cd05a92f31a4659740e  vcvt_tile/vcvt_tile.lef
   ef594f7d48a5b3738e91ff46918c67ef317508192cc95e648de93616e7b98766  vcvt_tile/vcvt_tile_func.sdc
   71a115f12187e750cbad69d8648fcbfe6b249546af03038123358623d7fef25e  vcvt_tile/vcvt_tile_func_ff.lib
   59b589f72c885903a6178dc653d60639053818336528d4e6fc6542fa0eedaa8d  vcvt_tile/vcvt_tile_func_ff.sdc
   7eda5ebc9c2a053fdf1a87aa3b6dfc8ee15d1ac41227940db5bd0459305dd31f  vcvt_tile/vcvt_tile_func_ss.lib
   63863a57aa81cfad00fbbac6674485c62cffd5efd91f8ed72e966793972879a1  vcvt_tile/vcvt_tile_func_ss.sdc
   6e735d53db7531dd4a29721a62342440e92ac42035d8873f462acad9e45ce63d  vcvt_tile/vcvt_tile_func_tt.lib
   9c93e7a0440b0893493d7f44a64a0d9436b37e2823f2b0c0cf34576f92a1f3af  vcvt_tile/vcvt_tile_func_tt.sdc
   d31a1db743c91fc8ff78c75782f12377b87b0a66d9650ed3cb0aa6336c9fff23  vcvt_tile/vcvt_tile_shift.sdc
   b5d84331334c4b9c736af2eb151f679fec6dbb32f159e512978d0e9e82e8325a  vcvt_tile/vcvt_tile_shift_ff.lib
   66b4e81c9f802ad769c4e15b68fc9b187ff72ce92fdd2872466d23dcd7239bd5  vcvt_tile/vcvt_tile_shift_ff.sdc
   18af4a5bc9c45a23169326b29779a98419589612522ca7e458e83106aa5b9cea  vcvt_tile/vcvt_tile_shift_ss.lib
   c9d51fb10b21248126d6e9e2ab99ed7e89afe8d4fc7ff1a919451185f3fe79ff  vcvt_tile/vcvt_tile_shift_ss.sdc
   f49f3542103c856c30e56327d365c8b893ea45008653120aee0f330047eccfb5  vcvt_tile/vcvt_tile_shift_tt.lib
   b050fd23212bac7cf8d9d887019c7c69e880fd661646b5ab8d2308c34f55ed2a  vcvt_tile/vcvt_tile_shift_tt.sdc

8 Open
======

- The tile's views take every input check at a 15 ps data slew, as
  scalars. The top's global route stage now bounds the slew at the tile
  inputs (192.2 ps at most at SS in P27, against the kit's 320 ps), and
  flat timing times those pins with their real slews, but neither
  level's sign-off judges a slew at a view pin. Views that carry the
  slew, as a table or as a limit on each input pin, would change the
  hand-off.
- The ECO's routing retry after DRT-1231 keeps the ECO's own session in
  memory while the retry's runs; P27's retry took the machine to about
  39 GB of 47, so a second large job beside it can stop it, as in P24.
- The falls of the SRAM and tile inputs in P27 came 1.2 and 1.3 ps above
  P24's, on which their margins rest; the ECO closed the difference with
  24 buffers.
- The SRAM trunk's rounds end over their aim: the SRAMs lead the
  registers' mean by 26.0 ps at SS against the 43.3 ps aimed at.
- The ECO repairs no slew on the routed wires (P22's miss at
  ``u_write_port.north_ready_reg/D``); P24 and P27 had none.
