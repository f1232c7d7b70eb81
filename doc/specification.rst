==========================
Ibisbill-ACT specification
==========================

Ibisbill-ACT is the residual stage of one encoder core. It takes the prediction
residual of a 4:4:4 coding unit, codes it once in RGB and once in YCgCo-R, and
keeps the color space with the lower cost D + λR. The chosen levels go to the
entropy coder and the chosen reconstructed residual goes back to the intra
predictor. The block is closed flat in ASAP7 at 1.5 GHz, with about 80,000
cells and 40 single-port SRAMs, and the chip places it twice, once in each
encoder core.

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

In this revision L wraps to 16 bits. A 32x32 RGB unit of constant G = 1023 at
QP 0 gives a DC of 32,736 and level_full = 52,377, which is sent as -13,159.
L is what the levels link carries, what the rate sums and what the dequantizer
scales. ECO-2 will saturate L to ±32,767 at the same register.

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

J can't overflow its 40 bits. ECO-1 will change the select to YCgCo-R only when
J_rgb - J_ycgco > λ >> 4, which still gives ties to RGB.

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

Each engine has LANES lanes, and LANES is 4. A lane produces one 1-D output a
cycle from a whole vector held in registers, the butterfly adds are shared by
the lanes, and each lane multiplies by the coefficients of its own output
index. An engine runs one pass at a time and alternates row and column passes,
so it moves LANES samples a cycle in each pass. Every sample needs two passes,
which gives LANES/2 samples or LANES/6 pixels a cycle in each color space. A
switch between passes costs no cycle. The last vector of a pass computes its
outputs in the order that the next pass needs them, and the next pass loads its
first vector meanwhile. The four transpose macros of an engine hold two blocks
as ping-pong halves.

At LANES = 4 a pass over a 32x32 block takes 256 cycles, which we call a phase.
The forward engine runs R0 C0 R1 C1 R2 C2 (row and column passes of components
0 to 2). The inverse engine runs its column pass of component c in the same
phase as the forward column pass, streamed through the quantizer and
dequantizer, and its row pass in the next phase. Both engines are busy in every
phase. Cycles below count from a unit's first residual beat, in steady state.

==================  ======================  ======================
Cycles              Forward engine          Inverse engine
==================  ======================  ======================
0 to 768            previous unit           previous unit
768 to 1024         R0                      IR2 of previous unit
1024 to 1280        C0                      IC0
1280 to 1536        R1                      IR0
1536 to 1792        C1                      IC1
1792 to 2048        R2                      IR1
2048 to 2304        C2                      IC2
2304 to 2600        R0 of next unit         IR2
==================  ======================  ======================

The last inverse row pass ends about 40 cycles after its phase, by the lag of
the quantizer, dequantizer and inverse engine.

Units of different sizes have phases of different lengths, so the forward and
inverse engines of a color space are scheduled as a pair. A forward column pass
starts only when the inverse engine will be free to take its stream, and the
forward engine waits after its row pass otherwise. A 32x32 stream never waits.
A small unit behind a large one does, so only small units lose rate
(Ibisbill-ACT design review, R10).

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
     - two 32x32 blocks of 16-bit values
     - two values
   * - inverse transpose
     - fakeram7_256x32
     - 4 per engine
     - the same
     - two values
   * - levels
     - fakeram_256x64
     - 4 per color space
     - a ring of 1,024 words, one unit and a third
     - four 16-bit levels
   * - reconstruction
     - fakeram7_256x34
     - 4 per color space
     - one unit, as a ring
     - three 11-bit samples of one component, and one 12th bit

A group of four macros can serve four accesses a cycle, one for each macro. The
table below gives the accesses that each macro of a group serves in a phase of
256 cycles for a 32x32 unit, against a limit of 256.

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
     - 256 reads, every cycle
   * -
     - IR2 (distortion)
     - 256 reads, every cycle
   * - forward transpose
     - row pass, column pass
     - 128 writes, 128 reads
   * -
     - switch between passes
     - up to one access every cycle (2 writes and 2 reads a cycle)
   * - inverse transpose
     - column pass, row pass
     - 128 writes, 128 reads
   * - levels
     - forward column pass
     - 64 writes
   * -
     - levels output
     - 64 reads
   * - reconstruction
     - IR0, IR1
     - 85 or 86 writes
   * -
     - IR2
     - 85 writes and 171 reads, every cycle
   * -
     - reconstruction output (chosen space)
     - 256 reads, every cycle

The original and reconstruction groups are full in some phases, so their
word-to-macro maps must keep those cycles free of bank conflicts. Pixel (x, y)
of a unit lies in original macro x mod 4. A unit's input is complete before its
first row pass starts, because a bank can't take the input's writes and four
reads at once, and the next unit's input goes to the other bank meanwhile. A
unit's bank is free once its distortion is summed (cycle 2,600), long before
the unit two places later needs it (cycle 3,072).

The reconstruction is stored by component, because components leave the
inverse engine one after the other and the macros have no write mask. A 32x32
unit gives 341 full words and one sample over in each component, and the three
samples over are held in registers. During the last inverse row pass,
components 0 and 1 are read back (2.67 words a cycle) while component 2 is
written (1.33), and both distortions are summed there. The original pixels are
read again from the unit's original bank at the same time.

YCgCo-R samples need 12 bits, which three to a 34-bit word can't hold. The low
11 bits of each sample stay in the word, bit 33 holds the 12th bit of the
word's first sample, and a flop array of 2 x 1,024 bits, addressed like the
macros, holds the 12th bits of the other two (Ibisbill-ACT design review, R3).

Order and the queued select
---------------------------

Units leave both links in the order they entered. The decision registers both
costs and computes the select in one cycle, and the select is written into two
queues of two entries, one next to the levels read path and one next to the
reconstruction read path. A later unit's decision therefore never changes the
color space of a unit that is still being sent (Ibisbill-ACT design review,
R2). A unit's last inverse row pass starts only when the unit has reserved an
entry in both queues (Ibisbill-ACT design review, S2), so its select always
finds room. It also waits until the previous unit's last reconstruction read
has been issued and its inverse lifting has finished (S3 of the same review).
Then its first chosen word can reach the intra port within 8 cycles of its
last reconstructed sample entering the distortion sums.

A unit's reconstruction writes never overtake the previous unit's output reads.
When they would, the inverse engine stalls and the output keeps the memory
(Ibisbill-ACT design review, R11). The levels ring works the same way. A
stalled entropy coder stalls the forward and inverse chain once the ring is
full, and the input stops taking beats soon after.


Throughput and the decision loop
================================

At LANES = 4 the block codes a 32x32 unit every 6,144/LANES = 1,536 cycles in
steady state, which is 2/3 pixel a cycle or 1.0 Gpixel/s at 1.5 GHz. 4K at
120 frames a second (3840 x 2160, 4:4:4) needs 0.995 Gpixel/s. The rate target
applies to 32x32 units. The workload run of the testbench (test=workload)
measures it and prints ``FIGURE unit_cycles`` and ``FIGURE lanes``.

Units from two CTU rows alternate, and a row's next unit enters only after the
last reconstructed word of that row's previous unit has been accepted at the
intra port. The rate assumes that the prediction stage turns around in 128
cycles, from that word's acceptance to the row's next first beat. A unit must
therefore go from its first residual beat to its last reconstructed word within
two unit periods less 128 cycles.

.. list-table:: Decision loop, 32x32 at LANES = 4
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - first residual beat
     - 0
   * - last residual beat (768 beats)
     - 768
   * - R0, C0, R1, C1, R2, C2
     - 768 to 2,304
   * - last inverse row pass, with the lag of about 40
     - 2,304 to 2,600
   * - first chosen word at the intra port (8-cycle limit)
     - 2,608
   * - last of 256 reconstruction beats, a few cycles yielded to the next
       unit's writes
     - about 2,870
   * - prediction turnaround
     - 128
   * - next unit of the same row due
     - 3,072

That leaves about 70 cycles of margin, which the engines' real latency uses up
first. The 8-cycle limit runs from the cycle in which a unit's last
reconstructed sample enters the distortion sums to the cycle in which its first
beat is presented on the intra port (rec_valid with rec_first). An assertion in
the RTL checks it.

The levels leave four a cycle in 768 beats, while the next unit's levels are
written into the freed part of the ring. The reconstruction leaves four pixels
a beat in 256 beats, a third of the levels' time, and that is why the intra
port is 132 bits wide.

Smaller units meet the same loop with a fixed pipeline latency that is a larger
share of their period, so they can't reach LANES/6 pixels a cycle (Ibisbill-ACT
design review, R8). The engine bound below is 6 · W · H / LANES. The sizes run
of the testbench (test=sizes) prints the cycles per unit for each size.

============  ============  ===============================
Unit          Engine bound  Measured cycles per unit
============  ============  ===============================
4x4           24            measured: see runs/
8x8           96            measured: see runs/
16x16         384           measured: see runs/
32x32         1,536         measured: see runs/
other W x H   1.5 · W · H   measured: see runs/
============  ============  ===============================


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
units in flight on each bank.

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

The logic is estimated at 80,000 cells, about 13,000 um² with scan flops, the
clock tree and repair buffers (0.16 um² a cell on average). With 17,240 um² of
macros that is 30,240 um², and at 56% utilization a core of 54,000 um². At
1.6:1 (width to height) the core is 294 x 184 um. The outline is refit to the
measured cell area at RTL freeze, with the same utilization and aspect ratio.

==========================  ===========================
Item                        Value
==========================  ===========================
macro area                  17,240 um²
logic area, estimate        13,000 um²
core area at 56%            54,000 um²
core outline at 1.6:1       294 x 184 um
measured cell area          measured: see runs/
refit outline               measured: see runs/
==========================  ===========================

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

Each group of four macros stands as two columns of two, with its pin edge (all
pins lie on one 42 um edge, on M4) facing the logic that owns it. Every macro
has VDD and VSS straps on M4 along its top and bottom edges, so two abutted
macros would leave 0.048 um between straps against a rule of 0.072 um
(Ibisbill-ACT design review, R7). Stacked macros therefore stand on a pitch of
156 rows (42.12 um), which leaves 0.12 um between them and keeps both on the
row grid.

A stack of two is 84.12 um high, so the two halves take 168.24 um of the 184 um
core height, and 15.8 um remain for the halos and the channel between the
halves. Across a half, the groups are 17.86, 16.72, 33.44, 16.72 and 17.86 um
wide, which takes 102.6 um of the 294 um width and leaves 191 um for the logic
between and beside them. The macros block M1 to M4, so signals cross them on
M5 to M7.

Pins
----

======  ========================================  =====  ============
Side    Interface                                 Pins   Edge (um)
======  ========================================  =====  ============
west    res\_                                     65     184
east    lvl\_                                     77     184
north   rec\_                                     144    294
south   clk, pclk, rst_n, presetn, apb\_, scan\_  123    294
======  ========================================  =====  ============

The pins sit on M4 on the east and west edges and on M5 on the north and south
edges, with a track pitch of 0.048 um, so pin room is no constraint. The rec\_
pins are kept together as one group on the east part of the north edge, near
the output sequencer, with their flops next to them, because rec_ready must reach the load enables of all 143
rec\_ output flops within the intra-port budget below.

Power grid
----------

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps
(over the macros too, to reach their M4 supply pins), and M8 and M9 straps of
about 1.6 um on a 4 um alternating pitch, with the block's supply pins on M9.

The macros take 88 mW by the estimates of 3 mW for each 256x64 and 2 mW for
each other macro, and the logic about 85 mW. About 175 mW over 0.054 mm² is
3.2 W/mm². With M8 and M9 at 0.01 ohm/um, the top mesh alone drops 0.73% at a
feed pitch of 50 um per net, 1.76% at 70 um and 4.3% at 100 um (Ibisbill-ACT
design review, R6). Feeding at the usual bump pitch of 130 to 150 um would give
8 to 12%, far over the limit of 2% per rail. We therefore assume a 5 x 3 array
of feeds for each net on M9, at a pitch of 60 um or less. That puts the top
mesh between the review's figures for 50 and 70 um and leaves the rest of the
2% for M1 to M6 and the vias. Centred
on the core, a 5 x 3 array at 60 um spans 240 x 120 um and leaves 27 um to the
east and west edges and 32 um to the north and south edges, about half a
pitch. The same points are the sources of the drop analysis, and the
integration notes carry them as a requirement on the chip grid. The grid is
analysed on the floorplan with the macros' power before placement, and the
static drop is judged from these feed points only, never from feeding every
strap.


Timing budgets
==============

The clock is 666.7 ps with 20 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% derate on cells and nets. A pipeline stage holds about 20
levels of simple logic, one 16x16 multiply or one 40-bit add. Setup is judged
at SS (0.63 V, 100 C), hold at SS and FF.

The SRAMs have only a typical view. Its clock-to-output delay is 218 ps, and
with 10% derate it is 240 ps, which leaves about 380 ps to a capture flop next
to the macro. Their inputs need 50 ps of hold, which we meet by clocking the
macros early on the tree rather than with strings of hold buffers. Figures
that rest on this view are estimates.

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
rec_ready to 143 load enables and their setup. The output flops take rec_ready
directly on their load enables, and ready is registered only on its way back
into the read pipeline, with a two-entry skid buffer in front of the output
register (Ibisbill-ACT design review, S1). The levels link is built the same
way.

The select cycle holds two registered 40-bit costs, the sign of their 41-bit
difference, and the fanout to the two select queues. It keeps at least 80 ps of
setup slack in this revision, because ECO-1 adds a third operand (λ >> 4) in
front of the compare, and its cells go into free space near the decision, with
longer wires than the placed logic.


ECO provisions
==============

ECO-1 (YCgCo-R only when cheaper by more than λ/16, ties to RGB) lands on the
select. ECO-2 (saturation at ±32,767 and a sticky status bit) lands on the
quantizers' output stage and STATUS bit 1, which reads 0 in this revision. The
base keeps timing margin and free area at both places and keeps the quantizers'
full value on a register boundary. Each ECO is a script on the routed database
that adds at most 300 cells and moves at most 2% of instances, with any new
flop on an existing clock leaf and in an existing scan chain.


Size
====

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Unit
     - Estimate (cells)
     - Measured (cells)
   * - 4 transform engines
     - 52,000
     - measured: see runs/
   * - quantizers and dequantizers
     - 6,000
     - measured: see runs/
   * - lifting, forward and inverse
     - 1,500
     - measured: see runs/
   * - distortion and rate
     - 5,500
     - measured: see runs/
   * - decision and output sequencers
     - 4,000
     - measured: see runs/
   * - memory wrappers, bank control, input packer
     - 5,000
     - measured: see runs/
   * - APB bridge, registers, two table banks, resets
     - 4,000
     - measured: see runs/
   * - YCgCo-R 12th-bit flop array
     - 4,500
     - measured: see runs/
   * - total
     - about 82,500
     - measured: see runs/

LANES is fixed from the first synthesis. If the count is then far from 80,000,
the planned size is corrected here rather than padded or cut (Ibisbill-ACT
design review, R9).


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
test=backpressure  random and held ready on both links, both stalled at once
test=mixed         a 32x32 unit followed by smaller units of the other row
test=settings      staging and commits at many offsets, pending commits,
                   every register, other offsets
test=resets        each reset alone and both, at the minimum length, in
                   mid-traffic and across an APB transfer
=================  ===========================================================

The RTL asserts the 8-cycle limit and that reconstruction writes never overtake
output reads. The results are recorded in runs/.
