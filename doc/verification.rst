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
12. Between 600 and 900 vectors per run are checked this way, and all
measure 11.

1.2 Runs
--------

The eleven sign-off runs, and the ``idle`` run that only the power
script uses, are listed below. They take about 5 s together in
Verilator.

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

=================
2 Other Own Tests
=================

The project's own tests besides the testbench are listed below. Each was
seen to fail on a deliberately broken copy.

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
``tests/scan``                 a pattern flushed through every chain of the placed netlists
                               of both levels, which fails on a broken chain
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

===================
3 Mutant Survivors
===================

The sign-off mutant check at the top catches 29 of 30 mutants over all
modules and 18 of 20 in control logic. Three mutants survive. Each drops
the reset term from the enable of a data clock gate, one in the pack
crossbar (``rtl/vcvt_pack.sv``, twice in the draws) and one in the write
port (``rtl/vcvt_write_port.sv``). The registers behind those gates hold
data only and have no reset value. The first beat after any reset
overwrites the pack column, and ``wp_data`` is defined only with
``wp_valid``, so no outcome that the specification defines depends on
them. They stay listed here as known survivors.

==========
4 Not Run
==========

At the tile level every check of sign-off has been run and passed, the
gate-level simulation of the synthesized and routed netlists included
(runs T5 and P5). At the top every check of sign-off has been run on the
routed database of run P5, and the misses stand in ``signoff/pending``.
Flat timing, the Vt share, the floorplan check and the idle power
script have been run on the final views of run P5. The scan shift
simulation (``make scan-sim``) has been run on the placed netlists of
both levels, not on the routed ones, and not in CI. ``make signoff``
has not yet been run as one command from a clean checkout. Its builds
and checks were run one by one on the build of run P5. ``scan_en`` and
``scan_mode`` are held at 0 in the testbench and ``scan_out`` is not
checked there. The overlap of both resets, an error clear meeting a
reserved op at one edge and a core reset just after an update is
acknowledged are left free by the specification and are not tested.
