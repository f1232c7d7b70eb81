================================
Ibisbill-ACT integration notes
================================

Ibisbill-ACT is delivered as one hard block, closed flat in ASAP7, and the chip
places one instance in each of its two encoder cores. The two instances are
identical (the same GDS, LEF, Liberty views and netlist) and share no signal.
Each has its own clocks, resets, APB slave, scan pins and power feeds. The
block decodes 12 bits of APB address, so each instance needs a 4 KB window in
the chip's APB map.

The hand-off views are built by ``make handoff`` from the routed database into
build/handoff/, one folder for each revision, and are never committed. The
ports and registers are specified in Ibisbill-ACT interface, and the block's
function, floorplan and budgets in Ibisbill-ACT specification.

==========================  ==================================================
View                        Contents
==========================  ==================================================
ibisbill_act.gds            the routed block, cells merged, SRAMs as abstracts
ibisbill_act.lef            abstract: pins, supply pins on M9, blockages over
                            the whole outline on M1 to M9
ibisbill_act.v              netlist without supply pins, taps and fill
ibisbill_act.pg.v           netlist with supply pins, taps included
ibisbill_act.func.sdc,      constraints of each mode, with propagated clocks
ibisbill_act.shift.sdc      and the port delays counted from the mean clock
                            arrival at the block's registers
ibisbill_act.SS.lib,        timing model of each corner, written in a session
ibisbill_act.TT.lib,        with that corner alone and without the port
ibisbill_act.FF.lib         driver, so that the chip's own driver counts once
ibisbill_act.SS.spef,       parasitics of the routed block. ASAP7 has one set
ibisbill_act.TT.spef,       of extraction rules, so the three files hold the
ibisbill_act.FF.spef        same values
==========================  ==================================================


Outline and routing
===================

The outline was fixed at RTL freeze from the netlist of commit ``ecce5e2``, at
56% utilization on a 1.6:1 rectangle (Ibisbill-ACT specification, Floorplan),
and later netlists keep it.

=======================  ====================================
Item                     Value
=======================  ====================================
core                     323.298 x 201.960 um (1.6008:1)
die                      327.618 x 206.280 um (2.16 um margin)
signal layers            M1 (cell pins) and M2 to M7
power layers             M8 and M9
supply pins              M9
=======================  ====================================

The block uses every layer up to M9, so the chip routes no signal over it.


Power
=====

The block's static drop is held to 2% per rail only when each supply net is fed
on M9 at the stated sites, so the chip grid must provide them:

- 48 feed sites on a grid of 12 columns and 4 rows over the core (a pitch of
  26.9 x 50.5 um), VDD and VSS alternating along every row and column, so
  each net has 24 feeds and no two feeds share a site,
- each feed a bump of 16 x 16 um, centred on its site, with its via array down
  to the block's M9 straps of its own net (two straps under each site),
- a connection at every one of these sites, with none left open.

The site centres, in die coordinates:

==========  ======================================================  ======================================================
y (um)      VDD at x (um)                                           VSS at x (um)
==========  ======================================================  ======================================================
27.405      15.631, 69.514, 123.397, 177.280, 231.163, 285.046      42.572, 96.455, 150.338, 204.221, 258.104, 311.987
77.895      42.572, 96.455, 150.338, 204.221, 258.104, 311.987      15.631, 69.514, 123.397, 177.280, 231.163, 285.046
128.385     15.631, 69.514, 123.397, 177.280, 231.163, 285.046      42.572, 96.455, 150.338, 204.221, 258.104, 311.987
178.875     42.572, 96.455, 150.338, 204.221, 258.104, 311.987      15.631, 69.514, 123.397, 177.280, 231.163, 285.046
==========  ======================================================  ======================================================

Each net's feeds are at most 60 um apart, and the array grows with the outline,
which is now fixed. The layout flow writes the sites (reports/grid_feed_sites.txt
of make layout-grid-drop) and the points on the straps under them, which are the
sources of the drop analysis and of sign-off.

The 2% is judged from these points. In a hierarchy the drops add, so the drop
of the chip grid up to the feed points is the chip's own share and must be
budgeted there, on top of the block's. The reasoning is in Ibisbill-ACT design
review, R6.

The plan's power estimate was about 175 mW for each instance: 88 mW of SRAMs
(3 mW for each 256x64 and 2 mW for each other macro) and about 85 mW of logic.
Sign-off's power check on the workload run reads 221.7 mW on layout N, of which
88 mW are the stated macro powers. Release 1.0, whose SRAMs were clocked in every
cycle, read 341.5 mW. The SRAM views are abstract and typical-only, so these
figures are estimates.

With that power, sign-off's static drop of the routed layout N is 1.20% on VDD
and 1.09% on VSS from the feed sites above (run record "Commit count, feed sites
and frozen ECO check").


Clocks and resets
=================

=======  ==============================  ==================  =================
Clock    func mode                       shift mode          Uncertainty
=======  ==============================  ==================  =================
clk      1.5 GHz (666.7 ps)              100 MHz             20 ps setup,
                                                             8 ps hold
pclk     100 MHz, asynchronous to clk    100 MHz             the same
=======  ==============================  ==================  =================

The block crosses between clk and pclk itself, so the chip needs no relation
between them. The block's clock insertion delay is in its Liberty views.

rst_n (core) and presetn (APB) are active low and may be asserted and released
asynchronously, since each is synchronized inside on its own clock. Each must
stay low for at least its minimum length in Ibisbill-ACT interface, Resets,
with both clocks running. A core reset returns every setting to its reset
value, so software reloads and commits its settings after one. An APB reset
alone leaves the core coding.


Ports
=====

Every port is assumed to be driven by BUFx4_ASAP7_75t_L and to load 10 fF. The
budget below is the share of the cycle that the chip may use outside the block,
counted from the mean clock arrival at the block's port flops.

=============================  =====  ==============================
Interface                      Side   Budget outside the block
=============================  =====  ==============================
residual in (res\_)            west   300 ps, in and out
levels out (lvl\_)             east   267 ps, in and out
intra port (rec\_)             north  433 ps, in and out
APB (apb\_)                    south  4 ns on pclk
clk, pclk, rst_n, presetn      south
scan (scan\_)                  south  4 ns in shift mode
=============================  =====  ==============================

The intra port leaves only 234 ps inside the block, because the predictor adds
and selects neighbors in the same cycle. Every output comes from a flop at its
pin, and lvl_ready and rec_ready go straight into flops.

The block codes one 32x32 unit every 3,072 cycles, 0.5 Gpixel/s at 1.5 GHz,
which covers 4K at 60 frames a second in 4:4:4 but not at 120. That rate
assumes that the prediction stage sends a row's next unit within 128 cycles
after the last reconstructed beat of that row's previous unit has been
accepted (Ibisbill-ACT specification, Throughput and the decision loop). The
intra port does not send a beat every cycle. A 32x32 unit's 256 reconstructed
beats take 431 cycles with rec_ready held at 1, and rec_valid falls between
beats (Ibisbill-ACT interface, Rates).


Scan
====

The block has full scan in 16 chains, stitched by the layout flow, each within
one clock domain. The chains run from scan_in[i] to scan_out[i].

===========  =====================================================
Pin          Use
===========  =====================================================
scan_en      shift enable, and test enable of every clock gate
scan_mode    1 in test, so that rst_n and presetn drive the
             internal resets directly
scan_in      chain inputs
scan_out     chain outputs
===========  =====================================================

In functional mode the chip ties scan_en and scan_mode to 0. Shift runs at
100 MHz on both clocks. ASAP7's scan flops have only an inverting output, so a
chain may invert. The chains are stitched again in every layout run, so their
lengths follow the netlist. In the first placement (the run record "First
placement of the full netlist"), 15 chains of 2,108 or 2,121 flops were on clk
and one of 90 flops on pclk. The layout run of the netlist at two lanes an
engine, with 22,964 scan flops against 32,744 at four lanes, stitched 14 chains
of 1,525 flops and one of 1,524 on clk, and one of 90 flops on pclk. Layout N,
the base revision of the release 1.2 candidate, has 15 chains of 1,525 flops on clk and one
of 90 on pclk. The ECOs put each new flop into an existing chain, so in the ECO
revision chain 4 has 1,543 flops, chain 5 has 1,526 and chain 9 has 1,526.


Programming
===========

Settings are written into staging registers and applied by a commit, which the
block executes when the table bank that it would overwrite is free. The block
has no interrupt, so software polls STATUS.

1. Read STATUS until COMMIT_PENDING (bit 0) is 0.
2. Write the settings that change: LAMBDA, QPOFF_RGB, QPOFF_YCGCO, RATE0_0 to
   RATE0_3 and RATE1_0 to RATE1_3, in any order.
3. Write 1 to CTRL.
4. Read STATUS until COMMIT_PENDING is 0. ACTIVE_BANK (bit 2) has then
   flipped, and every unit whose first beat is accepted from then on uses the
   new settings.

For example, to set λ to 80 and leave everything else:

====  =====  =======  ==========  ==================================
Step  Kind   Address  Data        Note
====  =====  =======  ==========  ==================================
1     read   0x008    0x00000000  no commit pending, bank 0 active
2     write  0x00C    0x00000050  λ = 80, staged
3     write  0x004    0x00000001  commit
4     read   0x008    0x00000004  executed, bank 1 active
====  =====  =======  ==========  ==================================

A commit waits while units that entered before the previous commit are still
summing their rates. With both output links ready this is at most about one
unit's loop, and longer while a link is stalled. A 32x32 unit takes 4,870 clk
cycles (3.2 us) from its first residual beat to its last reconstructed beat in
the workload run of the testbench. While it waits, writes to the staged settings and to CTRL
end with PSLVERR and change nothing, and they must be repeated afterwards.
Software can't choose the unit at which a commit applies while the residual
stream runs. To apply settings from a given unit on, the prediction stage holds
that unit's first beat until the commit has executed.


Sign-off state
==============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - base revision, layout
     - layout N (run record "Commit count, feed sites and frozen ECO
       check"), setup +6.1 ps and hold +6.7 ps at worst in sign-off's
       timing, 221.7 mW on the workload run
   * - base revision, whole sign-off run
     - SIGNOFF PASS on layout N, 28 passed (make signoff-base at commit
       38d8cdf, and make signoff on clean clones of e098dad and af0dc5f);
       its rtl check failed once on the same inputs (commit 3b6e7da) and
       stands on the 'tool:' row with the ECO revision's; release 1.1
       passed on layout M (commit a25ea00) and release 1.0 on layout J
       (commit 626b12b)
   * - ECO revision, layout
     - ECO-1 and then ECO-2 on layout N: 192 and 289 cells added, 8 and 8
       instances moved; setup at SS +1.5 ps in the flow after ECO-2
   * - ECO revision, whole sign-off run
     - SIGNOFF OPEN on layout N, 28 passed, rtl open (make eco-signoff at
       commit 3b6e7da): sign-off's rtl check can't settle layout N in either
       revision and stands on a 'tool:' row, with the equivalence checker's
       proofs of each ECO in its place. Setup +4.3 ps, hold +6.7 ps, 221.8
       mW, static drop 1.20% on VDD and 1.09% on VSS. Release 1.1's ECO
       revision passed (commit a25ea00)
   * - open items
     - signoff/pending: the rtl check of both revisions, on a 'tool:' row

Two revisions are delivered. The base revision is the RTL of the release 1.2 candidate, whose
SRAM clocks are gated, and layout N.
The ECO revision is the base with ECO-1 (YCgCo-R only when cheaper by more
than λ/16) and ECO-2 (levels saturated at ±32,767, STATUS bit 1 SATURATED)
applied as scripted edits of the routed database, with the same outline, pins,
SRAM places, power grid and clock tree, which sign-off's frozen check and the
own checks make eco1-frozen and eco2-frozen compare with the base. The hand-off views of each come from its own routed
database into build/handoff/base and build/handoff/eco (make handoff, or make
handoff-base and make handoff-eco). The pin map, port budgets and feed array
are the same for both, and the scan chains differ only in length (see Scan).

Firmware tells the revisions apart by the ID register: the base reads
0x41435401 and the ECO revision 0x41435402 (Ibisbill-ACT interface). ECO-1
alone changes no APB register, so a build with ECO-1 only would read as the
base. In the base revision STATUS bit 1 reads 0.

The sign-off command checks the testbench on the RTL and the netlists, coverage
and mutants, equivalence, clock-domain crossings, setup and hold in both modes
at SS and FF with extracted parasitics and 5% OCV, port budgets, slew,
capacitance and fanout, placement, routing, antennas, the power grid, static
drop, DRC and LVS. The project's own scripts add a scan shift through every
chain, four-state and random-start simulations of the routed netlist, the
decision margin, and the floorplan and scan targets.

These are not signed off:

- Sign-off's rtl check gives different verdicts on the same layout N and
  stands for both revisions on a 'tool:' row of signoff/pending. The
  equivalence checker's proofs of the synthesized, ECO and routed netlists
  stand in for it, so the ECO revision's whole run ends SIGNOFF OPEN.

- The block is 120,611 cells after synthesis at two lanes an engine, 1.5
  times the planned 80,000, above the 110,000 cells at which the sign-off
  command is said to fit this machine in one level; its whole runs did
  complete (Ibisbill-ACT design review, T1).

- The SRAMs are abstract views with a typical Liberty only. Their timing at SS
  and FF rests on a 10% derate of that view and is an estimate, and their
  power is the estimate above.
- The static drop is judged from the feed points above. It holds on the chip
  only when the chip grid meets the feed requirement, and the chip grid's own
  drop is not part of it.
- The 128-cycle turnaround of the prediction stage is an assumption of the
  rate, not a check.
