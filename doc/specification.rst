==========================
Ibisbill-ACT specification
==========================

Ibisbill-ACT is the residual stage of one encoder core. It takes the prediction
residual of a 4:4:4 coding unit, codes it once in RGB and once in YCgCo-R, and
keeps the color space with the lower cost D + λR. The chosen levels go to the
entropy coder and the chosen reconstructed residual goes back to the intra
predictor. The block is closed flat in ASAP7 at 1.5 GHz with 40 single-port
SRAMs, and the chip places it twice, once in each encoder core. The plan
counted on about 80,000 cells with four lanes an engine. The block is built
with two, codes a 32x32 unit every 3,072 cycles and synthesizes to about
123,000 cells (see Size).

What is seen at the pins, with the outcome wherever requests meet, is
specified in Ibisbill-ACT interface.


Function
========

A unit is W x H pixels, with W and H each 4, 8, 16 or 32. Both color spaces
run in lock-step on one schedule, so one read of the original residual serves
both. Component 0 is G in RGB and Y in YCgCo-R, component 1 is B or Cg, and
component 2 is R or Co. The unit header, its fields and the beat orders of the
three links are given in Ibisbill-ACT interface, Links.

.. list-table::
   :header-rows: 1
   :widths: 24 8 40 28

   * - Unit
     - Count
     - Job
     - Instance
   * - input packer
     - 1
     - header, beat grouping, pixel words into the original store
     - u_input_packer
   * - original store
     - 1
     - two units of residual, 8 macros
     - u_original_store
   * - forward lifting
     - 1
     - Y, Cg, Co from G, B, R on the read path
     -
   * - forward engine
     - 2
     - 2-D DCT-II of 4 to 32 points, 4-point DST-VII
     - u_forward_rgb, u_forward_ycgco
   * - quantizer, dequantizer
     - 2 each
     - quantization with per-component QP offsets, scaling
     -
   * - levels store
     - 2
     - each color space's levels until the decision
     - u_level_store_rgb, u_level_store_ycgco
   * - inverse engine
     - 2
     - the decoder's inverse transform
     - u_inverse_rgb, u_inverse_ycgco
   * - reconstruction store
     - 2
     - each color space's reconstruction
     - u_recon_store_rgb, u_recon_store_ycgco
   * - inverse lifting
     - 1 or 2
     - G, B, R from the YCgCo-R reconstruction
     -
   * - distortion
     - 2
     - SSE against the original residual, in RGB
     - u_sse_rgb, u_sse_ycgco
   * - rate estimate
     - 2
     - sum of table entries over the levels
     - u_rate_rgb, u_rate_ycgco
   * - decision
     - 1
     - costs, registered, then the one-cycle select
     - u_decision
   * - output sequencers
     - 2
     - chosen levels and chosen reconstruction onto the links
     - u_output_levels, u_output_recon
   * - APB slave, register file
     - 1 each
     - APB4 on pclk, handshake into clk, staged settings
     - u_apb_slave, u_regfile

The instance names must appear in the flattened instance paths, because the
floorplan script finds the macros and the east-end logic by them.


Numerics
========

The design is bit-exact with the reference model (model/act_model_pkg.sv).
The bit depth is 10, so residual samples are 11-bit two's complement
(-1024 to 1023). Every shift of a signed value is arithmetic, which rounds
toward minus infinity, and ``>>`` below means that shift.

Lifting
-------

Forward, per pixel::

    Co = R - B
    t  = B + (Co >> 1)
    Cg = G - t
    Y  = t + (Cg >> 1)

Y stays within 11 bits, and Cg and Co need 12 bits (-2047 to 2047).
Inverse, per pixel, after Y, Cg and Co have been clipped to 12 bits
(-2048 to 2047)::

    t = Y - (Cg >> 1)
    G = Cg + t
    B = t - (Co >> 1)
    R = Co + B

G, B and R are then clipped to -1024 to 1023. The intermediates need 15 bits.
The lifting is exact, so every (G, B, R) in range comes back unchanged.

Transform matrices
------------------

The 32-point DCT-II matrix T32[k][n] (k, n = 0 to 31) is built from 33
magnitudes. With m = ((2n + 1) k) mod 128, m is folded to 128 - m when it is
above 64. Then T32[k][n] = A[m] when m is 32 or less, and -A[64 - m] otherwise.

.. list-table:: Magnitudes A[j]
   :header-rows: 1

   * - j
     - 0 to 7
     - 8 to 15
     - 16 to 23
     - 24 to 32
   * - A[j]
     - 64 90 90 90 89 88 87 85
     - 83 82 80 78 75 73 70 67
     - 64 61 57 54 50 46 43 38
     - 36 31 25 22 18 13 9 4 0

Row 0 is 64 everywhere. The N-point matrix is TN[k][n] = T32[k · 32/N][n] for
n < N, so T4 has rows {64, 64, 64, 64}, {83, 36, -36, -83}, {64, -64, -64, 64}
and {36, -83, 83, -36}. The 4-point DST-VII matrix is::

    S4 = { { 29,  55,  74,  84 },
           { 74,  74,   0, -74 },
           { 84, -29, -74,  55 },
           { 55, -84,  74, -29 } }

When the header's dst bit is 1, S4 replaces T4 in every dimension of length 4
of component 0, in both color spaces, forward and inverse. It never applies to
components 1 and 2, nor to a dimension longer than 4.

A forward 1-D transform of length N with shift s, and an inverse one, are::

    y[k] = (sum over n of M[k][n] x[n] + 2^(s-1)) >> s
    x[n] = (sum over k of M[k][n] y[k] + 2^(s-1)) >> s

Forward 2-D transform
---------------------

The first pass runs along each row y (length W) with shift s1, and the second
along each column u (length H) with shift s2. The coefficient C[u][v] has
horizontal frequency u and vertical frequency v. M_W and M_H are the matrices
of the two lengths, S4 in a 4-point dimension of component 0 when dst is 1::

    t[y][u] = (sum over x of M_W[u][x] · res[y][x] + 2^(s1-1)) >> s1
    C[u][v] = (sum over y of M_H[v][y] · t[y][u] + 2^(s2-1)) >> s2

=================  ===================  ==================
Pass               RGB shift            YCgCo-R shift
=================  ===================  ==================
first, rows        log2 W + 1           log2 W + 2
second, columns    log2 H + 6           log2 H + 6
=================  ===================  ==================

Both passes give 16-bit results. The YCgCo-R first pass shifts one bit more
because Cg and Co have 12 bits (Ibisbill-ACT design review, R4). A row of 32
samples of 2,047 has a first-pass sum of 32 · 64 · 2,047 = 4,192,256. Shifted
by 6 that is 65,504, which a 16-bit transpose word can't hold. Shifted by 7 it
is 32,752, the largest first-pass value of any YCgCo-R unit. The quantizer of
YCgCo-R shifts one bit less to make up for it. The model asserts that no
forward value of either pass leaves 16 bits.

Quantizer
---------

Each unit has a header QP (0 to 63) and takes six QP offsets with it, three for
each color space (Ibisbill-ACT interface, Registers). For component c::

    qp_c  = clamp(qp + offset_c, 0, 63)
    per   = qp_c / 6          rem = qp_c mod 6
    sum   = log2 W + log2 H   rect = sum & 1     f = sum >> 1
    qbits = 14 + per + (5 - f) - (1 in YCgCo-R, 0 in RGB)
    add   = 171 << (qbits - 9)
    level_full = sign(C) · ((|C| · QS[rect][rem] + add) >> qbits)
    L     = level_full[15:0], as a signed 16-bit value

=========  =====  =====  =====  =====  =====  =====
rem        0      1      2      3      4      5
=========  =====  =====  =====  =====  =====  =====
QS[0]      26214  23302  20560  18396  16384  14564
QS[1]      36792  32768  29127  26214  23302  20560
LS[0]      40     45     51     57     64     72
LS[1]      57     64     72     80     90     102
=========  =====  =====  =====  =====  =====  =====

QS[1] is 2^21 / LS[1] rounded, which folds the √2 of a rectangular unit with an
odd sum into the scale. qbits lies between 13 and 27. The largest magnitude of
level_full is 104,856 (C = -32,768 at qp_c 0 in a YCgCo-R 32x32 unit), so level_full needs
18 bits with sign, and the quantizer keeps it in a register of 19 bits.

In the base and ECO-1 revisions L wraps to 16 bits. A 32x32 RGB unit of
constant G = 1023 at QP 0 gives a DC of 32,736 and level_full = 52,377, which
is sent as -13,159. L is what the levels link carries, what the rate sums and
what the dequantizer scales. The ECO-2 revision saturates L instead (see ECO
revisions).

The reset offsets are 0, 0, 0 for RGB and -5, +1, +3 for YCgCo-R, which are
the standard's values for the reversible transform (Ibisbill-ACT design review,
R12).

Dequantizer
-----------

The dequantizer is the standard decoder's scaling, with the same qp_c, per,
rem, rect and f as the quantizer and no YCgCo-R correction::

    bdShift = 5 + rect + f
    d       = (L · 16 · LS[rect][rem]) << per
    C'      = clip16((d + 2^(bdShift-1)) >> bdShift)

where clip16 clips to -32,768 to 32,767.

Inverse 2-D transform
---------------------

The first pass runs along each column u of C' (length H), the second along each
row y (length W), with the transposed matrices::

    g[u][y] = clip16((sum over v of M_H[v][y] · C'[u][v] + 64) >> 7)
    r[y][x] = (sum over u of M_W[u][x] · g[u][y] + 512) >> 10

In RGB, r is clipped to -1024 to 1023 and is the reconstructed residual. In
YCgCo-R, r is clipped to 12 bits (-2048 to 2047), inverse-lifted, and G, B and
R are clipped to 11 bits. Saturating r to 16 bits before these clips, as the
engine does, changes nothing.

The 12-bit clip is the standard decoder's. An 11-bit clip differs from it
(Ibisbill-ACT design review, R3). With R = 1023, G = 0 and B = -1023 at low QP,
Co = 2,046, and the 12-bit clip returns B = -1023 and R = 1023 where an 11-bit
clip would give -511 and 512. The 11-bit clip after lifting is exact for the
predictor, because the prediction lies in 0 to 1,023 and the predictor clips
its sum again.

Note that the dequantizer's 16-bit clip limits what YCgCo-R can return for a
unit whose mean Cg or Co is large. The YCgCo-R forward coefficient of a
constant block of value x is 16·x, and the dequantizer gives back the
standard's scale, 32·x, which leaves 16 bits once the mean passes about
±1,023. A flat 4x4 block at Co = 2,046 therefore comes back near 1,023. This
is the standard decoder's behaviour and the model follows it, so tests of the
12-bit clip use detailed content, such as one extreme pixel in a block of
small values, rather than flat blocks. In RGB, a 32x32 unit at QP 0 wraps its
levels once its DC passes about 640, as the wrapping rule above states.

Distortion, rate and cost
-------------------------

The distortion of each color space is the sum over the unit's pixels and over
G, B and R of (original - reconstructed)², in RGB for both color spaces, so
YCgCo-R is measured after inverse lifting. The rate sums one table entry for
each of the 3 · W · H levels::

    R = sum of T_t[min(|L|, 15)]      t = 0 for component 0, 1 for components 1 and 2
    J = D + λ · R
    select YCgCo-R when J_ycgco < J_rgb, otherwise RGB

Ties go to RGB. The tables hold 16 entries of 8 bits each, and λ has 16 bits.
Each unit uses λ and the table bank that it took at its first beat.

===========  =====  ==================================================
Value        Width  Largest value
===========  =====  ==================================================
D            40     3 · 1,024 · 2,047² = 12,872,322,048, below 2^34
R            20     3 · 1,024 · 255 = 783,360, below 2^20
J            40     12,872,322,048 + 65,535 · 783,360, below 2^36
===========  =====  ==================================================

J can't overflow its 40 bits. This is the select of the base revision. The
ECO-1 revision takes YCgCo-R only when it is cheaper by more than λ/16 (see
ECO revisions).

A worked example
----------------

A 4x4 RGB unit with G = 64 in every pixel, B = R = 0, QP 22 and dst 0 goes
through as follows. Every row gives (4 · 64 · 64 + 4) >> 3 = 2,048 at u = 0
and 0 elsewhere, and the column pass gives
C[0][0] = (4 · 64 · 2,048 + 128) >> 8 = 2,048. At qp_c 22, per = 3, rem = 4,
rect = 0 and f = 2, so qbits = 20, and
L = (2,048 · 16,384 + 350,208) >> 20 = 32. The dequantizer gives
d = (32 · 16 · 64) << 3 = 262,144 and C' = (262,144 + 64) >> 7 = 2,048. The
inverse column pass gives g = (64 · 2,048 + 64) >> 7 = 1,024 in every row, and
the row pass gives (64 · 1,024 + 512) >> 10 = 64, so the unit comes back
exactly and D is 0. With the reset tables (entry e is 2 + 6e) the level 32
costs T_0[15] = 92 and each of the other 47 levels, all 0, costs 2, so R = 186
and J = 64 · 186 = 11,904 at the reset λ.


Architecture
============

Transform engines and lanes
---------------------------

Each engine has LANES lanes, and LANES is 2 (see Size). A lane produces one
1-D output a cycle from a whole vector held in registers, the butterfly adds
are shared by the lanes, and each lane multiplies by the coefficients of its
own output index. An engine computes four outputs of a vector a beat, so with
two lanes a beat takes two cycles and the lanes take the four outputs in turn.
An engine runs one pass at a time and alternates row and column passes, so it
moves LANES samples a cycle in each pass. Every sample needs two passes, which
gives LANES/2 samples or LANES/6 pixels a cycle in each color space.

At LANES = 2 a transpose word holds one 16-bit value. Value V[a][b], of
first-pass vector a at output index b, is placed in macro
(position(b) + a) mod 4 at address {a, beat(b)}, where beat(b) is the beat
that computes index b and position(b) its place in that beat. The four values
of a beat are written to four macros in the first cycle of the beat. A
second-pass read takes the values of vectors 4g to 4g + 3 at one index from
the four macros, in the second cycle of a beat, so writes and reads never meet
(assertion read_while_writing). A 32x32 block fills all four macros, and there
are no ping-pong halves. Because an engine computes one pass at a time, the
first pass of block n + 1 enters the lanes only after the last vector of block
n's second pass has been taken, and by then every read of block n has landed.
The writes of block n + 1 therefore go only to addresses that have been read,
and the assertion write_over_reads checks that a block writes only after the
block before it has taken its last second-pass vector.

This departs from the plan, which keeps two values a word and two blocks in
ping-pong halves at any lane count. Two values a word are needed only at LANES
= 4, where a pass switch brings two writes and two reads of four values in the
same cycle. At LANES = 2 a beat takes two cycles, so even at a switch each
macro serves only one write and one read of a single value in a beat, and the
pair buffer would be area without a use. A 32x32 block of single values fills
the four macros, which leaves no room for a second half. The change was
reviewed as the plan was (Ibisbill-ACT design review, Review of the two-lane
build).

At LANES = 4 the plan's scheme stays. A transpose word then holds the values
of the consecutive first-pass vectors 2p and 2p + 1 at one output index b.
Word (b, p) is placed in macro (position(b) + p) mod 4 in the half of the
block's parity, so the four words of a beat go to four macros and the two
words of a second-pass read go to two. The last two first-pass vectors stay in
flops, and the second pass takes its first vector from them.

With a 32-point first pass, a block of N1 x N2 samples takes exactly
2 · N1 · N2 / LANES cycles, so the switch between passes costs no cycle.
Shorter first passes lose a few cycles a block at the switch. The figures
below and the latencies after them are printed by the engine's own testbench
(tb/unit/act_engine_tb.sv, seed 1) on the engine as built.

==========================  =================  =================
First-pass length           Lost, LANES = 2    Lost, LANES = 4
==========================  =================  =================
32                          0                  0
16                          2                  2
8                           6                  4
4                           8                  5
==========================  =================  =================

Short first passes lose cycles at both lane counts, which departs from the
plan's rule that a pass switch costs no cycle. The losses are larger at
LANES = 2, because there the second pass waits for the last first-pass values
to pass through the transpose macros instead of taking them from flops. The
32x32 rate, which sets the clock, loses nothing (Ibisbill-ACT design review,
V1).

From the first input beat of a 32x32 block to its first output beat, the
forward engine takes 534 cycles and the inverse engine 550 at LANES = 2 (269
and 277 at LANES = 4). The lost cycles and latencies are part of why small
units run below LANES/6 pixels a cycle.

At LANES = 2 a pass over a 32x32 block takes 512 cycles, which we call a
phase. The forward engine runs R0 C0 R1 C1 R2 C2 (row and column passes of
components 0 to 2). The inverse engine runs its column pass of component c in
the same phase as the forward column pass, streamed through the quantizer and
dequantizer, and its row pass in the next phase. Both engines are busy in
every phase. The cycles below are the plan's schedule at LANES = 2, counted
from a unit's first residual beat in steady state, without the latency of the
engines.

==================  ======================  ======================
Cycles              Forward engine          Inverse engine
==================  ======================  ======================
0 to 768            previous unit           previous unit
768 to 1280         R0                      IR2 of previous unit
1280 to 1792        C0                      IC0
1792 to 2304        R1                      IR0
2304 to 2816        C1                      IC1
2816 to 3328        R2                      IR1
3328 to 3840        C2                      IC2
3840 to 4352        R0 of next unit         IR2
==================  ======================  ======================

At LANES = 4 every phase is 256 cycles long and the same order ends at 2,304.
In the design as built, the latency of the engines, the quantizer and the
dequantizer moves every inverse pass later than this table (see Throughput and
the decision loop).

Units of different sizes have phases of different lengths, so the forward and
inverse engines of a color space are scheduled as a pair. A forward column pass
starts only when the inverse engine will be free to take its stream, and the
forward engine waits after its row pass otherwise. A 32x32 stream never waits.
A small unit behind a large one does, so only small units lose rate
(Ibisbill-ACT design review, R10).

Lane pipeline
-------------

A vector enters the compute register as the parts that the lanes multiply, the
odd part and the two even parts. The coefficient tables are registered a cycle
ahead of the products that use them. From there a lane's output passes three
register stages. At LANES = 2 each lane serves two outputs of a beat, one in
each cycle, so its group sums and its phase sum of one output load while the
other output's products are formed.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Registers
     - Contents
     - Clock gate
   * - coefficient tables
     - the 8-bit coefficients of the next cycle's products
     - u_lane_gate
   * - compute register
     - the odd part, and the even parts, which swap every cycle at LANES = 2
     - u_compute_gate (odd part), u_lane_gate (even parts)
   * - group sums (group_sum)
     - sums of two products, each a part of up to 18 bits times a coefficient
     - u_lane_gate
   * - phase sums (phase_sum)
     - the group sums and the rounding term of one output
     - one gate for each phase
   * - stage 3 (stage3_value)
     - four outputs of a beat after the output butterfly, the shift and, in
       the inverse engine, the 16-bit clip
     - u_stage3_gate

The multiply and pair sum into the group sums is the engine's deepest stage.
Its coefficient and even-part registers and the group sums share one gate, so
the stage starts and ends on one branch of the clock tree. Before, the
coefficient tables and the group sums had gates of their own. In sign-off's
timing at SS of the routed layout of commit b27bc06 the two gates stood on
different branches, and the stage missed by up to 3.4 ps on eleven bits. On the
worst path the launching flop's clock arrived at 286 ps and the capturing
flop's at 227 ps after derate, of which 9 ps came back as common-path
pessimism. The shared gate also opens when a vector enters an idle compute
register, and the group sums then take products of stale data. No phase sum
uses them, because a phase sum loads only when the last advancing cycle before
it held a valid beat, and in that cycle the group sums were loaded from that
beat. The assertion lane_sums_from_beats checks this in every testbench run.
The odd part keeps its own gate, because it must hold for a whole beat, and a
hold multiplexer in front of it would lengthen the butterfly's stage. The same
holds at LANES = 4, where the group sums load with the beat and the phase sum
one cycle later.

Width converters
----------------

The quantizers, the rate sums and the dequantizers take LANES values a cycle,
as the engines give them, so at LANES = 2 their multipliers are half as many.
The forward feed, the level and reconstruction stores and both output links
work on four samples a word, and small converters sit between them and the
engines.

===============================  ==============================================
Place                            Converter at LANES = 2
===============================  ==============================================
forward feed to forward engines  each buffered group of four samples leaves in
                                 two beats of two
quantizers to level stores       the first beat of two levels waits in a
                                 register, and the word of four is written
                                 with the second
inverse engines to               the first beat of two samples waits in a
reconstruction control           register, and the beat of four passes on with
                                 the second
distortion sums                  the sums take two pixels a cycle. A beat of
                                 four comes at most every other cycle, so its
                                 upper pair follows a cycle later from a
                                 register (assertion spaced_beats)
===============================  ==============================================

None of them loses a cycle in steady state. At LANES = 4 every converter is a
plain connection.

Memories
--------

All 40 macros are single-port, each behind a wrapper whose macro instance is
named ``macro``. A wrapper registers the read data next to the macro, so a read
takes two cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 30 28

   * - Group
     - Macro
     - Count
     - Holds
     - Word
   * - original residual
     - fakeram7_256x34
     - 8
     - two units, a bank of four each, by unit parity
     - one pixel, G, B and R at 11 bits
   * - forward transpose
     - fakeram7_256x32
     - 4 per engine
     - one 32x32 block of 16-bit values (two at LANES = 4)
     - one value (two at LANES = 4)
   * - inverse transpose
     - fakeram7_256x32
     - 4 per engine
     - the same
     - the same
   * - levels
     - fakeram_256x64
     - 4 per color space
     - a ring of 1,024 words, one unit and a third
     - four 16-bit levels
   * - reconstruction
     - fakeram7_256x34
     - 4 per color space
     - a ring of 1,024 words, one region a component for each unit
     - three 11-bit samples of one component, and one 12th bit

A group of four macros can serve four accesses a cycle, one for each macro. The
table below gives the accesses that each macro of a group serves in a phase of
512 cycles for a 32x32 unit at LANES = 2, against a limit of 512. At LANES = 4
a phase is 256 cycles. The transpose macros then serve 128 writes and 128 reads
a phase, with two writes and two reads a cycle at a switch, the levels output
at most 64 reads a phase, and every other count is the same in half the
cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Group
     - Phase
     - Accesses per macro
   * - original residual
     - input (768 cycles)
     - 256 writes in all, one every third cycle
   * -
     - R0, R1, R2
     - 256 reads, every other cycle
   * -
     - IR2 (distortion)
     - 256 reads, every other cycle
   * - forward transpose
     - row pass, column pass
     - 256 writes, 256 reads
   * -
     - switch between passes
     - up to one access a cycle, a write in the first cycle of a beat and a
       read in the second
   * - inverse transpose
     - column pass, row pass
     - 256 writes, 256 reads
   * - levels
     - forward column pass
     - 64 writes
   * -
     - levels output
     - 192 reads a unit, at most 128 in a phase (one word a cycle on the
       link)
   * - reconstruction
     - IR0, IR1
     - 85 writes, one cycle in six
   * -
     - IR2
     - 85 writes and 170 reads, every beat (a beat every other cycle)
   * -
     - reconstruction output (chosen space)
     - 256 reads, in every cycle that a write does not win

Every reconstruction macro is busy in every beat of the last pass and the
output, and at LANES = 4 every original macro in every cycle of a row pass, so
the word-to-macro maps of both groups must keep those cycles free of bank
conflicts. Pixel (x, y) of a unit lies in original macro x mod 4. A unit's
input is complete before its first row pass starts, as the plan sets it for
LANES = 4, where a bank can't take the input's writes and four reads a cycle at
once. The next unit's input goes to the other bank meanwhile. The original
pixels of the last pass are read two cycles after the reconstruction words of
the same beat, so that they arrive with the final stage of the beat and need no
registers of their own. A unit's bank is released two cycles after its last
such read, which is before its last reconstructed beat (4,870 cycles after its
first residual beat for a unit alone in the workload run), and the unit two
places later needs the bank 6,144 cycles after it at the rate of one unit every
3,072.

The reconstruction is stored by component, because components leave the
inverse engine one after the other and the macros have no write mask. A unit
takes one region of each store's ring for each component. A region is made of
whole groups of 12 samples, and a group is four words, one in each of macros 0
to 3.

=====================  ========================  ==============
Samples a component    Unit sizes                Region (words)
=====================  ========================  ==============
16                     4x4                       8
32                     4x8, 8x4                  12
64                     8x8, 4x16, 16x4           24
128                    8x16, 16x8, 4x32, 32x4    44
256                    16x16, 8x32, 32x8         88
512                    16x32, 32x16              172
1,024                  32x32                     340
=====================  ========================  ==============

A 32x32 unit keeps the last beat (4 samples) of each component in registers,
which is how 1,024 samples fit in 340 words.

Components 0 and 1 are written a whole group in one cycle, which at LANES = 2
comes one cycle in six (one in three at LANES = 4). Such a write wins its cycle
over the previous unit's output reads, and it is still held back so that it
never passes a word that the output has not read yet. At LANES = 4, strict
output priority would let the writes fall behind and lose the rate of one
32x32 unit every 1,536 cycles, so the writes win at both lane counts. In the
last inverse row pass and in the output, every macro is busy in every beat, on
a fixed rotation by beat modulo 3.

=============  ===============  ===========  ===========
Beat mod 3     Macros 0 and 1   Macro 2      Macro 3
=============  ===============  ===========  ===========
0              component 0      component 1  component 2
1              component 2      component 0  component 1
2              component 1      component 2  component 0
=============  ===============  ===========  ===========

Components 1 and 2 are read one and two beats ahead of their use, and the last
pass writes component 2 in the slots that the reads leave free. During the last
pass, components 0 and 1 are read back for both distortion sums, and the
original pixels are read again from the unit's original bank at the same time.

YCgCo-R samples need 12 bits, which three to a 34-bit word can't hold. The low
11 bits of each sample stay in the word, bit 33 holds the 12th bit of the
word's first sample, and a flop array of 2 x 1,024 bits, addressed like the
macros, holds the 12th bits of the other two (Ibisbill-ACT design review, R3).
The array is written a row at a time. A row holds the 8 bits of the four words
of one group, and it is written when the group is complete, either with the
write of its last beat or when a part group at the end of a region is flushed.
The write takes place one cycle after its request, from registers, and a read
looks the array up one cycle after its address, so it sees every row requested
before it. Each of the 256 rows has its own clock gate and no load enables.
A unit reads only rows that it has written, so the array has no reset, and
its gates are not opened by one.

Order and the queued select
---------------------------

Units leave both links in the order they entered. The decision forms λ · R of
both color spaces with one multiplier as soon as a unit's rate sums are
complete, RGB first and YCgCo-R one cycle later. That is long before the unit's
distortion, and the assertion weighed_first checks it. The unit's λ comes from
its descriptor at its last level beat and is held until the next unit's rate
sums are complete, which is after this unit's decision. When the distortion
sums arrive, both costs are added and registered in one cycle. In the next
cycle the select, the sign of J_ycgco - J_rgb from the two cost registers, is
written into two queues of two entries, one next to the levels read path and
one next to the reconstruction read path. A later unit's decision therefore
never changes the color space of a unit that is still being sent (Ibisbill-ACT
design review, R2). A unit's last inverse row pass starts only when the unit
has reserved an entry in both queues (Ibisbill-ACT design review, S2), so its
select always finds room. It also waits until the previous unit's last
reconstruction read has been issued and its inverse lifting has finished (S3 of
the same review). Then its first chosen word can reach the intra port within 8
cycles of its last reconstructed sample entering the distortion sums.

A unit's reconstruction writes never overtake the previous unit's output reads.
When they would, the inverse engine stalls (Ibisbill-ACT design review,
R11). The levels ring works the same way, and it counts as full at 1,023
words. A stalled entropy coder stalls the forward and inverse chain once the
ring is full, and the input stops taking beats soon after.

Small buffers sit between the stages that can stall. Their depths are set by
LANES, and the package act_core_pkg holds the one for the reconstruction
output (RECON_BUFFER).

====================================================  =========  =========
Buffer                                                LANES = 2  LANES = 4
====================================================  =========  =========
forward feed, groups of four from the original store  4          7
in front of the inverse engines                       2          2
levels output, FIFO and head before the lvl\_ flops   1 + 2      1 + 2
reconstruction output, FIFO and head before rec\_     1 + 2      4 + 2
write slots of each level store                       1          4
====================================================  =========  =========

Each output buffer is a FIFO and a head of two entries in front of the output
flops, so that ready reaches only the output stage (see Timing budgets).
The levels output still sends one word a cycle with three entries. The
reconstruction output at LANES = 2 is slower, because only three of its reads
can be in flight or buffered at once. A 32x32 unit then leaves in 431 cycles
for its 256 beats with rec_ready held at 1 (the workload run, counted at the
rec\_ pins), which the loop below has room for. A feed buffer of three entries
lowered the rate of the workload to one unit every 3,348 cycles, so it has
four. A level store word waits in a write slot for a cycle in which its macro
is not read. Words arrive at most every other cycle at LANES = 2, so one slot
serves the four macros, and at LANES = 4 each macro has its own.


Throughput and the decision loop
================================

At LANES = 2 the block codes a 32x32 unit every 6,144/LANES = 3,072 cycles in
steady state, which is 1/3 pixel a cycle or 0.5 Gpixel/s at 1.5 GHz. That
covers 4K at 60 frames a second (3840 x 2160, 4:4:4, 0.498 Gpixel/s). 4K at
120 frames a second needs 0.995 Gpixel/s, which only LANES = 4 gives (1,536
cycles a unit). The rate target applies to 32x32 units. The workload run of
the testbench (test=workload) measures it and prints ``FIGURE unit_cycles``
and ``FIGURE lanes``.

Units from two CTU rows alternate, and a row's next unit enters only after the
last reconstructed word of that row's previous unit has been accepted at the
intra port. The rate assumes that the prediction stage turns around in 128
cycles, from that word's acceptance to the row's next first beat. A unit must
therefore go from its first residual beat to its last reconstructed word within
two unit periods less 128 cycles, which is 6,016 cycles for 32x32 units at
LANES = 2 (2,944 at LANES = 4).

.. list-table:: Decision loop, 32x32 at LANES = 2, the plan's schedule
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - first residual beat
     - 0
   * - last residual beat (768 beats)
     - 768
   * - R0, C0, R1, C1, R2, C2
     - 768 to 3,840
   * - last inverse row pass
     - 3,840 to 4,352
   * - first chosen word at the intra port (8-cycle limit)
     - 4,360
   * - last of 256 reconstruction beats (431 cycles)
     - about 4,790
   * - prediction turnaround
     - 128
   * - next unit of the same row due
     - 6,144

The schedule leaves about 1,200 cycles of margin, where LANES = 4 left about
70. The table below gives what the top-level testbench measures on the RTL in
Verilator at LANES = 2. Each cycle figure in this section is the most that a
unit takes, counted as Ibisbill-ACT interface, Rates, states.

.. list-table:: Rate and loop at LANES = 2, measured
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Result
     - Run
   * - cycles per 32x32 unit in steady state (``FIGURE unit_cycles``)
     - 3,072
     - test=workload, default seed
   * - lanes (``FIGURE lanes``)
     - 2
     - test=workload, default seed
   * - first residual beat to last reconstructed beat, a unit alone
     - 4,870
     - test=workload, default seed
   * - the same, in the two-row loop
     - 6,016 (budget 6,016)
     - test=workload, default seed
   * - last reconstructed sample in the distortion sums to the first chosen
       beat on the intra port
     - 7 (limit 8)
     - every unit of every run without a stall of the intra port

A 32x32 unit alone takes 4,870 cycles, 1,146 fewer than the loop allows. In
the two-row loop each unit takes exactly the 6,016 cycles of the budget,
because the engines set the rate there. They finish one unit every 3,072
cycles, so the units of one row finish 6,144 cycles apart, and a row's next
unit, which enters 128 cycles after the previous one finishes, waits for the
engines. The second unit of
the workload, which enters right behind the first, takes 7,174 cycles for the
same reason. Latency added to the loop will lower the rate only once a unit
alone needs more than 6,016 cycles. With the package constant at 4, the same
runs give 1,536 cycles a unit, 2,884 cycles for a unit alone against a budget
of 2,944, which leaves 60, and 6 cycles for the 8-cycle limit.

The 8-cycle limit runs from the cycle in which a unit's last reconstructed
sample enters the distortion sums to the cycle in which its first beat is
presented on the intra port (rec_valid with rec_first). The assertion
decision_loop in the RTL checks it.

The levels leave four a cycle in 768 beats, while the next unit's levels are
written into the freed part of the ring. The reconstruction leaves four pixels
a beat in 256 beats, and that is why the intra port is 132 bits wide.

Smaller units meet the same loop with a fixed pipeline latency that is a larger
share of their period, and their shorter first passes lose cycles in the
engines, so they can't reach LANES/6 pixels a cycle (Ibisbill-ACT design
review, R8). Their engine bound is 6 · W · H / LANES, which is 48 cycles for a
4x4 unit and 3,072 for a 32x32 unit at LANES = 2. The table gives the cycles
per unit in the two-row loop from the testbench's sizes run at LANES = 2
(test=sizes, Verilator, seed 1). At LANES = 2, units of 256 pixels or more
come within 4% of the bound, because the longer passes hide more of the fixed latency, and
only the smallest units fall far below it. At LANES = 4 the same run gives
118 cycles for a 4x4 unit and 1,536 for a 32x32 unit.

=======  =======  =======  =======  =======
Width W  H = 4    H = 8    H = 16   H = 32
=======  =======  =======  =======  =======
4        141      178      252      408
8        179      251      402      786
16       257      408      774      1,542
32       414      792      1,548    3,072
=======  =======  =======  =======  =======


Settings and the commit
=======================

Two units are always in flight and their use of the settings overlaps, so there
is no single moment between units at which settings could change (Ibisbill-ACT
design review, R1). Settings are written over APB into staging registers, and a
commit applies them to the units that enter afterwards.

A unit takes λ, the six QP offsets and the active table bank at its first beat.
The input packer stores them in the unit's descriptor, already turned into
qp_c for three components of each color space, and every later stage reads the
descriptor. The rate tables live in two banks, and a unit uses its bank from
its first beat until its rate sums are complete. The register file counts the
units in flight on each bank. The packer signals a unit a cycle after its first
beat, so the register file counts it in the active bank of the cycle before,
which is the bank that the packer stored, and treats that bank as used in the
cycle of the signal, before the count has risen.

A commit copies the staged tables into the inactive bank, makes the staged λ
and offsets the committed ones, and flips the active bank, all in one clk
cycle. It can do so only when no unit in flight uses the inactive bank, and
otherwise it waits with COMMIT_PENDING set. While a commit waits, writes to the
staged settings and to CTRL are refused, so the commit applies exactly what
was staged when it was requested (Ibisbill-ACT design review, S4). The
register map, the pending rule and the outcome of each race are given in
Ibisbill-ACT interface, Registers.


Clocks, resets and modes
========================

=======  ======  ======================  =====================================
Clock    Port    Frequency               Domain
=======  ======  ======================  =====================================
core     clk     1.5 GHz (666.7 ps)      everything but the APB front end
APB      pclk    100 MHz, asynchronous   APB slave and its half of the bridge
=======  ======  ======================  =====================================

Every setting lives in the clk domain. An APB access crosses by a four-phase
request and acknowledge handshake with two-flop synchronizers, and the address,
data and write flag are held stable while the request is up (a qualified
crossing). The response is held stable by the core while the acknowledge is up.
A core-in-reset level crosses to pclk through its own two-flop synchronizer.

Each domain has its own active-low reset, synchronized by two flops on its own
clock, asserted and released synchronously, and used synchronously by every
flop. Every flop can then be a scan flop, which matters because ASAP7's scan
flops have no reset. The clock-gate wrapper opens its gate while the domain's
reset is asserted, because flops behind a closed gate would never see a
synchronous reset (Ibisbill-ACT design review, R5). With scan_mode = 1 the
synchronizers are bypassed and the pin drives the internal reset.

The minimum lengths in Ibisbill-ACT interface, Resets, follow from this
structure. Inside the core, a reset needs two clk cycles to pass the
synchronizer, one for the clock gates to open and one for the gated flops to
take it, and we ask for 16 clk cycles. The core reset must also reach the APB
slave, so that an access that it cuts ends with PSLVERR. Its level passes a
two-flop synchronizer on pclk and must then stay for one more pclk cycle
whatever the phase of the two clocks, so rst_n must be low for 4 pclk cycles,
which at 100 MHz is 60 clk cycles and covers the 16. The APB reset needs two
pclk cycles for its synchronizer, one for the gates and one for the gated
flops, which is 4 pclk cycles. Both clocks must run during either reset.

A core reset alone discards every unit in flight and returns the settings,
both table banks and the commit state to their reset values. The APB side keeps
running and ends every access that meets the core reset with PSLVERR. An APB
reset alone leaves the core coding with its committed settings, and a write
that it cuts is applied once or not at all. Both resets together do both. The
full rules are in Ibisbill-ACT interface, Resets.

Two sign-off modes are timed. In func, scan_en and scan_mode are 0. In shift,
both are 1 and clk and pclk run at 100 MHz. Full scan uses SDFH flops swapped
in after the floorplan and stitched by placement into 16 chains, each within
one clock domain and none ending on a synchronizer's first flop. Clock gates
are ICG cells behind the wrapper act_clock_gate, with their test enable on
scan_en.

Each SRAM wrapper clocks its macro through a gate of its own, enabled by the
macro's ce, so the macro sees a clock edge only in a cycle that accesses it.
The kit's SRAM views charge 1.345 pJ on each edge of the clock pin whether ce
is high or not, and on the workload the macros are accessed in 27% of the
cycles. A reset does not open these gates, because a cycle without ce does
nothing in the macro. The wrapper's read-capture flop and its read flag stay on
the ungated clock, and the macro's read data holds between accesses.


Floorplan
=========

Size and outline
----------------

The macros' sizes come from their LEF views.

==================  ==============  =====  ============  ==========
Macro               Size (um)       Count  Each (um²)    All (um²)
==================  ==============  =====  ============  ==========
fakeram7_256x32     8.36 x 42       16     351.12        5,617.9
fakeram7_256x34     8.93 x 42       16     375.06        6,001.0
fakeram_256x64      16.72 x 42      8      702.24        5,617.9
all macros                          40                   17,236.8
==================  ==============  =====  ============  ==========

The core is sized from the cell area of the netlist, with every flop counted
at the size of its scan twin, and the macro area, at 56% utilization and an
aspect ratio of 1.6:1 (width to height). Until RTL freeze the outline followed
each netlist. It was fixed at RTL freeze from the netlist of commit ``ecce5e2``
(LANES = 2, 121,502 cells): 19,344.8 um² of cells and 17,236.8 um² of macros
need 65,324 um² of core at 56%, which is 323.3 x 202.1 um at 1.6:1. Rounded to
whole sites of 0.054 um and rows of 0.27 um, the core is 5,987 sites by 748
rows, and the die adds 2.16 um on every side. The layout flow takes these two
counts as settings, so a later netlist keeps the outline.

=========================================  ===============================
Item                                       Value
=========================================  ===============================
macro area                                 17,236.8 um²
cell area at RTL freeze                    19,344.8 um²
core                                       323.298 x 201.960 um (1.6008:1)
core area                                  65,293.3 um²
die                                        327.618 x 206.280 um
die area                                   67,581.0 um²
utilization at sizing                      56.0%
utilization after layout                   59.8%
margin from die to core                    2.16 um (8 rows, 40 sites)
=========================================  ===============================

Utilization at sizing counts the synthesized cells with every flop at its scan
twin's size. The layout adds the clock trees, the port buffers, the timing
repair's buffers and resized cells, and the hold cells (4,848 at the clock tree
stage), which took the routed layout J (run record "Closure of the base
revision", 144,463 cells) to 59.8%. Layout I, with 142,065 cells, had 59.5%.

Placement
---------

The data flow runs west to east. The original store and the input packer stand
at the west edge. The YCgCo-R path runs along the north half and the RGB path
along the south half, each in the order forward engine with its transpose
banks, quantizer with its levels store, inverse engine with its transpose
banks, reconstruction store. Distortion, rate, decision and the output
sequencers sit at the east end between the two halves. The intra-port flops
line the north edge and the level flops the east edge. The APB bridge sits by
its pins on the south edge.

::

                  north: rec_ (intra port)
     +------+-----------+---------+-----------+----------+
     | ORIG | fwd YCgCo | lvl YCC | inv YCgCo | rec YCC  |
     |  x8  | 4 banks   | quant   | 4 banks   | decision |  east:
     | lift |-----------+---------+-----------+ output   |  lvl_
     |input | fwd RGB   | lvl RGB | inv RGB   | rec RGB  |
     |      | 4 banks   | quant   | 4 banks   |          |
     +------+-----------+---------+-----------+----------+
     west: res_      south: clocks, resets, apb_, scan_

The macros stand in five slots from west to east: original store, forward
engines, levels stores, inverse engines and reconstruction stores. A slot is a
pair of full-height columns with a channel of 18.36 um between them. Its
YCgCo-R group stands in the north half and its RGB group in the south half, two
macros high. All pins of a macro lie on one 42 um edge, on M4. The transpose
banks of an engine face each other across the channel, where the engine's first
and second passes meet. The readers of the stores lie east of them, so both
columns of a store face east, and the channel holds the wrappers of the west
column. The rows stop 2.0 um beside and 1.0 um above and below every macro,
which keeps the pin edge clear, and the channel leaves rows of at least 14 um
between the halos, so that they get taps.

Every macro has VDD and VSS straps on M4 along its top and bottom edges, so two
abutted macros would leave 0.048 um between straps against a rule of 0.072 um
(Ibisbill-ACT design review, R7), and stacked macros must stand at least
0.12 um apart. Every macro also starts on the M4 track grid, so that its pins
lie on tracks. On ASAP7 the row grid and the M4 track grid meet every eight
rows, so stacked macros stand 1.2 um apart, on a pitch of 43.2 um (160 rows).

A stack of two is 85.2 um high, so the two halves take 170.4 um of the
202.0 um core height, and 31.6 um remain for the halos and the channel between
the halves. Across the core the five slots take 194.4 um of the 323.3 um width,
and the rest is shared out to the logic east of each slot. The macros block M1
to M4, so signals cross them on M5 to M7.

Pins
----

======  ========================================  =====  ============
Side    Interface                                 Pins   Edge (um)
======  ========================================  =====  ============
west    res\_                                     65     202.0
east    lvl\_                                     77     202.0
north   rec\_                                     144    323.3
south   clk, pclk, rst_n, presetn, apb\_, scan\_  123    323.3
======  ========================================  =====  ============

The pins sit on M4 on the east and west edges and on M5 on the north and south
edges, with a track pitch of 0.048 um, so pin room is no constraint. The rec\_
pins are kept together as one group on the east part of the north edge, near
the output sequencer, with their flops next to them, because rec_ready must
reach the load enables of all 143 rec\_ output flops and of the two head
entries of their buffer within the intra-port budget below. Before global
placement the script finds these 429 flops by name and sets them out in rows
under the rec\_ pins, 8 um past either end of them and half filled, the flops
that drive the pins in the rows nearest the edge. They stay fixed while the
rest is placed around them and are legalized with everything else afterwards.

Power grid
----------

Signals route on M2 to M7, and reach the cells' pins on M1 from M2. The grid
uses M1 and M2 rails, M5 and M6 straps (over the macros too, to reach their M4
supply pins), and M8 and M9 straps, with the block's supply pins on M9. The M5
straps are at 2.7 um, half the platform's pitch. The M8 and M9 straps are
1.8 um wide on an 8 um pitch for each net, alternating every 4 um, and each
pair of M6 straps is centred in a gap between M8 straps, so that the stacked
vias from M5 to M8 are not blocked. Wider M8 straps come too near the M6 pairs
and lose those vias, and M8 may not be wider than 2.0 um. M7 carries no strap. Each stacked
via holds 8 rows of cuts at a pitch of 78 nm, because its M6 pad must stay
under the 640 nm width limit of M6, and its M7 pads stand on M7 tracks.

The macros take 88 mW by the estimates of 3 mW for each 256x64 and 2 mW for
each other macro, and the plan estimates the logic at about 85 mW. At the
planned core of 0.054 mm² that was 3.2 W/mm², at which a feed pitch of 50 um
per net gives a drop of 0.73% in the top mesh alone, 70 um gives 1.76% and
100 um gives 4.3% (Ibisbill-ACT design review, R6). Feeding at the usual bump
pitch of 130 to 150 um would give 8 to 12%, far over the limit of 2% per rail.

Each net is therefore fed on its own M9 straps from an array of square feeds
over the core, at a pitch of 60 um or less. The array is at least 5 x 3 for
each net and grows with the outline. The feeds of both nets stand on one grid
of sites with twice as many columns, VDD and VSS alternating along every row
and column, so every feed is a bump of its own. At the core of 323.3 x
202.0 um the grid is 12 x 4 sites at a pitch of 26.9 x 50.5 um, 24 feeds of
each net. Each feed is a 16 um square, which stands for the chip grid's via
array under a bump, and reaches the two straps of its net under it. The same points are the sources of the drop
analysis and of sign-off, and the integration notes carry them as a
requirement on the chip grid. The static drop is judged from these feed points
only, never from feeding every strap.

The grid was analysed on the floorplan, before placement, with the macros'
power and the plan's 85 mW of logic at 0.63 V. The first two rows are from the
outline of the first full netlist (the run record "Grid static drop on the
floorplan"), and the last two from the fixed outline with the limited via
stacks (``make layout-grid-drop``, the run record "Routed layout for the whole
sign-off run"), the last with the sites of both nets on one grid (the floorplan
of layout N, run record "Commit count, feed sites and frozen ECO check").

=======================  ===============  ===============  ========  ========
Grid                     Feeds per net    Feed pitch (um)  VDD drop  VSS drop
=======================  ===============  ===============  ========  ========
M5 at 5.4 um (platform)  5 x 3            71.5 x 74.4      2.21%     1.82%
M5 at 2.7 um             6 x 4            59.6 x 55.8      0.99%     0.98%
M5 at 2.7 um, fixed      6 x 4            53.9 x 50.5      1.04%     1.17%
fixed, nets alternating  24 on 12 x 4     26.9 x 50.5      1.00%     1.16%
=======================  ===============  ===============  ========  ========

The logic figure is the plan's estimate for 80,000 cells, and the netlist at
LANES = 2 has about 1.5 times as many, so the drop is judged again on the
routed layout with the workload's power, in sign-off's ir check (341 mW in all
on layout I, macros included). The worst points were the SRAMs of the west
column, which lay 28 um from the first column of feeds and draw their current
along M8. With the sites of both nets on one grid, the worst VSS point of layout
N is still a west-column SRAM, and the worst VDD point a clock buffer in the
north half. With 1.6 um top straps (layout I) VSS kept only 0.04 points under the
limit, so the top straps were widened and the M6 pairs centred (layout J, run
record "Closure of the base revision"). Gating the SRAM clocks took the
workload's power from 341.5 mW to 221.7 mW (layout M, run record "Power
recovery"), and the drop with it. Both figures rest on the SRAMs' abstract
views and on the macro powers above, so they are estimates.

=======================  ==========================  ========  ========
Routed layout            Top straps                  VDD drop  VSS drop
=======================  ==========================  ========  ========
layout I                 1.6 um, M6 pairs 0.8 um off  1.89%     1.96%
layout J                 1.8 um, M6 pairs centred     1.72%     1.81%
layout M, gated SRAMs    1.8 um, M6 pairs centred     1.22%     1.05%
layout N, own sites      1.8 um, M6 pairs centred     1.20%     1.09%
=======================  ==========================  ========  ========


Timing budgets
==============

The clock is 666.7 ps with 20 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% derate on cells and nets. A pipeline stage holds about 20
levels of simple logic, one 16x16 multiply or one 40-bit add. Setup is judged
at SS (0.63 V, 100 C), hold at SS and FF.

The SRAMs have only a typical view. Its clock-to-output delay is 218 ps, and
with 10% derate it is 240 ps, which leaves about 380 ps to a capture flop next
to the macro. Figures that rest on this view are estimates.

The SRAMs are clocked from the register tree, level with the flops, and their
inputs' 50 ps of hold is met with hold cells. The plan had them clocked early
instead, but an SRAM clocked early takes that time from its address and data
paths, and one clocked late takes it from its read path, so the own clock check
holds every SRAM within 60 ps ahead of and 30 ps behind the flops' mean at SS,
and the flops' skew within 50 ps.

Each SRAM's clock gate is an SLVT ICGx2, placed beside the macro's clock pin
and fed from the register tree. The gate driving the 25 fF clock pin takes
about 45 ps more than the SLVT buffer that clocked the SRAMs of release 1.0
from one level above the nearest register leaf. From that level the gated
SRAMs came up to 59 ps behind the flops' mean, so the gates are fed from two
levels higher. Each gate hangs on the net whose driver is nearest the macro
among the nets two levels above the tree's shallowest register leaves. Layout
K took the ancestor of the nearest leaf instead, which on the placement of
layout N stood up to 88 um from its SRAM and loaded the registers under it
(run record "Commit count, feed sites and frozen ECO check"). The tree is built
of SLVT BUFx8 and BUFx12. The table gives the built trees of layouts K and N
against layout J and the trial from one level up.

=================  ==============  ==============  ==============  ==============
Item (SS)          Layout J,       Gate, one       Layout K, two   Layout N, two
                   buffer one      level up        levels up,      levels up,
                   level up                        leaf ancestor   nearest net
=================  ==============  ==============  ==============  ==============
SRAMs against the  8.5 ahead to    30.4 to 58.9    7.7 ahead to    37.5 ahead to
flops' mean        24.2 behind     behind (ps)     24.8 behind     13.0 behind
                   (ps)                            (ps)            (ps)
flop skew          42.3 ps         36.6 ps         39.5 ps         35.0 ps
hold cells at      386 at 368 of   596 at 550      339 at 338      236 at 236
SRAM inputs        1,968 pins
=================  ==============  ==============  ==============  ==============

Feeding the SRAMs' buffers from two levels up broke the flop skew bound on an
earlier placement (58.5 ps, run record "Routed layout for the whole sign-off
run"), and the leaf ancestors did so again on the first placement of layout N's
netlist (57.6 ps, SRAMs up to 53.2 ps behind).

.. list-table:: Port budgets in func mode
   :header-rows: 1
   :widths: 20 26 26 28

   * - Interface
     - Outside the block
     - Inside the block
     - Structure
   * - residual in (res\_)
     - 300 ps in and out
     - 367 ps
     - res_ready from a flop
   * - levels out (lvl\_)
     - 267 ps
     - 400 ps
     - outputs from flops, lvl_ready into flops
   * - intra port (rec\_)
     - 433 ps each way
     - 234 ps
     - outputs from flops at the pins, rec_ready into flops
   * - APB (apb\_)
     - 4 ns, on pclk
     - 6 ns
     -

Port delays count from the mean clock arrival at the port flops. Every port is
driven by BUFx4_ASAP7_75t_L and loads 10 fF.

The intra port is the hardest. Of 666.7 ps the predictor takes 433 ps, because
it adds and selects neighbors in the same cycle across the core, and 234 ps
remain inside the block. After the 20 ps of uncertainty, about 214 ps remain
for a flop's clock-to-output and the wire to the pin, or for the wire from
rec_ready to 143 load enables and their setup. rec_ready therefore drives
only registers of the output stage. It reaches the output flops' load enables
through one OR gate, with the output register's idle flag kept in one copy
for each pixel so that no gate drives more than 41 flops. Apart from those it
sets only the count (0, 1 or 2) and the read pointer of a head of two entries
in front of the output register.

A small FIFO feeds the head. It moves a beat into the head whenever the head
has a free entry, which is decided from registers, so the head can't overflow
whatever rec_ready does in that cycle, and the FIFO's pop and count never see
rec_ready. A beat that finds the FIFO, the head and the output register empty
reaches the output register at the next edge, as it would with no buffer at
all. The read pipeline counts the beats held in the FIFO and the head, both
from registers, against the size of the two together: three at LANES = 2 (a
FIFO of one) and six at LANES = 4 (a FIFO of four), so the beats at the pins
are the same, cycle for cycle, as with one buffer of that size
(Ibisbill-ACT design review, S1). The scheduler learns that a
unit has left from the output register alone, a cycle after the unit's last
beat. The levels link is built the same way, with three entries, one of them
in its FIFO. The signal that tells the scheduler (unit_sent) would miss a
unit whose last beat came right after another last beat, so it relies on the
minimum unit lengths of Ibisbill-ACT interface, Order of units. The assertion
unit_length in each output buffer checks them in every testbench run.

The cycle before the select holds one 40-bit add for each color space,
D + λ · R, because the products are formed and registered when the rate sums
finish. The select cycle holds the two registered 40-bit costs, the sign of
their 41-bit difference, and the fanout to the two select queues.

ECO-1 puts the bias λ >> 4 into the YCgCo-R cost by adding it to the
registered YCgCo-R product in the cycle after that product is formed (see ECO
revisions), so the cost add keeps its two operands, the select stays the sign
of the difference of two registered values, and neither stage gains logic. The plan kept 80 ps on the select cycle
for a compare that would take the bias itself, and that rule is dropped.

What the first form of ECO-1, the bias as a third operand of the cost add,
costs the two stages was measured by trials on the routed database of run D
(run record "Closure of the base revision"). With the new cone sized
and buffered by repair it took 6.8 ps from the cost stage and 10.7 ps from the
select cycle, the latter through the new cells' load on the cost registers'
outputs, but the repair added 110 cells and the ECO 410, over its limit of 300.
Within the limit (285 cells, the cone sized but not buffered) the cost stage
lost 71 ps. So the base revision keeps at least 20 ps of setup slack at SS on
both stages, which covers a repaired cone, and the own check
``check_decision_margin`` measures both on the routed layout with its extracted
wires. Setup repair in every stage of the flow sees this margin, and 5 ps more
for the gap between its wire estimates and extraction, as extra setup
uncertainty at the clock pins of the cost registers and the select queues'
entries. Layout J keeps 32.9 ps on the cost stage and 39.8 ps on the select
cycle in the flow's extraction at SS (layout I 29.1 and 45.1 ps), where layout
H, built without it, kept 9.2 and 2.9 ps. A cone within 300 cells needs a
cheaper form of the bias than a third operand of the 40-bit add, which is why
the ECO-1 revision adds λ >> 4 to the registered YCgCo-R product instead.


ECO provisions
==============

ECO-1 (YCgCo-R only when cheaper by more than λ/16, ties to RGB) lands on the
decision. ECO-2 (saturation at ±32,767 and a sticky status bit) lands on the
quantizers' output stage and STATUS bit 1, which reads 0 in the base revision.
The base keeps timing margin and free area at both places and keeps the
quantizers' full value on a register boundary. The decision holds each unit's
λ from its rate sums to its select, so ECO-1 finds the unit's λ in one
register. Each ECO is a script on the routed database that adds at most 300
cells and moves at most 2% of instances, with any new flop on an existing
clock leaf and in an existing scan chain.

The frozen RTL, model and testbench describe the base revision. Each ECO's
changes to them are kept as a patch in eco/ (eco1.patch, then eco2.patch on
top of it), and ``eco/eco.mk`` applies them to copies of the sources in
build/eco1/src and build/eco2/src. The ECO-1 revision is the base with
eco1.patch, and the ECO-2 revision has both patches. The ECO-2 revision is the
delivered ECO revision, and ECO-1 alone is an intermediate step that is not
delivered.

On layout N, ECO-1 adds 192 cells and moves 8 instances, and ECO-2 then adds
289 cells and moves 8, each cone built again by synthesis and ECO-1's against
the start database's timing at SS. Setup at SS is met with 1.5 ps in the flow's
extraction after ECO-2, and the decision's two stages keep 34.3 and 26.4 ps
(run record "Commit count, feed sites and frozen ECO check").


ECO revisions
=============

ECO-1, the biased select
------------------------

The ECO-1 revision takes YCgCo-R only when its cost is lower than the RGB cost
by more than λ/16::

    select YCgCo-R when J_rgb - J_ycgco > λ >> 4, otherwise RGB

λ/16 is taken as λ >> 4, in the least significant unit of the cost, so it is
rounded down. For example, at λ = 100 the bias is 6 (100/16 = 6.25). With
J_rgb = 1,000, a unit with J_ycgco = 993 goes to YCgCo-R, while at 994 the
difference equals the bias and the unit goes to RGB. Equality and ties
therefore still go to RGB, and below λ = 16 the rule is that of the base.

The bias goes into the registered YCgCo-R product. The decision forms the two
products λ · R with one multiplier, the RGB product in the cycle of the rate
sums' valid and the YCgCo-R product in the next (weigh_second). In the cycle
after that (weigh_third), product_ycgco loads its own value plus λ >> 4. The
distortion sums, the cost add and the select are those of the base::

    product_ycgco = λ · R_ycgco + (λ >> 4)
    cost_ycgco    = D_ycgco + product_ycgco = D_ycgco + λ · R_ycgco + (λ >> 4)
    select        = cost_ycgco < cost_rgb

So the registered costs, the select and the model are the same as with the bias
added in the cost add. The registers keep their names, one flop (weigh_third)
is added, and the select is still the sign of the difference of the two
registered costs, fanned out to both select queues, so the select cycle and the
decision loop are unchanged. The bias is added on the register's own output, and the multiplier's output still
passes only the load select in front of product_ycgco. The largest biased
product is 51,337,497,600 + 4,095 = 51,337,501,695, and even with all 20 rate
bits set it stays below 2^36 (65,535 · 1,048,575 + 4,095 = 68,718,366,720).
The largest biased cost is 12,872,322,048 + 51,337,501,695 = 64,209,823,743,
so neither register can overflow.

Two conditions make this exact, and the decision asserts both in every
testbench run. First, the cost registers must read the product after its bias.
A unit's decision start comes when its distortion sums are complete, long after
its rate sums, and the next unit's rate sums come after that start, so the
assertion weighed_first now keeps the start out of the weigh_third cycle as well
as out of the two product cycles. Second, the bias must be taken from the λ of
the products. λ is the decision's register (see Order and the queued select),
which is loaded only at a unit's last level of component 2. The rate sums are
valid two cycles later, so weigh_third comes four cycles after the load, and
the next load needs all the levels of the next unit, at least two beats for
each of its three components. The assertion bias_lambda checks that λ in the
weigh_third cycle equals λ in the weigh_second cycle.

The reference model applies the same rule. In the ECO-1 revision the unit
testbench of the decision puts J_rgb - J_ycgco at λ/16 - 1, λ/16 and λ/16 + 1
with λ at 0, 15, 16, 31, 30,000, 34,661, 65,535 and random values, from small
costs up to the largest, with the difference in the distortion or made up
across one rate step, and at the largest product that 20 rate bits allow. Its
decision start comes three to five cycles after the rate sums, the earliest in
the cycle right after the bias. It keeps its random units of the base, now
with the biased rule. A unit testbench of both distortion sums and the
decision, wired as in the core, checks the same edges with the distortion
driven as real beats of squared differences. The top-level settings run codes
4x4 units with every rate table entry equal, so that J_rgb - J_ycgco is the
distortion difference alone, at λ >> 4 one below, at and one above that
difference. Every other unit of every run is checked against the patched
model.

ECO-2, saturated levels and the sticky status bit
-------------------------------------------------

In the ECO-2 revision both quantizers saturate the level instead of wrapping
it, at the output of the register that holds level_full::

    L = clamp(level_full, -32,767, 32,767)

The range is symmetric, so -32,768 and everything below it give -32,767. The
unit of constant G = 1023 at QP 0 from Quantizer now sends 32,767 in place of
-13,159. As before, L is what the levels link carries, what the rate sums and
what the dequantizer scales, so a saturated level also changes the
reconstruction and the cost of its color space.

The base netlist keeps only bits 15:0 of level_full, because nothing reads the
upper bits. The ECO-2 quantizer therefore finds a level outside 16 bits from
registers instead of from level_full[18:16]. With s = qbits - 13 the register
holds rounded[28 + s : 13 + s], where rounded is the product plus the bias, and
a level leaves 16 bits only when s is 0, 1 or 2. The bias has 28 bits, so the
top four bits T = rounded[31:28] are the product's top four bits P plus the
carry into bit 28, and the level is beyond 16 bits when T >= 2^s or T < -2^s.
Three flags a lane are registered beside the product's stage from P and s:

* surely beyond, when P >= 2^s or P < -2^s - 1, whatever the carry
* carry decides, when P = 2^s - 1 or P = -2^s - 1
* the sign, which is the product's bit 31

A register of the quantizer holds whether s is 0, 1 or 2. In both deciding
cases the carry is 1 exactly when level_full[15] is 1 at s = 0, level_full[14]
is 0 at s = 1 and level_full[13] is 0 at s = 2, because those bits are the low
bits of T. For example, at s = 1 a product with P = 1 gives T = 1 or 2. T's
bits 1:0 sit in level_full[15:14], so a level_full[14] of 0 means T = 2, a
positive overflow, and a 1 means T = 1, a level that fits. The
product of a 16-bit coefficient and a scale of at most 36,792 keeps rounded
within 31 bits. Under that bound z3 proves, for every product, 28-bit bias and
shift, that the flags give exactly level_full > 32,767 and level_full <
-32,768 (make eco2-detection). A level of exactly -32,768 is found from
level_full[15:0] = 0x8000.

The saturated level is formed with AND and OR on the register's outputs rather
than with a choice of three values: a positive overflow sets bits 14:0 and
clears bit 15, a negative one sets bits 15 and 0 and clears bits 14:1, and
-32,768 only sets bit 0. The rate estimate takes the level before saturation
and one flag a lane, and a flagged lane reads table entry 15, which is the
entry of ±32,767, so its table lookup is the base revision's and only its
result is replaced.

STATUS bit 1 (SATURATED) is set when either quantizer gives out a level whose
level_full lies outside ±32,767, in either color space and whichever color
space the decision then takes. It stays set until firmware writes 1 to it or
the core is reset. The bit is one flop in the register file, in the clk
domain, set from the OR of every lane's flag of both quantizers, so it adds no
crossing. It is set in the cycle in which the quantizers hand on a beat with a
saturated lane, which is the cycle after level_full is registered. The two
quantizers run in step, so the RGB quantizer's handshake stands for both. In
the layout ECO the new flop goes onto an existing clock leaf of the register
file and into an existing scan chain. The
rules for clearing, for resets and for accesses that meet a saturation are in
Ibisbill-ACT interface, Registers. The ID register reads revision 2 in this
revision, so firmware can tell it from the base and ECO-1 revisions, which
read 1.

Every level of a unit is quantized before the unit's first beat on either
output link, because the decision follows the last inverse pass. A read of
STATUS after that beat therefore shows whether the unit saturated, as long as
no clear came after the unit's first residual beat.

The reference model saturates in the same way. In the ECO-2 revision the unit
testbench of the quantizers drives coefficients whose level_full is exactly
32,767, 32,768, -32,767, -32,768 and the largest magnitudes (52,426 and
-52,428 in RGB, 104,853 and -104,856 in YCgCo-R), at every QP from 0 to 23,
shape and size that gives them, and checks each lane's saturation flag beat by
beat. The unit testbench of the rate estimate flags
one lane in eight as saturated and expects entry 15 for it. The unit
testbench of the register side checks the bit across accesses and units, its
clear, a saturation in the cycle of a clear and in the cycle after, a read in
the cycle of a saturation, and the first read after each reset. The top-level
extremes run codes units whose largest level is just inside and just outside
each bound in each color space, each after a clear: 32x16 units at QP 0 in RGB
(shift 2) and 16x16 units whose Co takes QP 3 in YCgCo-R (shift 1). One more
32x16 unit at QP 3 (G = 0, B = 913, R = -913) gives Co a level of -32,804 at
shift 2, where the carry decides the overflow in YCgCo-R. RGB wins that unit,
so the saturation shows only in STATUS and the YCgCo-R rate. The resets run
reads STATUS in the first pclk cycle after each reset with the bit set. The
testbench judges the bit at every read of STATUS, except where a clear and the
coding of a saturating unit overlap and either value is correct. A clear that
meets a saturation in one clk cycle is tested only at the unit level, because
it can't be placed in one cycle from the pins.


Size
====

The plan estimated about 82,500 cells at LANES = 4, against the requirements'
80,000. The first synthesis of the whole block at LANES = 4 gave 188,354 cells
(run C of the run record "First synthesis of the whole block"), 2.4 times the
plan and far above the 110,000 cells at which a whole sign-off run fits this
machine in one level. The requirements accept other lane counts after trial
synthesis, and LANES is 2 or 4 here (see Transform engines and lanes).
LANES = 2 gives the count nearest 80,000 and the only one near the sign-off
fit, so the block is built at LANES = 2, at half the planned rate (see
Throughput and the decision loop).

The synthesis of the whole block at LANES = 2 (``make synth`` on the RTL of the
run record "The block at two lanes") gives 123,173 cells, 22,904 of them
registers and 26.7% of them SLVT, and misses the clock by 4 ps in synthesis's
estimate of the layout. The block is therefore 1.54 times its planned size,
and the planned size is corrected here to the measured one rather than padded
or cut (Ibisbill-ACT design review, R9 and T1). It is still about 12% above
the 110,000 cells at which a whole sign-off run is known to fit, so that fit is
open.

The count by unit comes from synthesis with every module kept apart (``make
synth-units``), whose totals are about 1% to 3% above the flat netlists.

=====================================================  ======  =========  =========
Unit group                                             Plan    LANES = 4  LANES = 2
                                                               run C
=====================================================  ======  =========  =========
4 transform engines                                    52,000  122,735    75,624
quantizers and dequantizers                            6,000   15,553     7,966
distortion and rate                                    5,500   8,936      5,445
decision and output sequencers                         4,000   8,506      5,458
lifting, stores, bank control, input packer, feed      6,500   23,851     20,374
YCgCo-R 12th-bit flop array                            4,500   9,847      4,621
APB bridge, registers, two table banks, resets         4,000   3,568      3,627
top level of the core and width converters                     144        1,069
total                                                  82,500  193,140    124,184
=====================================================  ======  =========  =========

The engines are still the largest part. The trial synthesis of one engine
alone, with the block's synthesis script and its four macros, gives the figures
below for the engine as built. Inside the block the synthesis kept apart gives
19,638 and 20,432 cells for the forward engines and 17,777 for each inverse
engine at LANES = 2.

==================  ============  ============
Engine              LANES = 4     LANES = 2
==================  ============  ============
forward             28,554        17,518
inverse             26,938        16,585
==================  ============  ============

The plan's 13,000 cells an engine can't be reached with its lane model,
because the 24 multipliers with their sums and coefficient tables take about
9,300 cells and the forward butterfly about 3,200.

LANES = 4 remains a build of the same RTL. Setting act_core_pkg::LANES to 4
switches it, every width converter becomes a plain connection, and the
testbench passes all its runs there at 1,536 cycles a 32x32 unit. That build
has not been synthesized as a whole since the area was cut.


Verification
============

The reference model (model/act_model_pkg.sv) implements the numerics above and
asserts the 16-bit range of every forward value. The top-level testbench
(tb/ibisbill_act_tb.sv) checks every unit on both links against the model with
the settings that the unit entered with. Its runs are selected by plusargs.

=================  ===========================================================
Run                Checks
=================  ===========================================================
test=workload      32x32 units from two rows with the 128-cycle turnaround,
                   the rate, and the activity for power
test=sizes         every W x H pair, dst on and off, cycles per unit by size
test=extremes      full-scale residuals, QP 0 and 63, a wrapping level, the R3
                   and R4 cases
test=backpressure  random and held ready on both links, both stalled at once,
                   ready 1,0,1,0 and ready low in the first cycle of every beat
test=mixed         a 32x32 unit followed by smaller units of the other row
test=settings      staging and commits at many offsets, pending commits,
                   every register, other offsets
test=resets        each reset alone and both, at the minimum length, in
                   mid-traffic and across an APB transfer
test=restart       both resets from power-up, then each alone with a unit in
                   flight, an APB access in the first cycle after each; run
                   on the routed netlist from random start states
=================  ===========================================================

The RTL asserts the 8-cycle limit (decision_loop), that reconstruction writes
never overtake output reads (no_overtake), that the levels ring never
overflows (ring_room) and that no beat is pushed into a full output buffer
(overflow, in both output sequencers). The engine asserts that transpose writes
and reads never meet (read_while_writing), that at LANES = 2 a block writes only
after the block before it has taken its last second-pass vector
(write_over_reads), that every forward input fits 12 bits (input_range), and
that every lane total takes group sums of a valid beat (lane_sums_from_beats).
Both output buffers assert that no unit on their link is shorter than the
interface allows (unit_length).
The rate and loop figures that the workload and sizes runs measure are given in
Throughput and the decision loop.
