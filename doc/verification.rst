.. ======================================================================
   verification.rst   Granby-VCVT testbench, checks and open items
   ======================================================================

########################
Granby-VCVT Verification
########################

============
1 Testbench
============

The top-level testbench ``tb/vcvt_tb.sv`` instantiates ``vcvt`` as
``dut`` and tests all eight tiles where they stand. It runs ``clk`` at
the period that ``+period_ns`` gives and ``apb_clk`` at 10 ns with a
start phase drawn from ``+seed``, and drives every port at the falling
edge. Each run reads case files from ``tests/cases/``, which
``model/gen_cases.py`` writes from the reference model with fixed seeds,
and starts every case from a core reset. The bench was written from the
specification and the interface, not from the RTL.

1.1 Checks on every run
-----------------------

The checks below hold in every run.

* Every destination vector on the write port equals the next expected
  vector in its 512 data bits, ``wp_tag`` and ``wp_index``, in order.
* Each (``wp_tag``, ``wp_index``) of a case is transferred exactly once,
  and nothing is transferred outside a case.
* A vector offered and not transferred stays on the port unchanged.
* ``ld_ready``, ``op_ready`` and ``wp_valid`` are low in every cycle from
  Ea+2 to Er+2 of a core reset, and ``apb_pready`` likewise for an APB
  reset, so no transfer completes while the logic behind the port is in
  reset.
* ``ld_ready`` is low only around a reset or when the bench's upper bound
  of entries in use is at least 126.
* A global watchdog (400 us) and a stall watchdog (4,000 cycles) stop a
  run that hangs.

The read edge that starts the latency count is not visible at the ports.
The bench bounds it from below by port events, since a read happens only
on an unfrozen edge, no earlier than two edges after its source's load,
one edge after its op and one edge after the previous beat's read. Every
vector must reach the port register at least 11 unfrozen edges after that
bound. Where the data provably decides the read, because the op was
accepted at least 8 unfrozen edges before and the feeder was idle, the
count from the bound is an upper bound of the latency and must be at most
12. In the bench run of 2026-12-20
(``signoff run signoff/vcvt.toml --only bench``), 606 vectors were
checked this way, 453 in ``groups``, 102 in ``apb_reset`` and 51 in
``freeze``, and every one measured 11. The vectors of the other runs were
held to the lower bound only.

1.2 Runs
--------

The twelve sign-off runs, and the ``idle`` run that only the power
script uses, are listed below. In the bench run of 2026-12-23
(``signoff run signoff/vcvt.toml --only design,bench -j 2``) the twelve
took 4.3 s of simulation together in Verilator, and the whole check took
243 s with the build.

======================  ==================================================================
Run                     Content
======================  ==================================================================
``directed``            special values, largest-finite boundaries, scale +127 and -128,
                        subnormal shifts at the limit of 16-bit partitions
``random``              random conversions of every format pair and mode
``stochastic``          stochastic rounding with 1, 2, 4 and 8 elements per lane
``reseed``              a seed update while ops are in flight, and a zero seed
``reserved``            reserved codes between normal ops, the sticky error, seed updates
                        while it is set, and its clear
``groups``              back-to-back groups of every ratio, then bursts after idle gaps
``freeze``              ``wp_ready`` dropped with periods of 5, 7 and 9, and a freeze
                        that fills all 128 staging entries
``core_reset``          core resets in traffic, with ``wp_ready`` low, the shortest
                        reset, and default-mode ops after a core-only reset
``apb_reset``           APB resets, one during a pending seed update
``apb``                 register access, ``pslverr`` rules and reserved defaults
``apb_reset_update``    APB resets while a seed update waits behind an op that a freeze
                        or a missing source vector holds, with STATUS polled after the
                        hold or read once to complete at Er+4 (busy must read 1), then
                        code-2 ops FP32 to INT8 that must use DEFAULTS 0 and the new seeds;
                        in six trials a DEFAULTS write of 0x5 completes at Er+4 instead
                        and must get ``pslverr`` and be dropped, and its retry after busy
                        reads 0 must be applied
``workload``            sustained full-rate ops, then 2,000 idle cycles
``idle``                2,000 cycles after power-on with no ops and quiet inputs, which
                        fails on any transfer or on a busy ready or valid
======================  ==================================================================

The workload run prints ``FIGURE throughput_pct``, the wider-side
vectors per cycle from the first write-port transfer, and the start and
end times of the workload and of the idle window for power.

=============
2 Other Tests
=============

The project's own tests besides the testbench are listed below.

=============================  ===============================================================
Test                           Content
=============================  ===============================================================
``model/tests``                encodings typed from the format definitions, rounding, the
                               LFSR, op decode, pack order, SLOTS 2 against SLOTS 4, and a
                               regeneration of the committed case files
``tb/unit``                    the tile alone against the model's element function, at
                               SLOTS 4 and 2, with freeze, seed beats and resets
``tests/xprop``                four-state reset simulation in Icarus from an unknown start,
                               with ``wp_ready`` low, checking every control output and
                               every valid flag and LFSR after each reset
``scripts/check_floorplan``    utilization, keep-outs, pin sides, macro orientation, chains
                               and routing layers of a placed database
``tests/scan``                 a pattern flushed through every chain of the final netlists
                               of both levels, buffers in chain links included, with both
                               reset pins random in every shift cycle, which fails on a
                               broken chain or a reset that reaches a register
``scripts/flat_timing``        the top with every tile copy linked from the tile's final
                               netlist and SPEF, one mode and corner (SS, TT or FF) a run,
                               failing on negative setup or hold slack, a clock pin without
                               a rising edge, an unconstrained endpoint, a clock spread over
                               100 ps across every register and SRAM clock pin of both
                               levels, unannotated drivers, a missing input or a link error
``tests/flat``                 the flat timing script on a missing top SPEF, a tile copy
                               whose SPEF stops after one net, a 1 ps skew limit, an unknown
                               corner, a shift enable that the SDC never holds, shift
                               constraints that hold the clock gates' SE pins at 1, and
                               20 ps hold uncertainty at TT, each of which must fail;
                               and the port coupling rewrite on a two-net SPEF
                               (``tests/cases/flat/port_coupling.spef``, pytest)
``scripts/model_check``        one timing view against STA of its level's final netlist and
                               SPEF under the constraints it was written from, failing on a
                               check, arc, clock tree path or pin capacitance beyond the
                               tolerances of the specification, section 11.4, on an arc that
                               one side lacks, or on a maximum below its minimum
``tests/model``                the model check on the release 1.1 tile view, on a passing
                               view with one hold check, one latest-path arc or one
                               earliest-path arc moved, on an unknown SDC command, a missing
                               view and a truncated table, each of which must fail
``scripts/check_handoff_sdc``  each plain hand-off SDC against its sign-off SDC in fresh
                               sessions, failing on any warning while it is read, a port
                               that only one of them times, or a port slack that differs by
                               more than 1 ps
``tests/handoff``              the plain SDC check on a budget moved by 2 ps, a port that
                               does not exist, a sourced helper and a dropped hold budget
``scripts/datasheet_tables``   every generated table of the datasheet regenerated from the
                               final databases and views, failing on any difference from the
                               committed table
``tests/tables``               the table check on a changed figure, a missing table, views
                               without clock tree paths and a bump off its strap
``scripts/vt_share``           SLVT share of a level's final netlist, at most 28% of the
                               standard cells, taps, fillers, decaps and macros left out
``tests/power``                the Vt share script on netlists at the limit and one cell over
``scripts/power_ratio``        idle against full-load standard-cell power at TT and SS from
                               a gate-level simulation of the final netlist, at most 15%
=============================  ===============================================================

Flat timing is run in both modes at SS, TT and FF (section 2.2). Figures
that involve the SRAMs rest on their typical-only view and are estimates.

2.1 Failure on a bad input
--------------------------

Every check that the project writes must be seen to fail once on a bad
input. Each check below was run once on a bad input and once on the good
one on 2026-12-20, with the results listed. The good runs of the model
tests, the tile bench and the four-state simulation are those of
``make test`` on the same day.

===========================  ====================================  ======================================  ======================================
Check                        Bad input                             Result on the bad input                 Result on the good input
===========================  ====================================  ======================================  ======================================
``model/tests``              a model that rounds ties away from    10 failed, 99 passed, exit 1            115 passed, with ``tests/power``
                             zero (A)
``tb/unit`` (SLOTS 4)        one expected result changed from      ``FAIL vcvt_tile SLOTS=4: 1 errors in   ``PASS`` in 7,847 cycles (SLOTS 4) and
                             7e80 to 7e81 (B)                      7847 cycles``, no ``PASS`` line, so     10,080 cycles (SLOTS 2)
                                                                   the closing ``grep`` exits 1
``tests/xprop``              RTL in which ``wp_valid`` has no      ``XPROP FAIL: 353 errors in 1139        ``XPROP PASS: 1139 checks``
                             reset (C)                             checks``, exit 1
``scripts/vt_share.py``      ``tests/cases/vt_share_slvt.v``,      ``VT SHARE FAIL: SLVT share 29.00%      ``tests/cases/vt_share_limit.v``
                             29 of 100 cells SLVT                  exceeds 28%``, exit 1                   at 28.00%, ``VT SHARE PASS``, exit 0
``scripts/check_floorplan``  the tile's placed database checked    3 passed, 4 failed (outline, pin        the same database as ``vcvt_tile``,
                             as ``vcvt`` (D)                       sides, macros, chains), exit 1          6 passed, exit 0
``scripts/flat_timing``      not shown here                        needs the final netlists and SPEF of    ``tests/flat`` holds seven bad inputs.
                                                                   both levels                             The first three failed in run P5, and
                                                                                                           all seven on the views of runs T7 and
                                                                                                           P12 (section 2.2)
``scripts/model_check``      the release 1.1 tile view at FF;      ``FAIL input pin capacitance`` and      the tile's ``func`` view at FF,
                             the ``func`` view at FF with one      ``FAIL input hold slack``; the moved    ``model_check: PASS``; all 12 views
                             hold check, one latest-path arc and   arc alone beyond tolerance in each      pass (``tests/model``, 28 passed,
                             one earliest-path arc moved           case, exit 1                            2026-12-21)
``check_handoff_sdc``        the tile's plain ``func`` and         each fails for its own reason, for      all 12 plain SDCs, every port slack
                             ``shift`` SDCs at FF with a budget    example ``differs by -2.00 ps`` and     within 0.001 ps of the sign-off SDCs
                             moved 2 ps, an unknown port, the      ``only under sign-off: freeze input     (``tests/handoff``, 23 checks passed,
                             helper sourced, a hold budget         hold``, exit 1                          2026-12-21)
                             dropped, the shift case put back on
                             the port and the gate false path
                             dropped
``datasheet_tables``         a changed figure, a missing table,    ``power_grid.rst differs``,             9 tables regenerated equal to the
                             views without clock tree paths,       ``is missing``, ``lacks min or max      committed ones (``tests/tables``,
                             missing flow views and a bump off     clock tree paths``, ``missing           6 passed, 2026-12-21)
                             its strap                             input``, ``lies on no VDD strap``,
                                                                   exit 1
``scripts/power_ratio``      a 20% limit, a missing top            ``POWER FAIL: limit 20% is not within   ``vcvt_tile`` on the tile's final
                             netlist, and a copy whose             (0, 15]``, ``POWER FAIL: ... does not   netlist, ``POWER PASS`` at 0.21%
                             register list is emptied              exist`` and a breakdown that does not   (TT) and 2.24% (SS)
                                                                   add up, each exit 1
===========================  ====================================  ======================================  ======================================

The bad inputs marked A to D were made by the commands below. A runs in
a copy of the checkout, B replays the vectors and bench that ``sh tb/unit/run_tile_bench.sh 4 1 6``
leaves in ``build/tile/bench_s4``, and D reads the tile's placed database
of the current build.

.. code-block:: text

   # A
   sed -i 's/remainder > Fraction(1, 2)/remainder >= Fraction(1, 2)/' model/vcvt_model.py
   python3 -m pytest -q model/tests

   # B
   awk '$16 == "1" && !done { d = substr($21, 16, 1); $21 = substr($21, 1, 15) (d == "0" ? "1" : "0"); done = 1 } { print }' \
     build/tile/bench_s4/vectors.txt > /tmp/vectors_bad.txt
   build/tile/bench_s4/obj/Vvcvt_tile_tb +vectors=/tmp/vectors_bad.txt | tee /tmp/bench_bad.log
   grep -q '^PASS' /tmp/bench_bad.log

   # C
   mkdir /tmp/xprop_bad && cp -r design.json rtl /tmp/xprop_bad
   sed -i "s/wp_valid <= 1'b0;/wp_valid <= wp_valid;/" /tmp/xprop_bad/rtl/vcvt_write_port.sv
   bash tests/xprop/run.sh /tmp/xprop_bad

   # D, then the same with LEVEL=vcvt_tile
   LEVEL=vcvt ODB=build/vcvt_tile/place.odb openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

2.2 Flat timing
---------------

Flat timing reads the top's final netlist and SPEF and links every tile
copy from the tile's final netlist, with the tile's SPEF on each copy,
so no timing model is read. ``make signoff`` runs it in ``func`` and
``shift`` at SS, TT and FF. In ``func`` the SDC cuts the paths through
the tiles' scan pins, which leaves the first flip-flop of each tile
chain and the ``scan_out`` ports of chains 0 to 31 unconstrained (64
endpoints). The script accepts exactly the endpoints in the fanout of
those pins and fails on any other unconstrained endpoint.

OpenSTA drops a coupling capacitor that touches a port node when it
reads a block's SPEF with ``read_spef -path``, since that node is then a
hierarchical pin. Flat timing and the flat side of the hierarchical
check therefore read a copy of the tile's SPEF in which each such
capacitor is grounded on the node of its own net
(``scripts/spef_port_coupling.py``), as OpenSTA counts coupling in any
case. On P34's tile SPEF that is 390 capacitors. The largest, 3.18 fF on
``out_valid``, had made flat timing read the 12 setup paths from
``g_tile[0].u_tile/out_valid`` up to 6.5 ps better than the tile's
views, whose figures match the tile timed alone.

The kit's clock gate (``ICGx1_ASAP7_75t_L``) holds its enable in a latch
that is open while CLK is low and takes 1 when ENA or SE is 1, and GCLK
is CLK and the latch. With SE at 1 the gate passes every edge. Its
Liberty view, however, gives the rising CLK to GCLK delay only in an
unconditional arc, beside a falling-only arc under the condition
ENA + !ENA*SE. OpenSTA disables an unconditional arc when a conditional
arc between the same pins has a condition that is constant 1, so with SE
or ENA held at 1 only the falling edge passes and the registers behind
the gate see no rising edge. The shift SDCs hold ``scan_en`` at the
port, and the port reaches the SE pin of every gate. The effect on the
final views is listed below, at FF where no corner is given. The top
alone reads the tile's and the SRAM's timing views.

==================  ===================  =========================  ===============  ==========================  ====
Design              Case on ``scan_en``  Clock pins without a       Unconstrained    Worst hold                  Run
                                         rising edge                endpoints
==================  ===================  =========================  ===============  ==========================  ====
tile                port                 1,426 of 1,426             2,760            +39.5 ps, gated registers   T7
                                                                                     untimed
tile                scan flip-flops      0                          0                +3.9 ps                     T7
top alone           port                 3,312 of 4,056             6,088            +6.0 ps, gated registers    P12
                                                                                     untimed
top alone           scan flip-flops      0                          0                +5.1 ps                     P12
flat, at SS         gate SE pins         14,720 of 15,464           29,243           +25.6 ps, gated registers   P12
                                                                                     untimed
flat                scan flip-flops      0                          0                +1.2 ps                     P12
==================  ===================  =========================  ===============  ==========================  ====

With the case on the port, the tile's unconstrained endpoints are 1,259
D and 1,422 SI pins and 79 output ports, and the top's are 4,330
register D and SI pins, 728 tile pins, 512 SRAM write-data pins and 518
output ports. The top's clock pins are those of its 4,040 flip-flops,
the tile views' ``clk`` and the SRAMs' ``rclk``, and the flat ones those
of all 15,448 flip-flops and the SRAMs' ``rclk`` and ``wclk``. The flat
row with the gates' SE pins held is the bad input
``tests/cases/flat_gates_held_shift.sdc`` of ``tests/flat``.

A correct shift timing holds ``scan_en`` at 1 on the SE pin of every
scan flip-flop (4,040 at the top and 1,426 in each tile, 15,448 pins
flat), which are all its loads other than the gates, and holds
``scan_mode`` at 1 at its port, which passes the raw reset pins through
the reset bypass. The gates' SE pins are left free, so their arcs stay
enabled, and paths into them are cut by a false path, because the enable
does not switch during shift and the constant had removed those checks
too. The gates' ENA checks are timed either way.
``flow/common/shift_case.tcl`` makes this change as the shift SDC is
read, before the SDC picks the register whose clock arrival its port
budgets count from. With it the tile and the top alone reach the shift
hold of their sign-off runs at FF on the same paths (+3.9 ps from ``_25379_`` to
``u_round.exponent[26]_reg``, +5.1 ps from
``u_staging.g_column[6].column_data[25]_reg`` to
``u_staging.g_column[7].column_data[20]_reg``).

The flat results on the final views of runs T7 and P12 are listed below.
The ``func`` figures at SS and FF are those of ``make signoff`` (P12),
and the script as changed gives the same figures. The release run of
1.2 (P14) ran all six inside one ``make signoff`` and gave the same
setup, hold and spread at each.

======  ======  ==========  =========  ===================  ====
Mode    Corner  Setup       Hold       Spread clk/apb_clk   Run
======  ======  ==========  =========  ===================  ====
func    SS      +1.9 ps     +5.1 ps    67.9/32.9 ps         P12
func    TT      +126.5 ps   +4.3 ps    53.0/27.4 ps         P12
func    FF      +183.3 ps   +1.2 ps    56.7/24.6 ps         P12
shift   SS      +541.6 ps   +5.1 ps    67.9/32.9 ps         P12
shift   TT      +673.3 ps   +4.3 ps    53.0/27.4 ps         P12
shift   FF      +744.6 ps   +1.2 ps    56.7/24.6 ps         P12
======  ======  ==========  =========  ===================  ====

The release run of 1.3 (P27, ``runs/r15_release_1_3.rst``), with the
new clock tree and hold margins of the top, gave:

======  ======  ==========  =========  ===================  ====
Mode    Corner  Setup       Hold       Spread clk/apb_clk   Run
======  ======  ==========  =========  ===================  ====
func    SS      +1.9 ps     +16.9 ps   78.4/28.1 ps         P27
func    TT      +126.9 ps   +12.3 ps   74.3/25.0 ps         P27
func    FF      +185.9 ps   +3.9 ps    77.2/24.0 ps         P27
shift   SS      +549.4 ps   +16.9 ps   78.4/28.1 ps         P27
shift   TT      +674.8 ps   +12.3 ps   74.3/25.0 ps         P27
shift   FF      +742.3 ps   +3.9 ps    77.2/24.0 ps         P27
======  ======  ==========  =========  ===================  ====

In P27 the worst setup and the worst hold at FF lie inside the tiles, at
the tile's own margins (+1.9 ps at SS, +3.9 ps at FF). The paths named
below are those of P12.

At SS and TT the worst hold path lies in the top, from
``u_write_port.g_column[4].column_data[5]_reg`` to
``u_pack.info_tag_entry[107]_reg``. At TT it has +4.3 ps, the same path
and slack as the top's own sign-off at TT, so flat timing loses nothing
there. The worst hold path across a tile edge at TT has +12.4 ps. At FF
that path is the worst in both modes, +1.2 ps from
``u_staging.g_column[6].column_control[11]_reg`` into
``u_classify.src_size[0]_reg`` of tile 6. Setup in ``func`` is closest
at SS (+1.9 ps, inside the tiles). At TT it is closest on the enable of
staging column 7's load gate from ``ld_valid``. In ``shift`` every setup
figure is set by the 937.5 ps bound on the clock crossings, from
``u_apb.u_regs.kind[0]_reg`` to ``u_apb.u_core.state[2]_reg``, as in the
top's own shift sign-off.

The scan links between the top and the tiles (chains 0 to 31, 32 links
each way) are timed flat in ``shift``. The closest hold is +25.3 ps at
FF, from ``scan_in[2]`` into the first flip-flop of tile 0, and +61.3 ps
from a tile's chain end to ``scan_out[1]``. Setup on the links is at
least 5.3 ns at SS.

=========
3 Mutants
=========

The tile's sign-off run T4 caught 90% of its mutants over all modules
and 90% in control logic. The top's sign-off run in run P6 caught 96.7%
over all modules and 90.0% in control logic. Its survivors both drop the
reset term from the enable of a pack column's data clock gate
(``rtl/vcvt_pack.sv``, line 176, columns 2 and 6). The registers behind
those gates hold data only and have no reset value, and the first beat
after any reset overwrites the column, so no outcome that the
specification defines depends on them. They stay listed here as known
survivors.

==========
4 Not Run
==========

At both levels every check of sign-off has been run and passed, the
gate-level simulation of the synthesized and routed netlists included,
in one ``make signoff`` from a clean clone of commit 7deebf0 beside the
locked limits and testbench, with an empty build folder (runs T12 and
P27, ``runs/r15_release_1_3.rst``), with no pending item; the top's
``record`` class passed once ``signoff run --record`` had taken the
figures that release 1.3 moves, and the datasheet table check once the
four tables it changes were generated from that build and committed.
Release 1.2's run (runs T8 and P14, ``runs/r11_release_1_2.rst``, commit
f61f403) passed all 29 checks of the ``signoff`` target as well: flat timing in ``func`` and
``shift`` at SS, TT and FF, the model check of the 12 timing views, the
plain SDC check, the datasheet table check, the Vt share, the floorplan
check, the idle power script, the scan shift simulation on the final
netlists and the four-state reset simulation. ``signoff run --release``
passed at both levels on both builds. The gate groups' clock means were
not measured on P14; from release 1.3 the global route stage balances
them and logs each.
On main, after the update handshake change, the tile's sign-off passed
in run T14 and the top's in run P37, with bench, gate-level simulation,
coverage and mutants among its 30 passed checks, and ``record`` within
its tolerances without ``signoff run --record``. The other 28 checks of
``make signoff`` were run from its recipe lines on P37 and passed:
the 12 model checks, the plain SDC check, flat timing in ``func`` and
``shift`` at SS, TT and FF, the hierarchical check, the Vt share, the
idle power script, the floorplan check of both levels, the scan shift
simulation and the four-state reset simulation. The datasheet table
check failed on the four tables that depend on the top's clock tree
until they were generated from P37 and committed, and then passed
(``runs/r18_top_hold.rst``, section 4).
``scan_en`` and ``scan_mode`` are held at 0 in the testbench and
``scan_out`` is not checked there. Of the writes that complete at Er+4
after an APB reset only DEFAULTS is tested in the testbench, and writes
to COMMAND or a SEED register there are not. The overlap of both resets, an error clear meeting a
reserved op at one edge and a core reset just after an update is
acknowledged are left free by the specification and are not tested.
