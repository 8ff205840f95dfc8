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

The eleven sign-off runs, and the ``idle`` run that only the power
script uses, are listed below. In the bench run of 2026-12-20 the eleven
took 4.6 s of simulation together in Verilator (figure
``rtl_simulation_s``), and the whole check took 116 s with the build.

================  ==================================================================
Run               Content
================  ==================================================================
``directed``      special values, largest-finite boundaries, scale +127 and -128,
                  subnormal shifts at the limit of 16-bit partitions
``random``        random conversions of every format pair and mode
``stochastic``    stochastic rounding with 1, 2, 4 and 8 elements per lane
``reseed``        a seed update while ops are in flight, and a zero seed
``reserved``      reserved codes between normal ops, the sticky error, seed updates
                  while it is set, and its clear
``groups``        back-to-back groups of every ratio, then bursts after idle gaps
``freeze``        ``wp_ready`` dropped with periods of 5, 7 and 9, and a freeze
                  that fills all 128 staging entries
``core_reset``    core resets in traffic, with ``wp_ready`` low, the shortest
                  reset, and default-mode ops after a core-only reset
``apb_reset``     APB resets, one during a pending seed update
``apb``           register access, ``pslverr`` rules and reserved defaults
``workload``      sustained full-rate ops, then 2,000 idle cycles
``idle``          2,000 cycles after power-on with no ops and quiet inputs, which
                  fails on any transfer or on a busy ready or valid
================  ==================================================================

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
                               netlist and SPEF, one corner a run (SS for setup, FF for
                               hold), failing on negative slack, a clock spread over 100 ps
                               across every register and SRAM clock pin of both levels,
                               unannotated drivers, a missing input or a link error
``tests/flat``                 the flat timing script on a missing top SPEF, a tile copy
                               whose SPEF stops after one net, and a 1 ps skew limit, each
                               of which must fail
``scripts/vt_share``           SLVT share of a level's final netlist, at most 28% of the
                               standard cells, taps, fillers, decaps and macros left out
``tests/power``                the Vt share script on netlists at the limit and one cell over
``scripts/power_ratio``        idle against full-load standard-cell power at TT and SS from
                               a gate-level simulation of the final netlist, at most 15%
=============================  ===============================================================

Flat timing is run in the ``func`` mode only. With ``scan_en`` held at 1
OpenSTA passes no rising edge through the kit's clock gate, so a flat
``shift`` run would leave the gated registers untimed. Shift-mode hold at
FF (DR-11) is judged by the sign-off run of each level. Figures that
involve the SRAMs rest on their typical-only view and are estimates.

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
``scripts/flat_timing``      not shown here                        needs the final netlists and SPEF of    ``tests/flat`` holds three bad inputs,
                                                                   both levels                             each of which failed in run P5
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
in one ``make signoff`` from a clean checkout of commit 0c37079 with an
empty build folder (runs T7 and P12), with no pending item. The same run
passed flat timing at SS and FF, the Vt share, the floorplan check, the
idle power script, the scan shift simulation on the final netlists and
the four-state reset simulation. Flat timing was run in ``func`` only,
because with ``scan_en`` at 1 OpenSTA passes no clock edge through the
kit's clock gate, and the gate groups' clock means were not measured on
P12.
``scan_en`` and ``scan_mode`` are held at 0 in the testbench and
``scan_out`` is not checked there. The overlap of both resets, an error clear meeting a
reserved op at one edge and a core reset just after an update is
acknowledged are left free by the specification and are not tested.
