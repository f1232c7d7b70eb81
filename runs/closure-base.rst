Closure of the base revision
============================

The routed layout of commit ``b27bc06`` (run D of the run record "Routed layout for the whole
sign-off run") failed only sign-off's setup at SS, by 5.0 ps on 13 endpoints, and kept 17.8 ps on
the select cycle against the plan's 80 ps. This record covers the fixes of each class, the layouts
E to I that followed, the first ECO-1 trials that decided the select margin, and the split of
CI's sign-off runs. The layouts ran at eight threads, the sign-off runs on a shared machine.

Intra port and levels port
--------------------------

rec_ready reached the output buffer's count and, through it, the scheduler, on top of the input
buffer at its pin, inside the 234 ps that the block has. The output links are now a FIFO, a head of
two entries and the output flops. The FIFO moves an entry into the head whenever the head is not
full, which it decides from registers alone, so rec_ready drives only the output flops' load
enables and the head's own state (commit ``6c3e1dd``, the same for lvl_ready). The placement sets
out the 429 rec\_ and head flops in rows under the rec\_ pins before global placement (commit
``e0f686c``). Layout E placed the head entries in the rows nearest the pins, by name, and its worst
paths were then rec_data flops to their pins. Layout F puts the flops that drive the pins nearest
them (commit ``626d25b``).

Lane sums
---------

In run D the launch of the coefficient registers and the capture of the group sums sat on two clock
gates, 59 ps apart after derate in the worst path. The coefficient tables and the group sums now
share one gate (commit ``3f64bf1``). The group sums thereby also load in cycles that take a vector
into an idle compute register, and the assertion lane_sums_from_beats checks that no lane total
ever takes such a load.

==============================  ===========  ===========  ===========
Item                            Run D        Layout E     Layout F
==============================  ===========  ===========  ===========
flow setup WNS at SS            -8.4 ps      +2.3 ps      +6.3 ps
flow hold WNS at FF             +3.7 ps      +5.2 ps      +6.8 ps
cells after layout              144,108      145,386      141,252
hold cells, clock tree stage    6,914        5,910        5,432
hold cells at SRAM inputs       466          577          419
router violations               0            0            0
==============================  ===========  ===========  ===========

Sign-off's slack and electrical checks on layout F (``signoff run --only slack,electrical``, three
jobs, 27 minutes)::

  setup_slack_func_SS_ns 0.012742   hold_slack_func_FF_ns 0.006371   setup_slack_shift_SS_ns 0.089297
  fail pending/setup/func/SS: nothing fails under the pending row ibisbill_act:slack:setup/func/SS: remove the row
  fail port_buffers: 1 ports meet logic with no buffer or pad between: res_header[3]

Setup is met at SS with 12.7 ps, and the pending row was removed. The electrical miss came from the
placement's setup repair, which had removed the input buffer of res_header[3] and hung an adder's
carry input on the pin. The nets from the input pins to their buffers are now marked do-not-touch
right after the buffers are placed (commit ``b0898f5``); a repeat of the repair stage on layout F's
global placement then left one buffer on every input pin.

Select margin and the first ECO-1 trials
----------------------------------------

ECO-1 adds λ >> 4 to the YCgCo-R cost before its register, so the select logic stays as it is. The
trials took the patched RTL through synthesis, took the changed cone (exactly the 40 cost_ycgco
bits, found by comparing every changed endpoint on 4,096 random patterns) into the routed database
of run D, swept the old cone, and placed and routed incrementally. Timing is the flow's own
extraction at SS.

============================  ===========  ===================  ======================  ==================
Item                          Run D        Trial 1 (repaired)   Trial 3 (within limit)  ECO-1 stage
============================  ===========  ===================  ======================  ==================
cost stage setup              +13.5 ps     +6.7 ps              -57.6 ps                -0.3 ps
select cycle setup            +12.4 ps     +1.7 ps              -0.2 ps                 -0.7 ps
cells added                   n/a          410                  285                     286
cells removed                 n/a          105                  87                      87
instances moved               n/a          20 of 158,145        0                       13 (0.008%)
sign-off setup at SS          -5.0 ps      not run              not run                 -5.4 ps
============================  ===========  ===================  ======================  ==================

Trial 1 repaired the new cone on global-route estimates, which bought 110 buffers and put the ECO
over its limit of 300 cells. Trial 3 sized the cone on the start database's parasitics and took no
buffer. The select cycle lost 10 to 13 ps in both, although its logic is unchanged, because the new
cone's enable muxes also load the cost registers' outputs. The specification now drops the 80 ps
select rule and asks for 20 ps on both the cost stage and the select cycle, which covers a repaired
cone, and ``check_decision_margin`` measures it (layout F: cost stage +43.9 ps, select cycle
+47.3 ps, flow extraction at SS). A cone within 300 cells needs a cheaper form of the bias, which is
part of the ECO-1 work.

The ECO-1 stage as committed (``make eco1-layout eco1-count``, four threads) re-uses nets of the old
cone and rewires old gates of the same function, and repairs the touched nets once more on
extracted wires. It stays within both limits, and sign-off's slack on it misses only where run D
did, at rec_ready, by 5.4 ps on 15 endpoints (run D: 5.0 ps on 13). Its own check of cells and
moves fails on its bad case (301 cells, 3% moved) as it must. The patched netlist is proved equal to
the patched RTL, and the routed ECO netlist equal, register by register, to the base netlist with
the same cone, but the last link to the patched RTL ran out of its 30-minute budget, so that proof
is open. ECO-2's stage has not run.

SLVT share and layout H
-----------------------

Layout G is layout F with the input pin nets left alone, built by CI's rehearsal of commit
``b0898f5``. It met setup in the flow (+1.2 ps) but held 32.04% SLVT cells, and the own check
failed::

  FAIL slvt_share: 45636 of 142426 cells, 32.04% (limit 32.0%)

The repair on the global routes, whose estimate read -73 ps before repair, had swapped 24,603 cells
to SLVT (layout F: 23,700). From commit ``69346b1`` that repair keeps each cell's threshold, and
only the repair on the routed wires may swap to SLVT; it swapped 182 cells in layout H.

==============================  ===========  ===========
Item                            Layout G     Layout H
==============================  ===========  ===========
flow setup WNS / TNS at SS      +1.2 / 0     -0.6 / -1.3 ps
flow hold WNS at FF             +6.3 ps      +6.8 ps
cells after layout              142,426      144,145
SLVT share                      32.04%       17.1%
hold cells, clock tree stage    n/a          6,666
hold cells at SRAM inputs       n/a          455 at 429 pins
global route overflow edges     n/a          2,357
router violations               0            0
flop skew at SS                 n/a          35.2 ps
SRAMs against the flop mean     n/a          12.7 ahead to 26.0 behind
utilization after layout        n/a          59.68%
==============================  ===========  ===========

Layout H was the base revision's layout until layout I. CI's rehearsal of commit ``d7e664e``
rebuilt it from a clean clone, and sign-off's slack check on it passed all 36 items::

  PASS  slack        36 of 36 items passed, 1432 s
  setup at SS func +3.2 ps (u_forward_ycgco compute_odd to u_lane_1 group_sum), shift +79.9 ps
  hold at FF +6.5 ps func, +5.4 ps shift; TT +12.2 ps

The worst setup paths are the compute registers into the group sums, which launch on the compute
gate and capture on the lane gate: the next place to look if the lane sums miss again. Without the
SLVT swaps, the decision's stages lost their room: ``check_decision_margin`` gives the cost stage
9.2 ps and the select cycle 2.9 ps against 20 ps, which signoff/pending lists as decision_margin.

Layout I: the decision margin
-----------------------------

Layout H left the decision's cost stage 9.2 ps and its select cycle 2.9 ps, because repair had
nothing to aim at on them once the global-route swaps to SLVT were gone. From commit ``e5e5aaa``
every setup repair of the flow (placement, clock tree, global route and routed wires) sees the
20 ps that the specification keeps there, and 5 ps more for the gap between repair's wire
estimates and extraction, as setup uncertainty on the clock pins of the cost registers and the
select queues' entries (84 pins). The stage checks that the decision slack moves by exactly that
much, because a pin's uncertainty replaces its clock's 20 ps rather than adding to it::

  decision margin: 25.0 ps over the clock's 20.0 ps on 84 clock pins, worst decision slack 29.1 ps, 4.1 ps with it

The rest of the block was repaired as before, and layout I came out better than H on every figure
(flow of commit ``e5e5aaa``, eight threads; the base synthesis is unchanged)::

  PASS cost_margin: 29.1 ps (at least 20.0), u_core.u_sse_rgb.sum[20]$_DFFE_PP_/QN to u_core.u_decision.cost_rgb[39]$_DFFE_PP_/D
  PASS select_margin: 45.1 ps (at least 20.0), u_core.u_decision.cost_rgb[0]$_DFFE_PP_/QN to u_core.u_select_recon.entry_second$_DFFE_PP_/D

==============================  ===================  ===================
Item                            Layout H             Layout I
==============================  ===================  ===================
cost stage / select cycle       9.2 / 2.9 ps         29.1 / 45.1 ps
flow setup WNS / TNS at SS      -0.6 / -1.3 ps       0.0 / 0 ps
flow hold WNS at FF             +6.8 ps              +5.5 ps
cells after layout              144,145              142,065
SLVT share                      17.1%                17.36%
hold cells, clock tree stage    6,666                4,850
hold cells at SRAM inputs       455 at 429 pins      393 at 374 pins
global route overflow edges     2,357                2,419
router violations               0                    0
flop skew at SS                 35.2 ps              44.8 ps
SRAMs against the flop mean     12.7 ahead to 26.0   8.9 ahead to 24.9
                                behind               behind
utilization after layout        59.68%               59.49%
sign-off setup at SS func       +3.2 ps              +3.2 ps
sign-off hold (worst)           +5.4 ps (FF, shift)  +5.1 ps (FF)
==============================  ===================  ===================

Sign-off's slack and electrical checks on layout I (``--only slack,electrical``, four jobs, on the
build of commit ``e5e5aaa``) passed::

  PASS  electrical   13 of 13 items passed, 683 s
  PASS  slack        36 of 36 items passed, 685 s
  setup/func/SS 0.003199 ns, u_core.u_quantizer_ycgco.shift_2[3]$_DFFE_PP_/QN to u_core.u_quantizer_ycgco.level_full[3]$_DFFE_PP_/D
  hold/func/FF 0.005061 ns, res_data[13] to u_core.u_input_packer.held_blue[13]$_DFFE_PP_/D

The worst setup path moved from the lane sums to the YCgCo-R quantizer's last stage, which is where
ECO-2 takes the upper level bits from. decision_margin left signoff/pending with commit
``06cc831``, which leaves the list empty.

CI
--

Run as one sign-off run, the routed checks took 63 minutes of CI's 77, because the wire check's
tiles and the constraint audits ran one after another behind the timing sessions. The checks now
run as separate sign-off runs side by side. On a shared machine (load about 13) the split gave
macros and grid 344 s, routing 1,995 s, and slack with the constraint audits 3,187 s. CI's
rehearsal of commit ``d7e664e`` on a clean clone then had every other check done about 41 minutes
after its start (mutants at 23, slack at 24 and routing at 30 minutes after a 12-minute flow), but
its routed constraint audits ran on for 50 minutes more and were stopped, so CI leaves those to the
whole run (commit ``d26c3fc``) and judges the constraints on the placed DEF in the early run.

That rehearsal also failed the scan shift, on chain 3 in both phases::

  chain  3 clk  length 1526 inversion 0 phase both bits  257 FAIL 140 wrong, the pattern leaves after 1525 shifts with inversion 0

The gate-level runs have no delays, and a flop behind more clock-tree deltas than its neighbour in
the chain took the neighbour's new value. With 10 ps at every flop output of the cell models
(commit ``30d23c4``) all 32 chain checks pass on the same netlist, and the start-state check of
the random-start runs samples at 50 ps (commit ``84be5f0``). ``make -k equiv-final own-checks`` on
that commit, on the build of the rehearsal, passed every own check and bad case in 252 s.

A rehearsal of ``.ci/run`` on a clean clone of commit ``eb41d10`` (layout J, empty HOME) passed
in 1,148 s, 19 minutes. Its layout stages took 231 s in all, where the rehearsal of ``d7e664e`` had
spent about 12 minutes on the flow, so most of the gain is the speed of the machine, not a change to
CI. The routed timing run took 623 s, the wire check 874 s and the mutants 930 s.
A rehearsal of commit ``fecc3f9``, after the ECO merges, passed in 1,231 s with ECO runs beside it.

What was not run
----------------

The ECO-1 trials ran on run D's database, not on layout H's or I's. No whole CI rehearsal was made after
commit ``d7e664e``; the simulation targets that changed were run again as above.

Whole sign-off runs
-------------------

``signoff run -j 6 --record`` on layout H, on the build of CI's rehearsal with the commit
``84be5f0`` checked out, had passed 21 checks after 74 minutes, with none failed, when it was
stopped with the session. ir, rtl, routing, drc, mutants and antenna had not ended, so that run gave
no verdict.

``make signoff`` (``SIGNOFF_ARGS="-j 6 --record"``, four make jobs) from a clean clone of commit
``06cc831`` rebuilt everything to layout I, ran the own checks and then the whole sign-off, in 60
minutes in all. It gave the first verdict of the block::

  PASS  slack        36 of 36 items passed, 1148 s
  PASS  ir           2 of 2 items passed, 1762 s
  PASS  drc          3 of 3 items passed, 2601 s
  PASS  routing      6 of 6 items passed, 2736 s
  PASS  mutants      2 of 2 items passed, 2748 s
  PASS  rtl          7 of 7 items passed, 3235 s
  SIGNOFF PASS ibisbill_act: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  drop/VDD 1.8851 % (at most 2), 13.2 mV at u_core.u_original_store.gen_bank[1].gen_macro[1].u_sram.macro
  drop/VSS 1.9627 % (at most 2), 13.7 mV at u_core.u_original_store.gen_bank[1].gen_macro[0].u_sram.macro

The 28 checks that passed were lock, size, structure, bench, design, crossings, placement,
coverage, grid, equiv, lvs, electrical, parasitics, slack, corners, power, gatesim, macros, ir,
exceptions, constrained, clocks, sdc, drc, routing, mutants, rtl and goals. Antenna has nothing to
judge, because the kit has no antenna rules, and the others listed have nothing configured. The
figures went to runs/signoff.csv. signoff/pending was empty.

The static drop passed, but VSS kept only 0.04 points below the 2% limit, at the SRAMs of the west
column, which lie 28 um from the first column of feeds and draw their current along M8.

Static drop and layout J
------------------------

In the whole run on layout I the worst drop on both rails was at the four SRAMs of the west column
(x = 2 to 11 um), 1 to 3 mV worse than the logic around them. The first column of feeds stands at
x = 28 to 36 um, so the west edge is fed from one side only and its current runs west along the M8
straps. The 16 x 16 um feeds are the chip's, so the fix went into the block's top straps.

The grid script placed each M6 pair 0.8 um off the middle of the gap between M8 straps, because it
took pdngen's offsets for strap edges where they are centres. Wider M8 straps then came near the
pairs, and from 1.75 um on the VDD stacks from M5 to M8 were all lost (a scratch grid at 2.0 um had
25 VDD shapes on M6 where the grid has 3,025). With the pairs centred, straps up to 2.0 um keep all
3,000 stacks of each net. The floorplan drop (``make layout-grid-drop``, the plan's power) gave:

=========================================  ========  ========
Top straps                                 VDD drop  VSS drop
=========================================  ========  ========
1.6 um, pairs off centre (layout I)        0.99%     1.19%
1.7 um, pairs off centre                   0.97%     1.16%
1.7 um, pairs centred                      0.91%     1.18%
1.8 um, pairs centred (layout J)           0.88%     1.13%
2.0 um, pairs centred                      0.82%     1.07%
=========================================  ========  ========

A trial with 1.7 um straps placed 50 nm lower fitted one more VSS strap at the top edge of the core
and read 0.93% on VSS, but it moves every strap off the feed points, so it was not taken. 1.8 um
stays clear of the 2.0 um width limit of M8 and keeps the 1.0 um wide-metal spacing. The
straps' centres and the feed points are unchanged (signoff/ibisbill_act.sources.toml is written
again unchanged). Layout J is the flow of commit ``30fbebf``. Sign-off's slack, electrical and ir
checks on it (``--only slack,electrical,ir``, six jobs) passed::

  PASS  electrical   13 of 13 items passed, 917 s
  PASS  slack        36 of 36 items passed, 919 s
  PASS  ir           2 of 2 items passed, 1501 s
  drop/VDD 1.7249 % (at most 2), 12.1 mV at u_core.u_original_store.gen_bank[1].gen_macro[1].u_sram.macro (6.625, 66.528)
  drop/VSS 1.8106 % (at most 2), 12.7 mV at u_core.u_original_store.gen_bank[1].gen_macro[0].u_sram.macro (6.625, 22.944)
  setup/func/SS 0.002309 ns, u_core.u_forward_ycgco.compute_odd[3][0]$_DFF_P_/QN to u_core.u_forward_ycgco.g_two_phase_lanes.u_lane_1.group_sum[1][13]$_DFF_P_/D
  hold/func/FF 0.006163 ns, apb_pstrb[0] to u_apb_slave.req_strb[0]$_DFFE_PP_/D

The new M7 pads of the stacks moved the routing, and the repair came out a little differently:

==============================  ===================  ===================
Item                            Layout I             Layout J
==============================  ===================  ===================
static drop VDD / VSS           1.89 / 1.96%         1.72 / 1.81%
sign-off setup at SS func       +3.2 ps              +2.3 ps
sign-off hold (worst, FF)       +5.1 ps              +6.2 ps
flow setup WNS / TNS at SS      0.0 / 0 ps           0.0 / 0 ps
flow hold WNS at FF             +5.5 ps              +6.2 ps
cost stage / select cycle       29.1 / 45.1 ps       32.9 / 39.8 ps
cells after layout              142,065              144,463
SLVT share                      17.36%               16.91%
hold cells, clock tree stage    4,850                4,848
hold cells at SRAM inputs       393 at 374 pins      386 at 368 pins
global route overflow edges     2,419                2,443
router violations               0                    0
flop skew at SS                 44.8 ps              42.3 ps
SRAMs against the flop mean     8.9 ahead to 24.9    8.5 ahead to 24.2
                                behind               behind
utilization after layout        59.49%               59.75%
==============================  ===================  ===================

``make signoff`` from a clean clone of commit ``6a5d774`` (same settings as above) rebuilt layout J,
ran the own checks and the whole sign-off in 50 minutes, and passed again::

  PASS  slack        36 of 36 items passed, 1061 s
  PASS  ir           2 of 2 items passed, 1668 s
  PASS  routing      6 of 6 items passed, 2505 s
  PASS  drc          3 of 3 items passed, 2600 s
  PASS  rtl          7 of 7 items passed, 2614 s
  PASS  mutants      2 of 2 items passed, 2674 s
  SIGNOFF PASS ibisbill_act: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  drop/VDD 1.7249 % (at most 2), 12.1 mV at u_core.u_original_store.gen_bank[1].gen_macro[1].u_sram.macro
  drop/VSS 1.8106 % (at most 2), 12.7 mV at u_core.u_original_store.gen_bank[1].gen_macro[0].u_sram.macro

Its figures are those of the checks on the flow's build above (setup +2.3 ps, hold +6.2 ps, 144,463
cells, 0 router and 0 DRC violations, 341.5 mW on the workload run), and runs/signoff.csv holds them.
This is the base revision's sign-off.

