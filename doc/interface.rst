.. ======================================================================
   interface.rst   Granby-VCVT ports, protocols and APB registers
   ======================================================================

#####################
Granby-VCVT Interface
#####################

========
1 Design
========

The top level ``vcvt`` has four functional interfaces and a test
interface. The load stream and the op stream enter on the north edge,
the write port leaves on the south edge, and APB and scan sit on the west
edge. The load stream, op stream and write port run on ``clk`` and APB on
``apb_clk``. Every top input and output is registered next to its pin.
The eight lane tiles (``vcvt_tile``) are hard macros whose ports are
listed in section 3. Formats, rounding, groups, the pipeline and resets
are defined in the Granby-VCVT Specification, which this document cites
by section.

In this document, an edge is a rising edge of the port's clock, and a
signal is high before edge k when it is high in the cycle that ends at
edge k.

===========
2 Top Ports
===========

The ports of ``vcvt`` are listed below. Budgets are external input and
output delays against the port's clock in ``func`` mode. In ``shift``
mode every port has 40% of the 10 ns period (4 ns) each way, and the scan
ports have 40% of their clock's period in both modes. Every port is
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

+------------------+------+-------+------------------+------------+------------+------------------------------------+
| Port             | Dir  | Width | Edge             | Clock      | Budget     | Meaning                            |
+==================+======+=======+==================+============+============+====================================+
| ``clk``          | in   | 1     | N, centre        | clock      | none       | Core clock, 937.5 ps.              |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``rst_n``        | in   | 1     | N, centre        | none       | max delay  | Core reset, active low,            |
|                  |      |       |                  |            | 0.9375 ns  | asynchronous at the pin and        |
|                  |      |       |                  |            |            | synchronized in the top.           |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``ld_valid``     | in   | 1     | N                | clk        | 470 ps     | Load stream valid.                 |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``ld_data``      | in   | 512   | N, bits          | clk        | 470 ps     | Source vector.                     |
|                  |      |       | ``[64j +: 64]``  |            |            |                                    |
|                  |      |       | above SRAM j     |            |            |                                    |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``ld_ready``     | out  | 1     | N                | clk        | 470 ps     | Load stream ready, registered.     |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``op_valid``     | in   | 1     | N, centre        | clk        | 420 ps     | Op stream valid.                   |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``op_word``      | in   | 32    | N, centre        | clk        | 420 ps     | Op word (specification, section    |
|                  |      |       |                  |            |            | 3.1).                              |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``op_ready``     | out  | 1     | N, centre        | clk        | 420 ps     | Op stream ready, registered,       |
|                  |      |       |                  |            |            | four-entry queue.                  |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``wp_valid``     | out  | 1     | S, centre        | clk        | 420 ps     | Write port valid.                  |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``wp_data``      | out  | 512   | S, bits          | clk        | 420 ps     | Destination vector.                |
|                  |      |       | ``[64i +: 64]``  |            |            |                                    |
|                  |      |       | below tile i     |            |            |                                    |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``wp_tag``       | out  | 12    | S, centre        | clk        | 420 ps     | Tag of the op that wrote the       |
|                  |      |       |                  |            |            | vector.                            |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``wp_index``     | out  | 3     | S, centre        | clk        | 420 ps     | Place of the vector in its group.  |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``wp_ready``     | in   | 1     | S, centre        | clk        | 375 ps     | Write port ready, one cycle of     |
|                  |      |       |                  |            |            | latency.                           |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_clk``      | in   | 1     | W                | clock      | none       | APB clock, 10 ns, asynchronous to  |
|                  |      |       |                  |            |            | ``clk``.                           |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_rst_n``    | in   | 1     | W                | none       | max delay  | APB reset, active low,             |
|                  |      |       |                  |            | 0.9375 ns  | asynchronous at the pin and        |
|                  |      |       |                  |            |            | synchronized in the top.           |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_psel``     | in   | 1     | W                | apb_clk    | 4 ns       | APB3 select.                       |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_penable``  | in   | 1     | W                | apb_clk    | 4 ns       | APB3 enable.                       |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_pwrite``   | in   | 1     | W                | apb_clk    | 4 ns       | APB3 write.                        |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_paddr``    | in   | 12    | W                | apb_clk    | 4 ns       | Byte address.                      |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_pwdata``   | in   | 32    | W                | apb_clk    | 4 ns       | Write data.                        |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_prdata``   | out  | 32    | W                | apb_clk    | 4 ns       | Read data.                         |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_pready``   | out  | 1     | W                | apb_clk    | 4 ns       | Ready, registered, high outside    |
|                  |      |       |                  |            |            | reset.                             |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``apb_pslverr``  | out  | 1     | W                | apb_clk    | 4 ns       | Error response (section 5.3).      |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``scan_en``      | in   | 1     | W                | clk        | 40%        | Shift enable, also the test enable |
|                  |      |       |                  |            |            | of every clock gate.               |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``scan_mode``    | in   | 1     | W                | clk        | 40%        | Test mode, bypasses the reset      |
|                  |      |       |                  |            |            | synchronizers.                     |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``scan_in``      | in   | 39    | W                | clk, chain | 40%        | Chain inputs (specification,       |
|                  |      |       |                  | 38 apb_clk |            | section 9).                        |
+------------------+------+-------+------------------+------------+------------+------------------------------------+
| ``scan_out``     | out  | 39    | W                | clk, chain | 40%        | Chain outputs.                     |
|                  |      |       |                  | 38 apb_clk |            |                                    |
+------------------+------+-------+------------------+------------+------------+------------------------------------+

============
3 Tile Ports
============

The ports of ``vcvt_tile`` are listed below. Every port runs on ``clk``.
Budgets are input and output delays at the tile pin against ``clk``.
``freeze`` and ``in_valid`` must arrive within 450 ps of the mean clock
arrival, because they reach clock-gate and valid-flag enables before any
register. ``rst_n`` must arrive within 300 ps, because it fans out to every
gate enable and stage reset.

+-------------------+------+-------+------+---------+----------------------------------------------+
| Port              | Dir  | Width | Edge | Budget  | Meaning                                      |
+===================+======+=======+======+=========+==============================================+
| ``clk``           | in   | 1     | N    | clock   | Core clock, the tile's only clock.           |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``rst_n``         | in   | 1     | N    | 300 ps  | Synchronous core reset, active low, from one |
|                   |      |       |      |         | register per tile in the top that follows s3 |
|                   |      |       |      |         | in step.                                     |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_valid``      | in   | 1     | N    | 450 ps  | Beat valid, seed or conversion. Also enables |
|                   |      |       |      |         | the root clock gate.                         |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_seed``       | in   | 1     | N    | 700 ps  | Seed beat, ``in_data`` is this lane's seed.  |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_first``      | in   | 1     | N    | 700 ps  | First beat of a wider-side vector, advances  |
|                   |      |       |      |         | the LFSR.                                    |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_last``       | in   | 1     | N    | 700 ps  | The beat completes a destination vector.     |
|                   |      |       |      |         | Echoed.                                      |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_vec``        | in   | 3     | N    | 700 ps  | Wider-side vector v in the group. Echoed.    |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_sub``        | in   | 2     | N    | 700 ps  | Sub-beat b.                                  |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_src_fmt``    | in   | 4     | N    | 700 ps  | Source format, defined codes only.           |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_dst_fmt``    | in   | 4     | N    | 700 ps  | Destination format, defined codes only.      |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_zero``       | in   | 1     | N    | 700 ps  | Reserved op, the result is all zero.         |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_stochastic`` | in   | 1     | N    | 700 ps  | Resolved rounding, 1 for stochastic.         |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_saturate``   | in   | 1     | N    | 700 ps  | Resolved saturation, 1 for on.               |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_scale``      | in   | 8     | N    | 700 ps  | Scale.                                       |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``in_data``       | in   | 64    | N    | 700 ps  | Lane input (specification, section 3.3).     |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``freeze``        | in   | 1     | S    | 450 ps  | Hold every stage at the next edge. Not       |
|                   |      |       |      |         | registered in the tile.                      |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``out_valid``     | out  | 1     | S    | 700 ps  | Result of a conversion beat. Seed beats give |
|                   |      |       |      |         | none.                                        |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``out_last``      | out  | 1     | S    | 700 ps  | Echo of ``in_last``.                         |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``out_vec``       | out  | 3     | S    | 700 ps  | Echo of ``in_vec``.                          |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``out_sub``       | out  | 2     | S    | 700 ps  | Echo of ``in_sub``.                          |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``out_dst_fmt``   | out  | 4     | S    | 700 ps  | Echo of ``in_dst_fmt``.                      |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``out_data``      | out  | 64    | S    | 700 ps  | Tile output (specification, section 3.3).    |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``scan_en``       | in   | 1     | W    | 40%     | Shift enable, also the test enable of the    |
|                   |      |       |      |         | clock gates.                                 |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``scan_in``       | in   | 4     | W    | 40%     | Chain inputs.                                |
+-------------------+------+-------+------+---------+----------------------------------------------+
| ``scan_out``      | out  | 4     | W    | 40%     | Chain outputs.                               |
+-------------------+------+-------+------+---------+----------------------------------------------+

Every tile input except ``freeze`` is registered at lane-in (edge 2).
``in_valid`` is registered there too, but it also enables the root and
lane-in clock gates directly. Every output comes from the assemble
register (edge 9). Without freeze, a
beat presented before edge 2 appears at the outputs after edge 9. The
input fields of a beat count only with ``in_valid``, and the output
fields only with ``out_valid``.

A seed beat has ``in_valid``, ``in_seed`` and the seed on ``in_data``,
with ``in_first`` low. It loads the LFSR as it enters the align stage and
gives no ``out_valid``. For a reserved op the top sends ``in_zero`` with the op's
format codes, with a reserved code replaced by FP64 (0) because it counts
as 64 bits wide. The tile then gives all-zero ``out_data`` with
``out_valid`` and still advances its LFSR on ``in_first``.

The top drives each tile's ``rst_n`` so that the tile's registers take
their reset values at the same edges as the top's (specification, section
8.2). Reset overrides ``freeze`` in the tile.

===========
4 Protocols
===========

4.1 Load stream
---------------

A load transfer happens at an edge where ``ld_valid`` and ``ld_ready``
are both high. ``ld_ready`` is registered and never depends on
``ld_valid``, so the sender may raise or drop ``ld_valid`` and change
``ld_data`` in any cycle, and only the transfer edge counts. ``ld_ready``
is low only when the staging buffer would be full and around a core reset
(section 8). Because it is registered, it counts a transfer at every
edge at which it was high, so it can be low for one cycle with one entry
free. It does not depend on freeze. Every transfer fills one
entry, and ops take the entries in arrival order.

4.2 Op stream
-------------

An op transfer happens at an edge where ``op_valid`` and ``op_ready``
are both high. ``op_ready`` is registered, computed with lookahead on the
four-entry queue, and low only when the queue would be full and around a
core reset (section 8). Because it is registered, it counts a transfer
at every edge at which it was high, so it can be low for one cycle with
one entry free. It does not depend on freeze. Ops execute in the
order they are accepted, and the results leave in that order. The op stream and the
load stream are independent of each other.

4.3 Write port
--------------

The write port offers one destination vector at a time on ``wp_data``,
``wp_tag`` and ``wp_index``. A transfer happens at edge k when
``wp_valid`` is high before edge k and ``wp_ready`` was high before edge
k-1. The receiver must therefore take a vector at every edge that follows
a cycle in which it drove ``wp_ready`` high. ``wp_valid`` does not depend
on ``wp_ready``. A vector that is offered and not transferred stays on
the port unchanged until its transfer.

Each destination vector, named by (``wp_tag``, ``wp_index``), is
transferred exactly once, in op order and, within a widening op, in index
order. The latency is given in the specification, section 5.

4.4 APB
-------

APB is APB3 on ``apb_clk``. An access has a setup phase (``apb_psel``
high, ``apb_penable`` low) and then an access phase (both high).
``apb_pready`` is high in every access phase outside reset, so an access
completes at the end of its first access phase, and a write takes effect
at that edge. ``apb_prdata`` and ``apb_pslverr`` are valid in the access
phase. Registers are 32 bits wide at word-aligned byte addresses.

===============
5 APB Registers
===============

5.1 Register map
----------------

The registers are listed below. Every other offset, including any offset
that is not word-aligned, reads 0 and gives ``pslverr`` on any access.

==========  ==========  ===========  ==========  ======================================
Offset      Name        Access       Reset       Contents
==========  ==========  ===========  ==========  ======================================
0x000       STATUS      RO           see fields  update and error status
0x004       DEFAULTS    RW           0x00000000  default rounding and saturation
0x008       COMMAND     WO, reads 0  none        apply seeds, clear error
0x040 + 8j  SEED_LO(j)  RW           none, kept  seed of lane j, bits 31:0, j = 0 to 7
0x044 + 8j  SEED_HI(j)  RW           none, kept  seed of lane j, bits 63:32, j = 0 to 7
==========  ==========  ===========  ==========  ======================================

5.2 Fields
----------

STATUS has the fields below. STATUS.error and STATUS.defaults_ready come
from the core through two-flop synchronizers, so they follow it within
three ``apb_clk`` edges.

====  ==============  ===================================================================  =============================
Bits  Field           Meaning                                                              During and after an APB reset
====  ==============  ===================================================================  =============================
0     busy            an update is in progress, or one is due after an APB reset           1, then as described
1     error           sticky error from the core, synchronized                             0, then follows the core
2     defaults_ready  the core holds applied defaults, synchronized                        0, then follows the core
31:3  reserved        read 0                                                               0
====  ==============  ===================================================================  =============================

DEFAULTS has the fields below. Its value is what the core applies to
rounding and saturation code 2.

====  ==========  ============================  =====
Bits  Field       Values                        Reset
====  ==========  ============================  =====
1:0   rounding    0 nearest even, 1 stochastic  0
3:2   saturation  0 off, 1 on                   0
31:4  reserved    read 0, ignored on write      0
====  ==========  ============================  =====

COMMAND has the fields below. A write must set exactly one of bits 0 and
1.

====  ===========  ================================
Bits  Field        Action of a 1
====  ===========  ================================
0     apply_seeds  send all eight seeds to the core
1     clear_error  clear the sticky error bit
31:2  reserved     ignored
====  ===========  ================================

The seed of lane j is {SEED_HI(j), SEED_LO(j)}. The SEED registers have
no reset and keep their contents through both resets. A zero seed loads
the reset value RV into the LFSR (specification, section 4.3). After a
core reset every LFSR holds RV whatever the SEED registers hold, until
COMMAND.apply_seeds is written again.

5.3 Access rules
----------------

Each access gets the response and effect below. Where more than one line
applies to a write, it gets ``pslverr`` and changes nothing.

+------------------------------------+--------------------------+------------------------------------+
| Access                             | Response                 | Effect                             |
+====================================+==========================+====================================+
| Any access to an unmapped or       | ``prdata`` 0,            | none                               |
| unaligned offset                   | ``pslverr``              |                                    |
+------------------------------------+--------------------------+------------------------------------+
| Read of a mapped offset            | no error                 | none, reads never fail             |
+------------------------------------+--------------------------+------------------------------------+
| Read of COMMAND                    | ``prdata`` 0, no error   | none                               |
+------------------------------------+--------------------------+------------------------------------+
| Write to STATUS                    | no error                 | ignored                            |
+------------------------------------+--------------------------+------------------------------------+
| Write to DEFAULTS, COMMAND or a    | ``pslverr``              | none                               |
| SEED register while STATUS.busy is |                          |                                    |
| 1                                  |                          |                                    |
+------------------------------------+--------------------------+------------------------------------+
| Write to DEFAULTS with a field of  | ``pslverr``              | none                               |
| 2 or 3                             |                          |                                    |
+------------------------------------+--------------------------+------------------------------------+
| Write to COMMAND with bits 1:0 of  | ``pslverr``              | none                               |
| 00 or 11                           |                          |                                    |
+------------------------------------+--------------------------+------------------------------------+
| Accepted write to a SEED register  | no error                 | the register is written, nothing   |
|                                    |                          | is sent                            |
+------------------------------------+--------------------------+------------------------------------+
| Accepted write to DEFAULTS         | no error                 | the register is written and a      |
|                                    |                          | defaults update starts             |
+------------------------------------+--------------------------+------------------------------------+
| Accepted write to COMMAND          | no error                 | a seed update or an error clear    |
|                                    |                          | starts                             |
+------------------------------------+--------------------------+------------------------------------+

STATUS.busy is also 1 while the APB side runs an update by itself after
a reset, and after an APB reset from the reset on until that update is
done (sections 7 and 8). Software must therefore read
STATUS.busy as 0 before each write to DEFAULTS, COMMAND or a SEED
register.

==================
6 Update Handshake
==================

6.1 Sequence
------------

Every update crosses from APB into the core domain through one four-phase
level handshake. The payload is the kind of update, the DEFAULTS value
and the eight seeds. It is held in registers without reset that load
only while the request and the synchronized acknowledge are both low, so
it is stable while a request is up. The handshake runs in the four steps
below.

+-------+-------+------------------------------------------------------------------------+
| Step  | Side  | Action                                                                 |
+=======+=======+========================================================================+
| 1     | APB   | An accepted write raises the request with its kind (defaults, seeds or |
|       |       | clear). STATUS.busy reads 1 from the next access on.                   |
+-------+-------+------------------------------------------------------------------------+
| 2     | core  | Sees the request through a two-flop synchronizer and copies the        |
|       |       | payload within three ``clk`` cycles of the request rising. Applies it  |
|       |       | (section 6.2) and then raises the acknowledge.                         |
+-------+-------+------------------------------------------------------------------------+
| 3     | APB   | Sees the acknowledge through a two-flop synchronizer and drops the     |
|       |       | request.                                                               |
+-------+-------+------------------------------------------------------------------------+
| 4     | core  | Sees the request low and drops the acknowledge. When the APB side sees |
|       |       | it low, STATUS.busy falls.                                             |
+-------+-------+------------------------------------------------------------------------+

No step has a fixed length. A seed update waits for the op in progress to
finish issuing, so a long op or a freeze keeps STATUS.busy at 1.
Defaults updates and error clears wait for neither ops nor a freeze.

If the request falls before the core has raised the acknowledge, which
happens only when the APB side is reset, the core still applies the copy
that it holds once. It raises no acknowledge for that copy and takes a
request that rises afterwards as a new update.

6.2 Order against ops
---------------------

Each kind of update takes effect as follows.

* Seeds. The feeder inserts one seed beat between two ops, and every op
  uses exactly one seed. Ops whose first vector was transferred before the
  COMMAND write completed use the old LFSR sequence, and ops accepted after
  STATUS.busy has read 0 use the new one. For the ops between the two, the
  boundary is free. After the seed beat, the q-th wider-side vector uses
  advance^q(seed).
* Defaults. An op resolves codes 2 once, at decode, with the defaults that
  the core holds then, so all its beats use one setting. Ops accepted after
  STATUS.busy has read 0 use the new defaults, and for earlier ops still
  in the queue the boundary is free.
* Clear. The core clears the sticky error when it copies the request.
  Once STATUS.busy has fallen, STATUS.error reads 0 unless a reserved op
  was decoded after the clear. A reserved op accepted after STATUS.busy
  has read 0 sets the bit again, and for one accepted earlier the outcome
  is free.

=======================
7 Updates Around Resets
=======================

A reset of one domain neither loses nor repeats an update. An update is
pending while the APB side's request is high. The outcomes are listed
below.

+------------------------+--------------------------------------------------------------------+
| Event                  | Outcome                                                            |
+========================+====================================================================+
| APB reset while an     | The core has already copied the payload, because it copies within  |
| update is pending      | three ``clk`` cycles of the request rising and the APB logic       |
|                        | enters reset at least one ``apb_clk`` period (10 ns) later. It     |
|                        | applies the update once. When the APB side leaves reset it waits   |
|                        | until the acknowledge is low and then sends DEFAULTS, which is now |
|                        | 0, by itself. The core takes that update once it has applied the   |
|                        | one it holds, and STATUS.busy stays at 1 until that update is      |
|                        | done.                                                              |
+------------------------+--------------------------------------------------------------------+
| Core reset while an    | The core's copy, acknowledge and synchronizers are reset. After    |
| update is pending      | the reset ends the core sees the request still high, copies the    |
|                        | unchanged payload and applies it once. A seed update then loads    |
|                        | the LFSRs after their reset to RV, so every op after the reset     |
|                        | uses the new seed.                                                 |
+------------------------+--------------------------------------------------------------------+
| Core reset after the   | The update counts as done and is not repeated. A seed update is    |
| core acknowledged an   | undone by the reset, which loads RV. From APB this case and the    |
| update                 | one above overlap while STATUS.busy is 1, and which of the two     |
|                        | occurs is free.                                                    |
+------------------------+--------------------------------------------------------------------+
| Core reset with no     | STATUS.defaults_ready falls. The APB side sees it low through two  |
| update pending         | flops and, once STATUS.busy is 0, sends DEFAULTS by itself. Ops    |
|                        | wait at decode until the core holds the defaults.                  |
+------------------------+--------------------------------------------------------------------+
| APB reset with no      | DEFAULTS returns to 0 and the APB side sends it by itself after    |
| update pending         | leaving reset. Ops decoded before that update use the defaults     |
|                        | that the core held, and later ops use 0 (nearest even, saturation  |
|                        | off).                                                              |
+------------------------+--------------------------------------------------------------------+
| APB reset held while   | The core has no valid defaults until the APB reset ends and the    |
| the core leaves its    | defaults arrive. Ops wait at decode, and ``op_ready`` falls once   |
| own reset              | the queue is full.                                                 |
+------------------------+--------------------------------------------------------------------+
| Both resets            | A pending update is applied once or dropped, and which is free.    |
| overlapping            | The APB side then sends DEFAULTS. Seeds must be applied again when |
|                        | they are needed.                                                   |
+------------------------+--------------------------------------------------------------------+

=====================
8 Ports Around Resets
=====================

Each reset is synchronized in its own domain (specification, section
8.2). Ea is the first edge of that domain that samples the reset pin low,
and Er the first that samples it high again. A core reset leaves the APB
port alone and an APB reset leaves the other ports alone. At the ports
each reset acts as below.

+----------------+----------------------------------------+----------------------------------------+
| Edges          | Core reset, at the ``ld_``, ``op_``    | APB reset, at the APB port             |
|                | and ``wp_`` ports                      |                                        |
+================+========================================+========================================+
| up to Ea+2     | Transfers complete normally. A vector  | Accesses complete normally.            |
|                | on the write port that is transferred  |                                        |
|                | by Ea+2 is correct.                    |                                        |
+----------------+----------------------------------------+----------------------------------------+
| Ea+3 to Er+3   | No transfer completes. ``ld_ready``,   | No access completes. An access phase   |
|                | ``op_ready`` and ``wp_valid`` are low. | waits with ``apb_pready`` low and      |
|                | Every vector and op accepted before    | completes after the reset, on the      |
|                | Ea+3 whose result has not been         | reset register contents.               |
|                | transferred is discarded.              |                                        |
+----------------+----------------------------------------+----------------------------------------+
| Er+4 on        | ``ld_`` and ``op_`` transfers can      | Accesses complete. The automatic       |
|                | complete. The first op decodes after   | defaults update starts at Er+3, or     |
|                | the APB side has sent the defaults     | later while a write access is under    |
|                | again.                                 | way or the acknowledge of an earlier   |
|                |                                        | update is still seen high.             |
|                |                                        | STATUS.busy reads 1 from Er+4 until    |
|                |                                        | that update is done, so an access      |
|                |                                        | completing at Er+4 reads busy 1, and   |
|                |                                        | writes to DEFAULTS, COMMAND and SEED   |
|                |                                        | registers get ``pslverr`` until busy   |
|                |                                        | falls.                                 |
+----------------+----------------------------------------+----------------------------------------+

An access that starts in the first cycle after a reset ends waits for
its ready and completes at Er+4 at the earliest.

====================
9 Requests That Meet
====================

Wherever two requests can meet on one address or resource, the outcome
is listed below.

+----------------------------+----------------------------------------------------------------+
| Requests that meet         | Outcome                                                        |
+============================+================================================================+
| Staging write and read of  | Never at one edge. A vector accepted at edge E is written at   |
| one entry                  | E+1, and its entry can be read from E+2 on.                    |
+----------------------------+----------------------------------------------------------------+
| Load stream and a full     | ``ld_ready`` is low. No entry is overrun, and an entry is free |
| staging buffer             | again once staging-out has captured its last beat.             |
+----------------------------+----------------------------------------------------------------+
| An op and its source       | The order is free. An op may arrive before, among or after its |
| vectors                    | source vectors, and each beat issues once its source vector is |
|                            | in the buffer.                                                 |
+----------------------------+----------------------------------------------------------------+
| Freeze on any beat of a    | Holding ``wp_ready`` low for any number of cycles on any beat  |
| group                      | of any group changes neither the data nor the order of the     |
|                            | results. Each (``wp_tag``, ``wp_index``) is transferred once,  |
|                            | and each frozen edge adds one edge of latency. Loads and ops   |
|                            | are still accepted while there is room.                        |
+----------------------------+----------------------------------------------------------------+
| Freeze during a seed beat  | The seed beat holds like any beat. Ops behind it still use the |
|                            | new seed.                                                      |
+----------------------------+----------------------------------------------------------------+
| Freeze and a core reset    | Reset wins. Valid flags clear and the LFSRs load RV even while |
|                            | ``wp_ready`` is low.                                           |
+----------------------------+----------------------------------------------------------------+
| Seed update and ops in     | As in section 6.2. Every op uses one seed, and the change      |
| flight                     | falls between two ops.                                         |
+----------------------------+----------------------------------------------------------------+
| Defaults update and ops    | As in section 6.2. Every op resolves its codes 2 once, at      |
|                            | decode.                                                        |
+----------------------------+----------------------------------------------------------------+
| Error clear and a reserved | The error bit stays set.                                       |
| op at one edge             |                                                                |
+----------------------------+----------------------------------------------------------------+
| APB write during a pending | A write to DEFAULTS, COMMAND or a SEED register gets           |
| update                     | ``pslverr`` and changes nothing. Reads work.                   |
+----------------------------+----------------------------------------------------------------+
| Transfers around a core    | As in section 8. No ``ld_``, ``op_`` or ``wp_`` transfer       |
| reset                      | completes from Ea+3 to Er+3.                                   |
+----------------------------+----------------------------------------------------------------+
| APB access around an APB   | As in section 8. No APB access completes from Ea+3 to Er+3.    |
| reset                      |                                                                |
+----------------------------+----------------------------------------------------------------+
| Reserved op among normal   | It consumes and writes as many vectors as a normal op of its   |
| ops                        | widths, and later ops read the right vectors.                  |
+----------------------------+----------------------------------------------------------------+
