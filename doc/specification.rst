.. ======================================================================
   specification.rst   Granby-VCVT datasheet, floorplan and clocking
   ======================================================================

###########################
Granby-VCVT Specification
###########################

========
1 Design
========

Granby-VCVT is the multi-format vector conversion and rounding unit of
one vector core. The chip has eight vector cores, each with one unit
paired with one 64-bit LPDDR5X channel. Source vectors of 512 bits arrive
from the load path into a staging buffer, op words arrive from the issue
stage, and results leave as 512-bit vectors on a write port to the vector
register file.

The unit is built in ASAP7 for 1.0667 GHz (937.5 ps) at SS, 0.63 V and
100 C. The clock is the channel's 8533 MT/s divided by eight, so one
512-bit vector per cycle (68.3 GB/s) matches the channel.

The design has two levels. The lane tile ``vcvt_tile`` converts one 64-bit
lane, and it is hardened once and placed eight times. Tile j carries bits
``[64j +: 64]`` of every vector. The top level ``vcvt`` holds the staging
buffer with its eight SRAMs, the op queue and feeder, the unpack and pack
crossbars, the write port and the APB registers. The estimate is 24,000
cells per tile and 16,000 of the top's own, about 208,000 cells in all.

The names below are fixed by the sign-off limits and used throughout.

============================  =======================================================
Item                          Name
============================  =======================================================
Levels                        ``vcvt`` (top), ``vcvt_tile`` (lane tile)
Package and sizing parameter  ``vcvt_pkg``, ``SLOTS`` (4 planned, 2 or 4 accepted)
Core clock and reset          ``clk``, ``rst_n``
APB clock and reset           ``apb_clk``, ``apb_rst_n``
Modes                         ``func``, ``shift``
Staging SRAM                  ``fakeregfile_128x64`` behind the wrapper ``vcvt_sram``
Other wrappers                ``vcvt_clock_gate``, ``vcvt_sync``, ``vcvt_reset_sync``
============================  =======================================================

=========
2 Formats
=========

2.1 Floating-point formats
--------------------------

The unit converts between six floating-point and three integer formats.
The floating-point formats are listed below by their op-word code. The
precision p includes the hidden bit, and emin is the exponent of the
smallest normal number. Every format keeps subnormals, and the sign is
the top bit of every code.

====  ======  =====  =============  =============  ====  ==  =====
Code  Format  Width  Exponent bits  Fraction bits  Bias  p   emin
====  ======  =====  =============  =============  ====  ==  =====
0     FP64    64     11             52             1023  53  -1022
1     FP32    32     8              23             127   24  -126
2     FP16    16     5              10             15    11  -14
3     BF16    16     8              7              127   8   -126
4     E4M3    8      4              3              7     4   -6
5     E5M2    8      5              2              15    3   -14
====  ======  =====  =============  =============  ====  ==  =====

The limits and special encodings of these formats are listed below.
Negative values set the sign bit of the positive code.

======  ====================  ==================  =============  ==================  ==================
Format  Max finite            Max finite code     Min subnormal  Infinity            Canonical NaN
======  ====================  ==================  =============  ==================  ==================
FP64    (2 - 2^-52) x 2^1023  0x7FEFFFFFFFFFFFFF  2^-1074        0x7FF0000000000000  0x7FF8000000000000
FP32    (2 - 2^-23) x 2^127   0x7F7FFFFF          2^-149         0x7F800000          0x7FC00000
FP16    65504                 0x7BFF              2^-24          0x7C00              0x7E00
BF16    (2 - 2^-7) x 2^127    0x7F7F              2^-133         0x7F80              0x7FC0
E4M3    448                   0x7E                2^-9           none                0x7F
E5M2    57344                 0x7B                2^-16          0x7C                0x7E
======  ====================  ==================  =============  ==================  ==================

In FP64, FP32, FP16, BF16 and E5M2 a code with every exponent bit set is
an infinity when its fraction is zero and a NaN otherwise. E4M3 has no
infinity. Its only NaN codes are 0x7F and 0xFF, and the other codes with
exponent 1111 are normal numbers up to 448. The canonical NaN has sign 0.

2.2 Integer formats
-------------------

The integer formats are two's complement, as listed below. Codes 9 to 15
are reserved.

====  ======  =====  =================  ==================
Code  Format  Width  Range              Most negative code
====  ======  =====  =================  ==================
6     INT8    8      -128 to 127        0x80
7     INT16   16     -32768 to 32767    0x8000
8     INT32   32     -2^31 to 2^31 - 1  0x80000000
====  ======  =====  =================  ==================

===========
3 Operation
===========

3.1 Op word
-----------

An op converts one group of vectors under a 32-bit op word with the
fields below.

=====  ==================  ==============================================================
Bits   Field               Encoding
=====  ==================  ==============================================================
3:0    source format       format code of section 2, 9 to 15 reserved
7:4    destination format  as the source format
9:8    rounding            0 nearest even, 1 stochastic, 2 APB default, 3 reserved
11:10  saturation          0 off, 1 on, 2 APB default, 3 reserved
19:12  scale               signed, -128 to 127, every element is multiplied by 2^scale
31:20  tag                 returned on ``wp_tag`` with every destination vector of the op
=====  ==================  ==============================================================

Rounding and saturation code 2 take the default mode that the core holds
from the APB DEFAULTS register when the op is decoded. An op with a
reserved format code, rounding 3 or saturation 3 is a reserved op
(section 4.4).

3.2 Groups, beats and rates
---------------------------

Let ws and wd be the source and destination element widths, wide the
larger and narrow the smaller. The ratio is r = wide / narrow (1, 2, 4 or
8). An op is narrowing when ws > wd, widening when ws < wd and equal-width
otherwise. A wider-side vector holds n = 64 / wide elements per lane. A
tile has ``SLOTS`` element slots, so a beat converts m = min(n, SLOTS)
elements per lane, and a wider-side vector takes spb = n / m beats.
``SLOTS`` must be 2 or 4. At 3, a 16-bit or 8-bit wider side leaves a
remainder of elements that this beat rule does not cover, so the tile
stops elaboration with an error on any other value and the reference
model rejects it.

A group is one vector on the narrower side and r vectors on the wider
side. A narrowing op reads r source vectors and writes one, a widening op
reads one and writes r, and an equal-width op reads one and writes one.
A group has r x spb beats, issued in the order of wider-side vector
v = 0 to r - 1 and, within each, sub-beat b = 0 to spb - 1. Source vectors
are taken from the staging buffer in arrival order.

A beat is one pass of all eight lanes through the tile pipeline, and the
feeder issues at most one beat per cycle. The rates for every pair of
element widths (in bits) are listed below, where the rate is the number
of wider-side vectors per cycle. Every format pair with the same widths
behaves alike.

======  =====  =========  =  =====  ======  ===============  ===============  ==============  ==============
Source  Dest.  Kind       r  Reads  Writes  Beats (SLOTS 4)  Beats (SLOTS 2)  Rate (SLOTS 4)  Rate (SLOTS 2)
======  =====  =========  =  =====  ======  ===============  ===============  ==============  ==============
64      64     equal      1  1      1       1                1                1               1
64      32     narrowing  2  2      1       2                2                1               1
64      16     narrowing  4  4      1       4                4                1               1
64      8      narrowing  8  8      1       8                8                1               1
32      64     widening   2  1      2       2                2                1               1
32      32     equal      1  1      1       1                1                1               1
32      16     narrowing  2  2      1       2                2                1               1
32      8      narrowing  4  4      1       4                4                1               1
16      64     widening   4  1      4       4                4                1               1
16      32     widening   2  1      2       2                2                1               1
16      16     equal      1  1      1       1                2                1               1/2
16      8      narrowing  2  2      1       2                4                1               1/2
8       64     widening   8  1      8       8                8                1               1
8       32     widening   4  1      4       4                4                1               1
8       16     widening   2  1      2       2                4                1               1/2
8       8      equal      1  1      1       2                4                1/2             1/4
======  =====  =========  =  =====  ======  ===============  ===============  ==============  ==============

At full rate a group takes exactly its beat count in cycles, and
consecutive ops follow each other without a gap. A seed beat takes one
cycle of its own between two ops.

3.3 Element placement
---------------------

In beat (v, b), lane j receives a 64-bit lane input. For a narrowing or
equal-width op it is bits ``[64j +: 64]`` of source vector v. For a
widening op, lane-input bits ``[0 +: 64/r]`` are source bits
``[v*512/r + 64j/r +: 64/r]`` and the upper lane-input bits are 0.

In that beat the tile converts lane elements i = b x m + e for the slots
e = 0 to m - 1. Element i is taken from lane-input bits ``[i*ws +: ws]``,
and its result goes to tile-output bits ``[i*wd +: wd]``. All other
tile-output bits are 0.

The pack crossbar then places the converted bits of the beat. For a
narrowing op, destination bits ``[v*512/r + 64j/r + b*m*wd +: m*wd]``
take tile-output bits ``[b*m*wd +: m*wd]``. For a widening or equal-width
op, bits ``[64j + b*m*wd +: m*wd]`` of destination vector k = v take the
same tile-output bits.

Elements therefore keep their natural order, and element i of every
vector sits at bits ``[i*w +: w]``. A destination vector is complete after
the last beat of the group when narrowing, and after the last sub-beat of
wider-side vector v otherwise. It leaves with the op's tag on ``wp_tag``
and with ``wp_index`` = k for a widening op, or 0 for the others.

3.4 Issue
---------

Op words wait in a four-entry queue. The feeder decodes the op at the
head, resolves codes 2 from the core's defaults and issues one beat per
cycle while the staging buffer holds the beat's source vector and the
pipeline is not frozen. Every beat reads its source vector from the
buffer, so a vector that spans several beats, as in a widening op or an
8-bit to 8-bit op, is read once per beat. A cycle without a beat carries
a bubble, which has no valid flag and changes no state. An op is decoded only while the
core holds valid defaults (section 8.3). Besides the queue, the feeder
holds the op that it issues and the next one, already decoded, so an op
is decoded at some time between its acceptance and its first beat, and
up to six ops are accepted while the op in progress waits for its source
vectors.

=================
4 Value Semantics
=================

4.1 Rounding
------------

The reference model and the RTL implement exactly the rules below. Let x
be the exact value of a source element and y = x * 2^scale, also exact.

For a floating-point destination of precision p and minimum normal
exponent emin, a finite nonzero y is rounded on a grid of step
``ulp = 2^(e - p + 1)``, where ``e = max(floor(log2(|y|)), emin)``. Let
``t = floor(|y| / ulp) * ulp``.

* Nearest even rounds ``|y|`` to the nearer multiple of ulp, and a tie to
  the multiple that is an even number of ulp.
* Stochastic rounding takes the 16 bits below the result LSB,
  ``F = floor(frac(|y| / ulp) * 2^16)``, and discards every lower bit.
  The magnitude is ``t + ulp`` when ``F + R >= 2^16`` and t otherwise,
  where R is the element's 16 random bits (section 4.3). An exact ``|y|``
  never changes.

The rounded magnitude M takes the sign of y. When M exceeds the largest
finite value of the format, the result is an overflow (section 4.2). When
M is 0 the result is a zero with the sign of y, and a zero x gives a zero
with the sign of x.

For an integer destination of width w the same rules apply to ``|y|``
with ulp = 1, and the sign is applied after rounding. A negative zero
becomes 0, and a result outside ``-2^(w-1)`` to ``2^(w-1) - 1`` is an
overflow. Integer sources are exact integers and follow the same rules.

Because an exact value never changes, widening at scale 0 is exact
between floating-point formats, from an integer to a floating-point
format and between integers. Any other scale, or a floating-point source
with an integer destination, rounds and saturates like a narrowing. For
example, FP16 65504 at scale 127 exceeds FP32, and INT16 3 at scale -1
is 1.5.

4.2 Specials and overflow
-------------------------

NaN, infinity and overflow after rounding give the results below for
each kind of destination.

+------------------+------------------+------------------+------------------+------------------+
| Input or event   | Float            | Float            | Integer          | Integer          |
|                  | destination,     | destination,     | destination,     | destination,     |
|                  | saturation off   | saturation on    | saturation off   | saturation on    |
+==================+==================+==================+==================+==================+
| NaN              | canonical NaN    | canonical NaN    | most negative    | 0                |
|                  |                  |                  | code             |                  |
+------------------+------------------+------------------+------------------+------------------+
| +Inf or -Inf     | Inf of the same  | largest finite   | most negative    | maximum for      |
|                  | sign             | value of the     | code             | +Inf, minimum    |
|                  |                  | same sign        |                  | for -Inf         |
+------------------+------------------+------------------+------------------+------------------+
| Overflow after   | Inf of the same  | largest finite   | most negative    | maximum or       |
| rounding         | sign             | value of the     | code             | minimum, by sign |
|                  |                  | same sign        |                  |                  |
+------------------+------------------+------------------+------------------+------------------+

E4M3 has no infinity, so wherever the table gives an infinity an E4M3
destination gets its canonical NaN 0x7F, whatever the sign. NaN results
are always the canonical NaN of section 2.1, so NaN payloads and signs
are never carried over.

Overflow is decided only after rounding, against the largest finite
value. For example, E4M3 470.0 rounds to nearest even to 480, which
exceeds 448, so the result is 0x7E with saturation on and 0x7F with it
off. Stochastic rounding can push a value past the largest finite value
in the same way, so the outcome then depends on R.

4.3 Stochastic rounding and the LFSR
------------------------------------

Each tile has one 64-bit Fibonacci LFSR, S[63:0], with the polynomial
x^64 + x^63 + x^61 + x^60 + 1. One step is
``S <= {S[62:0], S[63]^S[62]^S[60]^S[59]}``, and an advance is 64 steps.
The reset value RV is 0x9E3779B97F4A7C15 in every tile.

The LFSR advances once per wider-side vector, at the vector's first beat,
in every op whatever its rounding mode, reserved ops included. Every
element of that vector uses the advanced state A. Later sub-beats of the
vector, bubbles, seed beats and frozen edges leave S unchanged, so
``SLOTS`` changes the rate and never the bits. Element i of a lane
(i = 0 to n - 1) takes R[k] = A[(64i/n + k) mod 64] for k = 0 to 15, with
R[0] as the LSB. An op advances the LFSR r times per group, and after a
reset or a seed S0 the q-th wider-side vector (q = 1, 2, ...) uses
advance^q(S0).

A seed is loaded by a seed beat, which the feeder inserts between two
ops. It carries lane j's seed on lane j's data bits, and tile j loads S
with that seed as the beat enters the align stage (edge 7), or with RV
when the seed is zero. The advance for a vector's first beat is taken on
the same edge, and the align stage hands the random bits to the round
stage with the beat. Beats stay in order and every stage holds on the
same frozen edges, so the results are those of a load or advance at the
round stage. Ops behind the seed beat use the new seed and ops ahead of
it the old one. The Granby-VCVT Interface, section 6, gives the order as
seen from APB.

4.4 Reserved ops
----------------

A reserved op consumes and writes as many vectors as a normal op of its
widths, where a reserved format code counts as 64 bits wide. Every vector
it writes is all zero, the LFSRs advance as for any op, and the sticky
error bit (STATUS.error) is set when the op is decoded. The DEFAULTS
register accepts only defined codes, so code 2 never resolves to a
reserved mode.

======================
5 Pipeline and Latency
======================

Edges are counted from the edge at which the SRAM samples a read address.
The stages are listed below with the edge that ends each.

====  ===========  ===============  ======================================================================================
Edge  Stage        Place            Work
====  ===========  ===============  ======================================================================================
0     read         top, north band  the SRAM samples the read address and enable
1     staging out  top, north band  SRAM data and beat control registered, control in eight copies, one above each tile
2     lane in      tile             unpack crossbar output registered at the tile's north pins
3     classify     tile             class, sign and fields per slot, integer magnitude
4     count        tile             partitioned leading-zero count
5     normalize    tile             partitioned left shift
6     exponent     tile             rebias, scale, subnormal shift amount, range before rounding
7     align        tile             subnormal right shift with sticky, LFSR bits to the slots
8     round        tile             nearest-even or stochastic increment, carry into the exponent
9     assemble     tile             overflow after rounding, saturation, specials, placement, registered at the south pins
10    pack         top, south band  pack crossbar into the assembly register
11    port         top, south band  write-port register next to the pins
====  ===========  ===============  ======================================================================================

The tile owns edges 2 to 9, eight register stages from the lane-in
register at its north pins to the assemble register at its south pins.
The split of work between edges 3 and 8 is the tile's own and may differ
from the table.

Latency runs from the edge at which the SRAM samples the read address of
a destination vector's last beat to the edge that loads that vector into
the write-port register. It is 11 edges, plus one for each frozen edge
in between. The issue scoreboard allows 12, and the testbench asserts at
most 12 without freeze. The spare cycle is kept for a repeater stage on a
crossbar in case flat timing needs one.

A vector accepted on the load stream at edge E is written at E+1 and can
be read from E+2, so with its op already decoded its result is loaded
into the write-port register at E+13 at the earliest.

Overflow and saturation wait until after rounding because a value can
round past the largest finite code without an exponent carry (section
4.2). The normalize path takes two stages because a 64-bit count followed
by a 64-bit shift is about 25 gate levels at SS, while a stage holds
about 18 (section 11.1).

=======================
6 Write Port and Freeze
=======================

``wp_ready`` has one cycle of latency. The top registers it at the port
(``wp_ready_q``), and a transfer happens at an edge where ``wp_valid`` and
``wp_ready_q`` are both high. Freeze is the inverse of ``wp_ready_q``.

On an edge with freeze high, every stage of the top and of all eight
tiles holds its data and valid flags, including the staging read, the
feeder and the LFSRs. The vector on the write port therefore stays
unchanged until it is transferred. On every other edge each valid flag
loads from the stage before it, so a bubble clears a stage and no vector
is written twice.

Reset overrides freeze. During a core reset the valid flags clear and the
LFSRs load RV even while ``wp_ready`` is low.

The load stream and the op queue do not freeze. They keep accepting while
the staging buffer and the queue have room.

The ``wp_ready`` port register is duplicated, one copy per tile and one
per band. The placer puts each tile's copy in the south band beside that
tile's ``freeze`` pin, a few micrometres away, and each band's copy among
its loads. Freeze enters each tile on its south edge without a register
and drives only the enables of the stage clock gates and of the valid
flags, a few dozen pins per tile. The copies as placed and the freeze
budget are given in section 11.2.

================
7 Staging Buffer
================

The buffer is a FIFO of 128 vectors in eight ``fakeregfile_128x64``
SRAMs. SRAM j holds bits ``[64j +: 64]`` of every vector and sits above
tile j. A vector accepted on the load stream is registered at the port
and written one edge later. An entry can be read from the edge after its
write edge, so a read and a write never meet on one address at one edge.
An entry is freed when staging-out has captured its last beat.
``ld_ready`` is registered and computed with one entry of lookahead, so
all 128 entries are usable and none is overrun. With no reads, the buffer
accepts exactly 128 vectors.

The SRAM is clocked on every edge. Its model drives X on the data output
after an edge with the read enable low, as the kit's behavioural model
does, so the design never relies on the SRAM holding its output. The
read stage therefore keeps two addresses. The read address register
holds the next entry and moves on only at unfrozen edges. The held
address register holds the entry whose data is on its way to staging-out.
On a frozen edge the SRAM is driven from the held address register, with
the enable set when that beat is valid. The SRAM output then still holds
that entry when the freeze ends, and staging-out captures it at the first
unfrozen edge.

Because an entry is freed only after staging-out has captured it, a long
freeze cannot let the load stream overwrite an entry in flight.

=================================
8 Clocks, Resets and Clock Gating
=================================

8.1 Clocks
----------

``clk`` runs at 937.5 ps and ``apb_clk`` at 10 ns, asynchronous to it.
The tiles see only ``clk``. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on both clocks, with 5% OCV at every corner. Clock skew
is at most 100 ps over every register and SRAM clock pin of both levels,
measured on the flat design. In shift mode both clocks run at 100 MHz.

Every crossing sits in the top's APB block. One four-phase level
handshake carries seed loads, default-mode updates and error clears into
the core domain, as the Granby-VCVT Interface, section 6, describes. The
sticky error bit and the defaults-ready flag return through two-flop
synchronizers (``vcvt_sync``). Paths through a crossing, and from the
asynchronous reset pins, are held to a maximum delay of one core period
(0.9375 ns).

8.2 Reset sequence
------------------

Each reset is sampled by a three-flop synchronizer (``vcvt_reset_sync``,
flops s1, s2 and s3) in its own domain. It is asserted and released
synchronously, because ASAP7's scan flip-flops have no asynchronous reset
and both clocks always run. Nothing in the design has an asynchronous
reset. ``scan_mode`` bypasses the synchronizer, so the logic reset is the
raw pin when ``scan_mode`` is high and s3 otherwise. With ``scan_mode``
high the reset pins act at the next edge, the edge table does not apply,
and transfers around a reset are not defined.

The sequence below holds for each domain in that domain's own edges. Ea
is the first edge at which s1 samples the reset pin low, and Er the first
edge at which it samples the pin high again, which can be as early as
Ea+1. The port handshakes are ``ld_ready``, ``op_ready`` and ``wp_valid``
for ``clk``, and ``apb_pready`` for ``apb_clk``.

====  ============================================================================
Edge  Event
====  ============================================================================
Ea    s1 loads 0
Ea+1  s2 loads 0
Ea+2  s3 loads 0, and the port handshakes load 0 here and at every edge up to Er+2
Ea+3  the logic loads its reset values here and at every edge up to Er+2
Er    s1 loads 1
Er+1  s2 loads 1
Er+2  s3 loads 1
Er+3  the logic runs normally, and the port handshakes can load 1 from here on
====  ============================================================================

A transfer can therefore complete at Ea+2 at the latest and at Er+4 at
the earliest, and none completes while the logic behind a port is in
reset. The tiles' ``rst_n`` pins are driven from one register per tile
that follows s3 in step, so every tile register takes its reset value at
the same edges as the top's.

8.3 What a reset of one domain does
-----------------------------------

A core reset empties the staging buffer, the op queue and the pipeline,
discarding every vector and op accepted before Ea+3 whose result has not
been transferred by Ea+2. It loads RV into every LFSR, clears the sticky
error bit and marks the core's default modes invalid. The APB registers
keep their contents. After the reset the APB side sends the defaults
again by itself, and ops wait at decode until the core holds them, so ops
decoded after a core reset always use the defaults that APB reads. An
update that was pending when the reset came is taken again after it ends
and applied once.

An APB reset returns DEFAULTS to 0 and clears the handshake request. The
SEED registers and the update payload have no reset and keep their
contents. The core domain is not reset. It keeps its applied seeds and
defaults, applies a pending update exactly once and goes on converting.
When the APB side leaves reset it sends its defaults again, so ops
decoded after that update use nearest even and saturation off unless
DEFAULTS has been written since.

The Granby-VCVT Interface, section 7, gives the outcome of every update
that meets a reset.

8.4 Clock gating
----------------

Each tile gates its clock at two levels. A gate at the clock root stops
the whole tile tree, and it is enabled when any stage holds a valid beat,
when ``in_valid`` is high or when reset is active. Because ``in_valid`` is
high in the cycle before the lane-in edge, the root gate passes that
edge, and the first beat of a burst after idle is never lost. Below the
root, each stage's data registers have their own gate, enabled by the
stage's incoming valid flag when freeze is low, or by reset. The valid
flags and the LFSR are clocked by the root gate only, and they load when
freeze is low or reset is active. The top gates its bands in the same way.

The gates are the kit's ICG cells (``ICGx1_ASAP7_75t_L`` or larger)
behind ``vcvt_clock_gate``, with the test enable tied to ``scan_en``. The
flow's own constraints leave ``scan_en`` and ``scan_mode`` free, so
placement and repair see the shift paths behind the gates. Each mode's
sign-off constraints hold them by case analysis.

With SE at 1 the gate passes every edge. OpenSTA, however, disables the
gate's unconditional CLK to GCLK arc, which alone carries the rising
edge, when SE is held at 1 by case analysis, and the registers behind
the gate are then left without a clock. Flat timing in ``shift`` and the
``shift`` timing views therefore hold ``scan_en`` at 1 on the SE pins of
the scan flip-flops, not at the port or on the gates, and leave the
gates' SE pins free.

8.5 Clock distribution
----------------------

In each tile the tree builder grows one subtree under each of the ten
clock gates and balances them. The tile's timing views carry the
resulting insertion delay from its ``clk`` pin as their minimum and
maximum clock tree paths (section 11.4). The Granby-VCVT Integration
Datasheet, section 5, lists the insertion delay of every corner from STA
of the tile and as the views give it.

At the top the builder makes the register tree alone, with the 40 gates
on ``clk`` and the 16 on ``apb_clk`` as inner nodes. The tiles and the
SRAMs are taken off ``clk`` before it runs, because it would otherwise
put them on one macro tree and delay every register behind the tiles'
insertion delay. The builder places its upper levels near the registers'
centroid, which lies in the tile row, so they land in the channels. Over
the tiles only M7 is left for the clock and it runs north to south, so a
net between two channels would be routed up into a band and back (run
P31, 2.5 times the estimated capacitance). Every tree buffer in the tile
row is therefore moved straight to the nearer band. The tiles then get a trunk from the clock port, a
binary tree of ``BUFx12f`` buffers: one over the middle of the tiles'
clock pins, one over each half and one over each pair, each aimed at the
mean position of the pins below it and moved 3 um north. The tiles'
clock pins lie on their north edges, so the trunk runs just above the
tiles.

The root of the tile trunk is the spine of the whole tree. The register
tree and the SRAM trunk hang on its output, so every path between a top
register, a tile and an SRAM shares the clock port's buffer, the root and
its wire, and OCV is charged only below it. The SRAM trunk is built in
the same way over the SRAMs' clock pins, moved 3 um west. The SRAMs'
clock pins lie near the north end of each pin edge, which is the west
edge of an even SRAM (R0) and the east edge of an odd one (MY), so the
two pins of a back-to-back pair are about 20.7 um apart and the pair's
buffer is aimed at a point over the even SRAM. Detailed placement then
puts every trunk buffer on a legal site.

The reset copies stand on the tiles' north edges and the ready copies
beside the ``freeze`` pins on their south edges, away from the other
registers. After the register tree is built, every leaf of the ungated
tree that stands more than 45 um from its driver is hung on the output
of the tree's root instead, behind repeaters along the path and an
anchor buffer beside the leaf. Wide leaves are split and every leaf
buffer is moved onto the centre of its registers before that.

The branches are then balanced by buffers in series, which can only add
delay: between the spine and the register tree's root, between the spine
and the tile trunk's branches, ahead of each clock gate's clock pin, ahead
of the SRAM trunk and ahead of each far leaf's anchor. A gate's delay
buffers stand ahead of its clock pin, so that the gate's clock-gating
check moves with its registers. Behind the gate's output they left the
staging load gates' clock pins up to 300 ps ahead of the registers'
mean, from which the ``ld_valid`` budget counts, and that check failed
by 65 ps on the global routes of run P32. A gate's delay buffers, and
every other delay buffer whose only load is the next buffer of its chain
within 20 um, are ``BUFx2``; every other is a ``BUFx12f``. On placement estimates the tiles' pins are
aimed at the top registers' mean arrival less the tile's mean insertion
delay at SS, the gated groups within 30 ps below the latest, the far
leaves at the registers' mean and the SRAM trunk 95 ps ahead of the
register window, whose aim lies 22 ps below the latest group.

The balance is done again on the global routes. The gated groups and the
far leaves are balanced first and routed again. The tile and SRAM trunks
are then aimed at the registers' mean as it is expected after
extraction: run P20's global routes, timed against its extracted final
database at SS, read the top registers' mean arrival 24.8 ps late, the
SRAM clock pins 10.3 ps late and the tile clock pins 2.4 ps early. The
tiles' registers (pin plus the view's mean insertion) are aimed at that
mean, and the SRAMs 43.3 ps ahead of it. The trunks are delayed in
rounds, each routed again and measured, until each lies within half a
buffer's delay of its aim.

A few registers still hang directly on an upper level of the register
tree after routing, at the far end of a long net or well ahead of the
others. The ECO stage therefore checks every register clock pin of
``clk`` on the extracted wires before it repairs setup and hold. A pin
whose slew at TT exceeds 52 ps gets a ``BUFx2`` beside it that drives it
alone, and a register on a port path whose clock arrives more than 36 ps
before the port registers' mean at SS gets such buffers in series until
it lies within 36 ps. The two guards keep about 8 and 11 ps below the
60 ps slew limit and the 46.9 ps port skew limit of sign-off, for the
change from the stage's own extraction to sign-off's.

The same step reads the stage's flat clock report at SS. While the
earliest SRAM clock pin lies more than 90 ps before the latest clock pin
of both levels, a ``BUFx2`` goes in series ahead of the SRAM trunk's
root, four at most. One such buffer moves every SRAM pin by about
17 ps at SS. A buffer at each SRAM's own pins does not serve, because it
unloads the trunk's pair buffer, which then runs faster by about as much
as the new buffer adds.

The placer's soft blockages keep the channels between tiles for buffers,
but legalization after repair can leave logic there. The ECO therefore
moves every logic cell that overlaps a channel to the nearer band, north
or south of the tile row, and legalizes it there with the channels
blocked, before it repairs timing. The stage stops if any logic is left
in a channel after its own legalization.

The ECO repairs hold on its own extraction and then routes the nets of
every cell that it changed, the clock nets of its clock buffers among
them, which can move a register's clock by a few picoseconds. A hold
stage therefore follows it (``flow/vcvt/hold.tcl``). It extracts the
ECO's routed database again and times it at the top at SS, TT and FF
and flat at the three corners. Every endpoint whose hold slack at any
corner, at the top or flat, lies under 5 ps gets ``BUFx2`` buffers in
series at its pin, by the ECO's own rule and setup guard, and only the
new buffers and their nets are placed and routed. No clock net is
changed. With no endpoint under the margin the database passes on
unchanged.

The SRAMs' lead gives hold to their inputs, whose view asks for 50 ps of
hold, and it costs little elsewhere, because the read data leaves the
SRAM 196 ps after its clock at the early derate. It is set from the read
setup at SS and the input hold at FF after extraction. Run P14, aimed
40 ps ahead, left the SRAMs 17 to 20 ps ahead of the registers' mean,
SRAM input hold at -27.2 ps at FF before repair, 440.7 ps of read setup
at SS and 144.9 ps of setup at the SRAM inputs at SS. Run P20, aimed
95 ps ahead of the latest group, left them 41.3 ps ahead of the
registers' mean at SS and 28.7 ps at FF on its final database, with
452.4 ps of read setup at SS and SRAM input hold at +1.9 ps at FF after
the ECO, but its tiles' registers came about 35 ps after the top's, and
flat at SS the clock pins of both levels spread over 108.4 ps, against
the 100 ps limit. The lead of 43.3 ps at SS is the one P20 gave, now
aimed at directly. Run P24 left the SRAMs 27.6 ps ahead of the
registers' mean at SS, since its trunk ended 7.6 ps over its aim and the
falls moved by 3 to 5 ps from P20's; its read setup at SS was 459.9 ps
and its SRAM input hold -0.3 ps at FF after the ECO. Its tiles'
registers came 11.4 ps after the top's mean, and flat the clock pins of
both levels spread over 79.7, 78.0 and 81.1 ps at SS, TT and FF. Run P27,
the release run of 1.3, left the SRAMs 26.0 ps ahead of the registers'
mean at SS and 31.6 ps at FF on its final database, with 455.3 ps of
read setup at SS and SRAM input hold at +6.2 ps at FF after the ECO;
flat, the clock pins of both levels spread over 78.4, 74.3 and 77.2 ps
at SS, TT and FF.

8.6 Power
---------

Idle standard-cell power, with the clock running and no ops, is at most
15% of full load. It is checked at the typical corner, where sign-off
measures power, and at SS, where SLVT leakage is largest. The root gates
stop every tile tree when idle, so the idle figure is mostly the top's
clock trunk and leakage. Flip-flops and the clock tree use LVT, other
logic RVT or LVT, and SLVT only where a path needs it, at most 28% of the
cells at each level.

The measured figures of runs T6 and P6, from the final netlists and
parasitics over the bench's sustained workload and idle window, are
listed below. The SRAMs count at the locked 2 mW each, which rests on
their typical-only view, so the whole-block figures are estimates.

=======================================  =========  =========  =========  =========
Power (mW)                               Full, TT   Idle, TT   Full, SS   Idle, SS
=======================================  =========  =========  =========  =========
Standard cells, top's own                12.54      2.67       10.26      2.42
Standard cells, eight tiles              46.74      0.10       38.15      0.94
Standard cells, whole block              59.27      2.78       48.42      3.36
Whole block with eight SRAMs at 2 mW     75.27      18.78      64.42      19.36
=======================================  =========  =========  =========  =========

Idle standard-cell power is therefore 4.69% of full load at TT and 6.94%
at SS.

======
9 Test
======

Scan is mux-D with SDFH cells, which the flow swaps in for the
flip-flops. A chain holds at most about 700 flip-flops and never mixes
clocks. Each tile has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]`` at its west edge, and the top exports every chain of
both levels on its west edge as listed below.

========  =======  ===============================
Chains    Clock    Contents
========  =======  ===============================
0 to 31   clk      tile j, chain c is chain 4j + c
32 to 37  clk      top
38        apb_clk  top, APB block
========  =======  ===============================

Each chain is stitched as a serpentine over its slab of the core. At
the top the registers under one clock gate stay together within a chain,
so that a chain steps between clock groups about 200 times instead of
about 1,260 and shift needs fewer hold buffers (``runs/r14_release_1_3.rst``).

Shift mode runs ``clk`` and ``apb_clk`` at 100 MHz with ``scan_en`` and
``scan_mode`` held high. Before the chains are stitched, ``scan_out`` is
tied to 0 in the RTL.

============
10 Floorplan
============

The outline follows from the synthesized tile. The figures below are from
the placement runs T2 and P3 of the run table.
The plan's estimate of 24,000 cells per tile gave a 42 x 137 um tile and
a 414 x 207 um die. The complete tile at ``SLOTS`` 4 synthesizes to
13,883 cells, so both are smaller.

10.1 Tile outline
-----------------

The tile's core area is its cell area after the swap to scan flip-flops
at 58% utilization. The tile is about three times as tall as wide, so
that eight tiles and their channels span twice the die height.

=====================  ================  ==================================================
Item                   Value             Basis
=====================  ================  ==================================================
Cells at synthesis     13,883            run T2, ``SLOTS`` 4
Flip-flops             1,426             every one swapped to SDFHx1
Cell area with scan    1,666.4 um2       after the swap
Core area at 58%       2,873.1 um2       1,666.4 / 0.58
Outline                30.78 x 98.28 um  on the placement grid
=====================  ================  ==================================================

10.2 Die
--------

The eight tiles stand in one row, so data flows from north to south
without crossing a tile. The die is twice as wide as tall. With a tile
width w, the die width is 8w plus seven channels between the tiles and
one end strip at each side, all 10 um wide. The height is half the
width, rounded to a whole number of 0.27 um rows. The north band is
50 um high, and the south band takes what the tile and the north band
leave, which the floorplan script requires to be at least 15 um. The
tile above then gives the die below.

============  ==============================================  =========
Dimension     Derivation                                      Value
============  ==============================================  =========
Die width     8 tiles x 30.78 + 9 x 10.0 (channels and ends)  336.24 um
Die height    336.24 / 2 = 168.12, rounded to 623 rows        168.21 um
North band    fixed                                           50.00 um
South band    168.21 - 50.00 - 98.28                          19.93 um
Column pitch  tile 30.78 + channel 10.0                       40.78 um
Channel       inside the 12 um limit                          10.00 um
============  ==============================================  =========

The channels carry only buffers and routing, chiefly the scan chains
that leave each tile's west edge. The end strips hold the routes from
the west pins to the tiles and the north band.

10.3 North band
---------------

The north band is 50 um high. From the north edge down it holds the
strips below.

==============  =======  ==================================================================================
Strip           Height   Contents
==============  =======  ==================================================================================
Port registers  4 um     ``ld_`` and ``op_`` port registers along the north edge
SRAM row        37.6 um  SRAM of 33.6 um with a 2 um halo above and below, its column's registers beside it
Crossbar strip  8.4 um   unpack crossbar and the control copies above each tile
North band      50 um    sum
==============  =======  ==================================================================================

Beside each SRAM, its column holds the read and held address registers,
the write data path, the staging-out register and the hold buffers. The
feeder and the op queue sit at the centre, and the APB block at the west
end. The top's own cells need about 2,100 um2 of the 26,700 um2 left in
both bands, so the band heights are set by the SRAM and by routing, not
by cell area.

The unpack crossbar is the band's main routing load. When each column's
64 staging-out bits run the width of the band, at most 512 wires cross
any column boundary. The SRAMs block only M1 to M4, so M6 offers 781
horizontal tracks over the band and M4 another 341 above and below the
SRAMs. The crossbar then needs about half of the horizontal tracks before
the power grid takes its share.

10.4 SRAM placement
-------------------

Every signal pin of ``fakeregfile_128x64`` lies on M4 along one of its
33.6 um edges. The LEF places all 210 of them on the left edge at x = 0.
Each SRAM therefore stands upright at one side of its 40.78 um column,
even lanes in R0 at the column's east side and odd lanes mirrored (MY) at
its west side, so that the pin edge faces the rest of the column and the
SRAMs stand in back-to-back pairs. Its address, data and staging-out
registers and its hold buffers sit along that edge.

10.5 South band
---------------

The south band is 19.93 um high and holds the pack crossbar, the assembly
register, the write-port registers and the copies of the ``wp_ready``
register, each tile's copy beside its ``freeze`` pin. Its height is set
by the pack crossbar. A narrowed result moves
from its tile to the column of its destination bits, and only the low
32 bits of a tile's output ever move sideways. At most 256 wires
therefore cross a column boundary, at the middle of the die, which is 35%
of the 728 horizontal M4 and M6 tracks in 20 um.

10.6 Pins
---------

Pins follow the data. The top's pins are placed as listed below, on M5
at the north and south edges and on M4 at the west edge. The 64
``ld_data`` bits of each SRAM are spread over that SRAM's own 8.36 um
width, about 0.13 um apart, and the 38 other north pins over the middle
24 um of the edge. The 64 ``wp_data`` bits of each tile are spread over
the tile's 30.78 um width, about 0.48 um apart, and the 17 other south
pins over the middle 8 um of the channel between tiles 3 and 4. On the
west edge the 83 APB pins take the north band's 50 um and the 80 scan
pins the 118.21 um below it.

The tile's data inputs, ``clk`` and ``rst_n`` are on its north edge,
its results and ``freeze`` on its south edge and its scan pins on its
west edge. The pin counts of both levels by edge and layer, read from
the final databases of runs T12 and P27, are listed below. The Granby-VCVT
Integration Datasheet, section 2, places every pin group.

.. include:: tables/pin_counts.rst

10.7 Power grid and IR drop
---------------------------

Tiles route signals on M1 to M6 and carry their grid up to M6 straps,
which are their supply pins. The top routes signals on M1 to M7. Its grid
has M8 and M9 straps over the whole die and drops to the tiles' M6 straps
through M7. M8 and M9 stand at a 12.5 um pitch, a quarter of the bump
pitch, because at half of it (run P6) VDD dropped 2.094% against the
top's 2.0%. The top is fed at micro-bumps on M9, each rail on a 50 um
grid, with each bump taken as its 16 um pad. VDD bumps sit on every
fourth VDD strap, and VSS bumps on every fourth VSS strap, in rows 25 um
from the VDD rows. The top's IR-drop run feeds each pad at five points
over 16 um of the strap beneath it, as generated by
``scripts/bump_sources.tcl``. The Granby-VCVT Integration Datasheet,
section 3.1, lists the grid and the bumps as the final database of run
P27 holds them.

The static IR-drop limit of 3% per rail is shared out between the levels
as listed below, because the tile's drop adds to the top's.

=========  ==============  ============================================================================================
Level      Share per rail  Load in the run
=========  ==============  ============================================================================================
vcvt_tile  1.0%            its own cells at full load
vcvt       2.0%            its own cells, each SRAM as 2 mW, each tile's measured full-load power at its M6 supply pins
Total      3.0%            the two drops add
=========  ==============  ============================================================================================

The SRAM's Liberty carries internal power of its own, 1.345 pJ on each
edge of ``rclk`` and ``wclk``, which is about 5.7 mW at 1.0667 GHz. The
top's sign-off configuration therefore names a copy of that Liberty
without internal power, made by a committed script, so that the locked
2 mW is each SRAM's whole power. The SRAM has a typical Liberty view
only, which sign-off derates by 10%, so every figure that rests on it is
an estimate.

=================
11 Timing Budgets
=================

11.1 Pipeline stage
-------------------

A pipeline stage has the budget below at SS, 0.63 V and 100 C. The cell
figures come from the kit's LVT Liberty and are estimates for placed
paths.

=========================  =========  =================================
Item                       Time (ps)  Basis
=========================  =========  =================================
Period                     937.5      1.0667 GHz
Setup uncertainty          28.0       requirement
Setup of SDFHx1            24.0       LVT, SS, 20 ps slews
Clock to output of SDFHx1  73.0       LVT, SS, 20 ps clock slew, 2.9 fF
OCV                        42.2       5% of clock to output and logic
Logic                      770.3      what is left
=========================  =========  =================================

At about 42 ps per loaded gate level, about twice the 20 ps FO4 delay of
an LVT inverter at SS, a stage holds about 18 levels. Paths that cross
between the levels also see the skew between them, up to 100 ps, which
the tile pin budgets leave room for.

11.2 Freeze
-----------

Freeze is the one tile input without a register, and ``in_valid`` also
reaches the root and lane-in gate enables before its register. Each must
reach its tile pin within 450 ps of the tile's mean clock arrival, which
splits the period as below.

=======  ===========  ======================================================================================================
Segment  Budget (ps)  Covers
=======  ===========  ======================================================================================================
Top      450          the copy's clock arrival against the tile's mean, its clock to output, one buffer and the wire to the pin
Tile     487.5        937.5 - 450, for uncertainty, fanout to the gate and valid-flag enables and the ICG enable setup
=======  ===========  ======================================================================================================

Each tile's freeze comes from its own copy of the ``wp_ready`` port
register, so the top segment holds no route across the die. The copies
as placed in the final database of run P37 are listed below. The
distance runs from the copy's output pin to the tile's ``freeze`` pin.
The routed length counts every net from the copy to the pin, including
the scan link that also leaves the copy's output. The two band copies
drive the band logic and no tile.

.. include:: tables/freeze_copies.rst

The top segment of each tile, from STA of the final netlist and
parasitics of run P37 at SS with the tile read as its ``func`` view at
SS (section 11.4), written from the final database of run T14, is listed
below. The copy's clock is the late rising arrival at its
clock pin, and the pin arrival is the late arrival of the worse edge at
the tile's ``freeze`` pin. The tile's mean clock is the arrival at its
``clk`` pin in the top plus the tile's mean insertion delay from STA of
the tile at SS, counted from the first cell on its ``clk`` net. The wire
from the pin to that cell is left out, which makes the figures used
slightly larger than they are. All delays carry the 5% late derate.

.. include:: tables/freeze_budget.rst

At SS every tile uses at most 175.8 ps of its 450 ps (tile 1), which
leaves at least 274.2 ps. The copies' clocks arrive between 6.6 ps
before and 19.5 ps after the tile's mean clock. In run P14 (release
1.2), timed with the tile's flow view, which carries the constraints'
10 fF on each input pin, every tile read 16 to 18 ps more than with the
``func`` view; that comparison was not repeated on P27, P34 or P37. The figures rest on the SRAM's typical-only view through the
top's clock tree and are estimates.

The gates that freeze enables sit above their registers in the tree, so
they see the clock earlier than the registers do, and the tile segment
must allow for that. The same holds for ``in_valid`` at the root gate,
which the tile places next to its ``clk`` and ``in_valid`` pins.

11.3 Ports
----------

Every top input and output is registered next to its pin, and every tile
input except ``freeze`` is registered at lane-in. The budgets of each
port are given in the Granby-VCVT Interface, sections 2 and 3. What they
leave inside the block is listed below.

======================================  ===============  =======================
Ports                                   External budget  Left inside after 28 ps
======================================  ===============  =======================
``ld_`` inputs and ``ld_ready``         470 ps           439.5 ps
``op_`` inputs and ``op_ready``         420 ps           489.5 ps
``wp_ready``                            375 ps           534.5 ps
``wp_`` outputs                         420 ps           489.5 ps
``scan_`` in ``func`` (``clk`` chains)  375 ps           534.5 ps
``apb_``, and every port in ``shift``   4 ns             5.972 ns
tile data and control inputs            700 ps           209.5 ps
tile ``in_valid`` and ``freeze``        450 ps           459.5 ps
tile ``rst_n``                          300 ps           609.5 ps
tile outputs                            700 ps           209.5 ps
======================================  ===============  =======================

11.4 Timing views
-----------------

Each level is handed off with one Liberty view for each mode and
corner, ``vcvt_func_ss.lib`` to ``vcvt_shift_ff.lib`` at the top and
``vcvt_tile_func_ss.lib`` to ``vcvt_tile_shift_ff.lib`` for the tile.
The abstract stage writes them from the level's final netlist and SPEF.
The groups they carry, and how an STA tool reads them, are given in the
Granby-VCVT Integration Datasheet, section 1.1. The conditions under
which they are written are listed below.

========================  ===========================================================================
Item                      Condition when the views are written
========================  ===========================================================================
Corners and modes         one session for each corner and mode, with that corner alone loaded
Constraints               the mode's sign-off SDC, read while the clock is still ideal
Data inputs               an ideal edge at each data slew of the index, in place of the SDC's driver,
                          and no load
Clock pins                an edge at each clock slew of the index
Outputs                   each load of the index, set with the SPEF read again, since OpenSTA times a
                          load set after the session's first timing wrongly until then
``scan_en`` in ``shift``  held at 1 on the scan flip-flops' SE pins (section 8.4)
Tiles in the top          the tile's ``func`` view of the same corner in both modes, its clock tree
                          path read at each tile's own ``clk`` slew
SRAMs in the top          the typical view at every corner, derated by 10% each way
========================  ===========================================================================

Every setup and hold check, clock tree path, clock-to-output arc and
output transition is measured by STA in the writing session at each
index point and written as a table (``flow/common/model.tcl``,
``scripts/model_patch.py``). The checks and tree paths carry the 5%
derates and the arcs are at nominal delay, because a consumer derates a
macro's arcs as cell delays and adds its tree path without a derate. A
check is the worst register or clock-gate check behind the pin, counted
from the edge at the clock pin. It is found by path enumeration at the
first index point and read from the port's slack at the others, which
the stage accepts only where the two agree within 0.01 ps at the first
point. The stage fails when a check of the view is left without a
measured value. The top's views rest on the SRAM's typical view and are
estimates.

The index points are listed below.

==========================  ========================================  =================================================
Axis                        Points                                    Reason
==========================  ========================================  =================================================
Data slew, both levels      5, 10, 20, 40, 80, 160, 320 ps            the kit's own axis, up to its 320 ps limit
Tile ``clk`` slew           20, 40, 60, 80 ps                         the top's trunk gave the tile pins 38.1 to 48.8 ps
                                                                      at SS in run P27, with 18 ps of room below and
                                                                      31 ps above
Top ``clk``, ``apb_clk``    0, 20, 40, 60, 80 ps                      a consumer's clock tree synthesis reads a
                                                                      macro's tree path at 0 ps
Output load, both levels    1.44, 2.16, 2.88, 4.32, 5.76, 8.64,       the octave points of the kit's driver tables and
                            11.52, 14.4, 17.28, 20.16, 23.04 fF       their centres, halved again above 11.52 fF
==========================  ========================================  =================================================

The load axis ends at 23.04 fF. OpenSTA's delay of an output driver
steps where the driver's load crosses a point of the driver's own table,
by up to 1.6 ps in delay and 4.9 ps in transition near 42.5 fF (the
tile's ``out_data[51]``), and a table interpolated across such a step
errs by half of it however close its points lie. Between 23.04 and
46.08 fF the arcs then erred by 1.2 to 1.6 ps. The smaller steps below
23.04 fF leave output transitions within 1.25 ps. Each pin carries the
limits below, so that the level that reads a view buffers a heavier load
and drives no pin beyond its index.

=================================================  ==========================================================
Pin                                                Limit
=================================================  ==========================================================
Data input                                         ``max_transition`` 320 ps, the largest data slew
Clock pin                                          ``max_transition`` 80 ps, the largest clock slew
Input that reaches no check (``scan_en``,          ``max_transition`` 320 ps, the kit's limit
``scan_mode``, the top's reset pins in ``func``)
Output                                             ``max_capacitance`` 23.04 fF plus the pin's capacitance
=================================================  ==========================================================

The top's flow reads the tile's ``func`` views, so timing repair sees
what a slow edge costs inside a tile, and design repair holds every tile
pin within its limit with the 30% slew margin and 20% capacitance margin
of the global route stage. Release 1.3 buffered every tile input whose
slew at SS on the global routes exceeded 150 ps, or 60 ps with little
setup slack, in place of that cost. On the table views the rule buffered
170 pins and left 2.8 ps less setup slack at global route, with the same
hold slack and hold buffers (trials P29 and P28), so it was removed and
no rule stands in its place. The tile's scan inputs and enables are held
by their 320 ps limit like every other input.

The model check (``scripts/model_check.sh``) holds each view to STA of
its own level. It times the view alone and the level's final netlist
and SPEF in the same mode and corner at every index point of the view
and at the centre of every table cell, so that both sides of each
interior point are timed, with each load set before timing or with the
SPEF read again. ``make signoff`` runs it at SS, TT and FF for both
levels and both modes. It fails when any difference exceeds the
tolerances listed below, and ``tests/model`` shows it failing on bad
views.

==========================  ================  ===============================================================
Compared item               Tolerance         Held against
==========================  ================  ===============================================================
Setup and hold checks       1.0 ps            worst slack at each input, rise and fall, at every point
Clock-to-output arcs        1.0 ps            latest and earliest arrival at each output, and its setup and
                                              hold slack
Output transitions          1.5 ps            largest and smallest transition at each output
Clock tree paths            1.0 ps            earliest and latest register clock arrival, derated; at the top
                                              each tile's tree path at its own ``clk`` slew, and OpenSTA's
                                              report with the tiles' internal latency
Input pin capacitance       0.25 fF or 5%     the pin's net in the SPEF with its loads
Limits                      none              the limits above on every input and output
Presence                    none              every check and arc of STA is in the view, and the reverse, and
                                              no maximum lies below its minimum
==========================  ================  ===============================================================

The tolerances are set by the hierarchical target: the top's slack
through a view pin may differ from flat timing of the same path by at
most 2 ps. A path into a tile input takes the check's error and the
error in the delay of the net that drives the pin. At SS a
``BUFx4_ASAP7_75t_R`` gains about 2 ps per fF below 12 fF of load, so
0.25 fF adds 0.5 ps to the check's 1.0 ps. A path from a tile output
takes the arc's error and the effect of the transition's error on the
next stage, whose delay rises by at most 0.38 ps per ps of input slew
(the same buffer at SS, 20 to 40 ps), so 1.5 ps adds 0.6 ps to the
arc's 1.0 ps. The 5% figure covers the few pins whose own net exceeds
10 fF. The tile's clock tree path in the top's reference is held to
OpenSTA's report only where a tile holds the earliest or latest clock
arrival, since the report gives only those.

The top's resets (``rst_n``, ``apb_rst_n``) are bounded in ``func`` by a
``set_max_delay`` to their synchronizers alone, which no check in a view
can carry. The model check requires that every path from them ends on
that bound in STA and that the view holds no check there. In ``shift``
``scan_en`` is held, and neither side may time it.

Up to release 1.3 each check was one scalar, taken at a 15 ps data edge
and one clock slew, and each output had one-dimensional arcs at the
writer's transitions. Timed at 15 to 320 ps of data slew, 25 to 55 ps at
the tile's ``clk`` (0 to 80 ps at the top's clocks) and 2 to 40 fF, the
views of release 1.3 (runs T12 and P27) erred by up to +60.9 ps in setup
and -55.2 ps in hold at the tile and +104.8 and -94.7 ps at the top, at a
320 ps edge. Their arcs erred by up to 34.2 ps at 40 fF and their output
transitions lay up to 131 ps below STA's, since the writer's transitions
leave out the port net. ``scripts/hier_flat.sh`` set the top's slack
through those views beside flat timing at every tile pin on P27 and read
up to +24.0 ps at SS setup (``g_tile[0].u_tile/out_valid``, 39 fF) and
-5.4 to +2.9 ps at FF hold.

The tile's flow views (``vcvt_tile_ss.lib``, ``_tt``, ``_ff``) are
written from the flow constraints as in release 1.1, as scalars, and
serve only ``tests/model`` as views the model check must reject. They
are not handed off.

11.5 Hold repair margins
------------------------

Hold is repaired at the top in two stages. The global route stage
repairs every endpoint on the global routes' wire estimates, and the ECO
stage repairs what is left on the extracted wires of the routed database,
with buffers in front of each endpoint, at FF, TT and SS at the top and
flat at FF and TT, to 5 ps. The ECO also repairs setup at SS to 10 ps
before it places its hold buffers. An endpoint whose setup slack at SS
would fall under 35 ps is left to the global route stage, whose hold
repair keeps 20 ps of setup, and the ECO lists every endpoint it leaves.

Every endpoint carries the clock's 8 ps of hold uncertainty (section
8.1). The routed wires differ from the estimates, so the global route
stage repairs each class of endpoints to the 8 ps plus the fall of its
hold slack from the global routes to the extracted ECO input, measured
on a routed and extracted run as the 99th percentile over the class's
endpoints within 60 ps, at the class's worst corner
(``scripts/top_table.sh``). Repair's own ``-hold_margin`` counts in the
total, and the clock pins of the classes that need more carry the rest
as hold uncertainty in place of the clock's 8 ps.

The class's worst corner is the one at which its hold slack at the ECO
input is least, FF for every class so far. The falls at SS and TT are
larger for the SRAM and tile inputs, but their hold slack there is
larger still (P24 at the ECO input: +3.0 ps at SS at the top, against
-7.6 ps at FF).

=====================  ============================  ====================  ====================  ========
Class                  Fall, 99th percentile (P24)   Target, 8 ps + fall   Setting               Total
=====================  ============================  ====================  ====================  ========
Top registers          6.6 ps at FF (10.2 at SS)     14.6 ps               margin 10, clock 8    18 ps
SRAM inputs            28.6 ps at FF (36.0 at SS)    36.6 ps               margin 10, pin 26.6   36.6 ps
Tile inputs            30.4 ps at FF (35.1 at TT)    38.4 ps               margin 10, pin 28.4   38.4 ps
Port registers         up to 16 ps flat (P8)         24 ps                 margin 10, pin 14     24 ps
=====================  ============================  ====================  ====================  ========

The falls are those of run P24 (``runs/r14_release_1_3.rst``), the first
routed and extracted run of the spine tree of release 1.3. The top's
registers keep the clock's 8 ps of uncertainty and repair's margin of
10 ps, 3.4 ps more than their target, since the margin is one setting for
every endpoint. The port registers take 16 ps more than their own fall,
since flat timing counts their budgets from the mean clock arrival of
both levels and read them up to 16 ps worse than the top's own timing in
run P8. The SRAM class stays in the global route stage, since the ECO's
detailed routing converges with tens of buffers and not with thousands.

The falls of release 1.2's tree, measured on run P14, were 9.6 ps at FF
(13.3 at SS) for the top's registers and 15.6 and 15.7 ps at FF for the
SRAM and tile inputs, and its SRAM and tile pins carried 14 ps. P24 ran
the spine tree with those settings, and its SRAM inputs ended at -0.3 ps
of hold at FF after 146 ECO buffers. Until release 1.2 the margins were
42, 48 and 16 ps of uncertainty on top of the 8 ps margin, so the real
targets were 50, 56, 24 and 16 ps.

=================
12 Measured Sizes
=================

Synthesis sets the real sizes. The last column of the table below is
filled from the runs record, and the die outline is fixed from it at RTL
freeze. The locked ceilings guard against runaway synthesis. The target
is the estimate, reached by the choice of ``SLOTS``, and the cell count
of every synthesis is reported per level.

=========================  ============  ===============  ====================
Item                       Planned       Locked ceiling   From the runs
=========================  ============  ===============  ====================
vcvt_tile cells            24,000        48,000           13,883 (run T2)
vcvt own cells             16,000        32,000           15,250 (run P3)
SLOTS                      4             2 or 4 accepted  4
Tile outline               42 x 137 um   none             30.78 x 98.28 um
Die outline                414 x 207 um  none             336.24 x 168.21 um
=========================  ============  ===============  ====================

The cell counts are those of synthesis, before the swap to scan
flip-flops and before placement adds taps and buffers. ``SLOTS`` is at
its largest accepted value, which comes nearest the estimate.

12.1 RTL freeze
---------------

The RTL is frozen with the first routed pass of both levels (runs T5 and
P5), and the outline with it. The tile is 30.78 x 98.28 um, its core
sized for 58% utilization at the start, and the die is 336.24 x
168.21 um, twice as wide as tall. No RTL change was needed by those runs.
A later change to the RTL needs a reason from a report, a review or a
failing test, and is listed in section 13 with that reason.

========================
13 Changes From the Plan
========================

The first version of this plan was changed in the places below.

* Staging read under freeze. The plan held the read stage's address and
  enable during a freeze. By then the address register has moved on to
  the next entry, so the SRAM would read entry B while staging-out still
  waited for entry A, and one vector would be lost and another written
  twice. A held address register now drives the SRAM on frozen edges
  (section 7).
* Reset and freeze. Valid flags and LFSRs loaded only on unfrozen edges,
  so a core reset with ``wp_ready`` low left them unchanged. Reset now
  overrides freeze in every enable at both levels (sections 6 and 8.4).
* APB payload. An APB reset during a seed update could load a corrupted
  seed or lose the update. The payload registers now have no reset and
  load only while the request and the acknowledge are both low, and the
  core copies the payload as soon as it sees the request (section 8.3).
* Default modes after a reset. After a core-only reset the core's
  defaults could differ from those that APB reads. The APB side now sends
  its defaults again after a reset of either domain, and ops wait at
  decode until the core holds them (section 8.3).
* Specials. Results for NaN, infinity and overflow without saturation
  were undefined, notably for integer destinations. Section 4.2 now
  defines them.
* SRAM pin edge. The plan called the SRAM's pin edge a short edge. The
  LEF places every signal pin on a 33.6 um edge, and section 10.4
  follows the LEF.
* Outline. The tile outline now includes the scan allowance, which moves
  it from 41 x 131 um to 42 x 137 um and the die from about 411 x 206 um
  to 414 x 207 um.
* IR drop. The top's run now loads each tile at its supply pins with the
  tile's measured full-load power (section 10.7).
* Top grid. M8 and M9 stand at a 12.5 um pitch instead of 25 um, so each
  bump lands on every fourth strap of its rail (section 10.7).
* Ready copies. The plan put every copy of the ``wp_ready`` register at
  the pin. Each tile's copy now stands beside that tile's ``freeze`` pin,
  so the unregistered freeze path stays beside each tile (sections
  6 and 11.2).
