The block at two lanes
======================

These runs move the whole block from LANES = 4 to LANES = 2 and then cut area around and inside the
engines, up to the RTL of commit ``9830719``. Cells are counted as in the run record "First
synthesis of the whole block". ``make synth`` builds the flat netlist with the func constraints at
SS, LVT and SLVT, and ``make synth-units`` keeps every module apart to count the cells by unit.

Cause
-----

Run C of the run record "First synthesis of the whole block" gave 188,354 cells at LANES = 4. The
Ibisbill-ACT requirements ask for about 80,000, the specification's limit is 160,000, and the
sign-off command fits this machine up to about 110,000 cells in one level, so no whole sign-off run
could be made. The requirements accept other lane counts after trial synthesis, and the
specification allows 2 or 4 (Ibisbill-ACT specification, Transform engines and lanes). Two lanes
give the count nearest 80,000.

Fix
---

The package constant act_core_pkg::LANES is now 2, and it alone switches the block between 2 and 4.
The quantizers, rate sums and dequantizers run LANES wide, so their multipliers halve. The forward
feed, the level and reconstruction stores and both output links stay four samples wide behind small
width converters, which are plain connections at LANES = 4. Area was then cut one step at a time,
and a step stayed only when it paid.

==========================================================  =======  =========  ======  ========
Step (flat synthesis)                                       Cells    Registers  SLVT    Clock
==========================================================  =======  =========  ======  ========
LANES = 4, run C of "First synthesis of the whole block"    188,354  32,744     29.3%   -1 ps
LANES = 2, no cuts                                          148,155  30,094     22.2%   -12 ps
forward feed buffer 7 to 4 entries, rec\_ buffer 6 to 3     144,871  29,386     24.9%   -7 ps
distortion sums two lanes wide, one multiplier for λ · R    139,873  29,268     20.4%   0 ps
one write slot in each level store, lvl\_ buffer 4 to 3     138,695  28,753     26.2%   -29 ps
12th-bit array written a row at a time, a gate a row        134,104  28,727     23.3%   -8 ps
original pixels for the distortion read two cycles later    134,663  28,489     21.7%   -10 ps
leaner engines and three small cuts (commit ``9830719``)    123,173  22,904     26.7%   -4 ps
==========================================================  =======  =========  ======  ========

The clock column is synthesis's estimate of the miss of the 666.7 ps period after placement, clock
tree and repair. The last row is also what ``make synth`` gives on the committed RTL. A feed buffer
of three entries was tried and dropped, because the workload then took 3,348 cycles a 32x32 unit.

The engines were cut alone first, each synthesized with its four macros at 666.7 ps and SS. At
LANES = 2 a transpose word now holds one value, with no pair buffer and no ping-pong halves, the
rounding moved inside the lane sums, the output buffer holds LANES values an entry, and the forward
loader keeps 12 bits a sample. The plan's scheme stays at LANES = 4.

=========  ================  ================  ================  ================
Engine     LANES = 2 before  LANES = 2 after   LANES = 4 before  LANES = 4 after
=========  ================  ================  ================  ================
forward    21,124            17,518            29,211            28,554
inverse    19,440            16,585            27,275            26,938
=========  ================  ================  ================  ================

Registers at LANES = 2 fell from 3,835 to 2,438 in the forward engine and from 4,832 to 3,579 in the
inverse one. The plan's 13,000 cells an engine is out of reach with this lane model, because the 24
multipliers with their sums and coefficient tables take about 9,300 cells and the forward butterfly
about 3,200. Complemented registers, hand-written multipliers and multiplier trees, a two-stage
butterfly, narrower sum registers, one product a register and coefficients without their register
were tried and dropped.

Cells by unit
-------------

=====================================================  ===========  ===========  ===========
Unit group (``make synth-units``)                      LANES = 4    LANES = 2    LANES = 2
                                                       run C        no cuts      ``9830719``
=====================================================  ===========  ===========  ===========
4 transform engines                                    122,735      85,166       75,624
quantizers and dequantizers                            15,553       8,188        7,966
distortion and rate                                    8,936        8,322        5,445
decision and output sequencers                         8,506        8,441        5,458
stores, bank control, input packer, forward feed       23,851       23,531       20,374
12th-bit flop array (``u_recon_store_ycgco``)          9,847        9,881        4,621
APB slave, register file, resets                       3,568        3,595        3,627
top level of the core, width converters                144          413          1,069
total                                                  193,140      147,537      124,184
=====================================================  ===========  ===========  ===========

In the last build the forward engines are 19,638 (RGB) and 20,432 (YCgCo-R) cells and the inverse
engines 17,777 each, above the engine trials (17,518 and 16,585), whose netlists are optimised
alone. Outside the engines the block fell from about 62,400 to 48,600 cells between the two
LANES = 2 builds, most of it in the 12th-bit array (9,881 to 4,621), the distortion sums (3,506 to
1,944 each), the reconstruction output (3,648 to 2,059) and the decision (2,892 to 1,874).

From the reports
----------------

The flat synthesis of commit ``9830719`` (``build/synth/results.txt`` and ``cells.txt``)::

  cells 123173
  registers 22904
  area 34616.744
  slvt_percent 26.7

Its worst estimated paths, with slack after the layout estimate::

  u_core.u_forward_rgb.second_phase -> u_core.u_forward_rgb.u_lane_0.group_sum[1][25]   -3.7 ps
  rec_ready -> u_core.u_output_recon.u_buffer.count[1]                                  +11.6 ps
  u_core.u_output_recon.rec_valid -> rec_valid                                          +29.1 ps

``make equiv`` proved that netlist equal to the RTL. The testbench passed all 12 runs in Verilator
(``signoff run signoff/ibisbill_act.toml --only bench``)::

  PASS  bench        16 of 16 items passed, 151 s
  figures: bench_unit_cycles=3072 bench_lanes=2 rtl_simulation_s=22.084

The workload run prints, for a unit alone and then in the two-row loop::

  unit 0 row 0: first beat at 71, last reconstructed beat 4870 cycles later, YCgCo-R
  unit 2 row 0: first beat at 5069, last reconstructed beat 6016 cycles later, YCgCo-R
  FIGURE unit_cycles 3072
  FIGURE lanes 2

The same 12 runs pass with the constant at 4, at 1,536 cycles a unit and 2,884 cycles for a unit
alone. The testbench does not print how long a unit takes on the rec\_ pins, nor the cycles that the
assertion decision_loop counts, so both were counted by a monitor around the unchanged testbench in
a scratch build, over all 12 runs at each lane count. At LANES = 2 a 32x32 unit takes 431 cycles for
its 256 rec\_ beats with rec_ready held at 1 (263 to 268 at LANES = 4), and the first chosen beat
comes 7 cycles after the last sample enters the sums on every unit (6 at LANES = 4, limit 8). The
sizes run gives the cycles per unit of every size, which the specification lists. The engine's own
testbench passes at LANES = 1, 2 and 4, and its new assertions on transpose writes
(write_over_reads) and on the input range (input_range) each fail on a copy of the engine broken on
purpose. The workload, sizes and backpressure runs give the same figures at LANES = 2 on the RTL of
commit ``13024d2``, after the later timing fixes in the lanes, the distortion squares and the
output flops.

Not checked
-----------

No layout of the block at LANES = 2 belongs to this record, so the outline, the timing with a clock
tree, the SLVT share after repair, the scan chains and the margin of the select cycle for ECO-1 are
not given here. At 123,173 cells the block is still 1.54 times the planned 80,000 and about 12%
above the 110,000 at which a whole sign-off run is known to fit this machine, so that fit stays
open. Mutants, coverage and gate-level runs were not part of these runs, and the block at LANES = 4
was not synthesized again after the cuts.
