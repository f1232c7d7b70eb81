Commit count, feed sites and frozen ECO check
=============================================

Three faults of release 1.1 needed changes to the RTL, the flow and the ECO sign-off, so one new
layout of both revisions, layout N, was built. A commit that executed at a unit's first beat locked the
settings for good; the VDD and VSS feeds of the static drop stood on the same squares; and nothing
compared the ECO revision's macros and power grid with the base.

The commit count
----------------

The input packer stores the bank of a unit's first beat at that beat's edge, but raises unit_enter a
cycle later. The register file counted the unit in active_bank of that later cycle, which a commit at
the first beat's edge had already flipped. The unit was counted in the new bank and released from
its own when its rate sums ended, so the old bank's count wrapped from 0 to 15 and every later commit
waited for good, with every write to the staged registers and CTRL refused. In the same gap a commit
in the cycle after a first beat found the unit's bank free and copied the staged tables over it.

The register file now counts each unit in the active bank of the cycle before unit_enter, which is
the bank that the packer stored, and treats that bank as used in the unit_enter cycle (commit
``c063bc1``). The top-level testbench is locked, so the test is a unit testbench,
tb_act_commit_entry, with the packer and the register file connected as in the core. It sweeps the
commit's executing edge from three edges before to three after a first beat, for a commit that
executes at once, for one followed by a second commit while the unit is in flight, and for a commit
that waits for an earlier unit, and every case ends with a commit that must execute at once.

=======================================  ==============================================
Register file                            ``make unit-commit``, seeds 1 to 3
=======================================  ==============================================
before the fix (the bad case's sed)      FAIL, 199 to 203 failed checks in 21 cases
after the fix                            PASS, 21 cases, 28 units, 63 commits checked
=======================================  ==============================================

On the old register file the checks fired at offset 0 in all three forms and at offset -1 in the
waiting form. The waiting form at offset 0 is the only case that reaches a commit in the cycle right
after a first beat, which is where the tables were overwritten.

Feed sites
----------

grid_drop.tcl placed the VDD and VSS feeds on the same column and row centres, each reaching the
straps of its own net, so every VDD bump stood on the square of a VSS bump. The sites now lie on one
grid of 12 x 4 over the core, VDD and VSS alternating along every row and column, which keeps 24
feeds for each net and puts each feed on a square of its own (commit ``cacf913``). The integration
notes list the sites.

===========================================  ========  ========
Static drop                                  VDD       VSS
===========================================  ========  ========
floorplan, feeds on shared squares           1.04%     1.17%
floorplan, alternating sites                 1.00%     1.16%
routed, layout M, shared squares (1.1)       1.22%     1.05%
routed, layout N, alternating sites          1.20%     1.09%
===========================================  ========  ========

On layout N the worst VSS point is the west-column SRAM u_core.u_original_store.gen_bank[1].gen_macro[0]
(7.64 mV), and the worst VDD point the clock buffer clkbuf_4_7__f_clk in the north half (8.4 mV).

Frozen macros and grid
----------------------

The ECO configurations held only the pins, the outline and the clock tree. Signals route on M2 to
M7, so V7 to M9 carry nothing but supply, and both ECO configurations now list them under [frozen]
layers, so sign-off compares them with the base. The lower straps and rails share their layers with
signals, so an own check, ``scripts/check_frozen.py`` (``make eco1-frozen`` and ``eco2-frozen``),
compares every SRAM's master, status, place and orientation and every special wire and via of VDD
and VSS, with the via rules that they use. Its bad case, the base layout with one SRAM a site over
and one VDD wire 0.1 um longer, fails on both. On the ECOs of the second layout of this netlist the own
check passed (40 SRAMs, 293,813 supply statements, 15 via rules), and sign-off's frozen check passed 9
of 9 items on ECO-1 with no change on V7, M8, V8 or M9. On layout N both own checks pass again, and so
does sign-off's frozen check in the ECO revision's run below.

Layout N
--------

The new register file synthesizes to 120,611 cells (sign-off's count). Three changes to the flow followed before layout N
met every check.

The first layout met setup at SS with 1.3 ps in the flow's extraction, but sign-off's slack check read
0.5 ps short on two input paths::

  fail setup/func/SS: rec_ready to u_core.u_output_recon.rec_data[56]$_DFFE_PP_/D, -0.0005 ns

The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it
is read, and every stage read it before its parasitics. The routed repair therefore timed the input
ports from a register that was 4.8 ps early on the extracted clock wires. Read again on those wires,
the same database showed -2.8 ps on res_ready and -2.2 ps on rec_ready. The flow now reads the
constraints again whenever it loads extracted wires (commit ``64d1613``), and sign-off's slack on the
next layout read +5.4 ps.

The release run of ``e29c209`` then stopped at the own clock check, which had not been run on the working
build::

  FAIL clk_flop_skew: 57.6 ps (limit 50.0)
  FAIL clk_sram_early: from 13.5 ps ahead of to 53.2 ps behind the flop mean (limits 60.0 ahead, 30.0 behind)

Each SRAM's clock gate hung on the ancestor two levels above the register leaf nearest to it. With
this placement those ancestors stood up to 88 um from their SRAMs. The long wires loaded the tap nets
and delayed every register under them, and where the nearest leaf lay at level 8 rather than 7 the
tap came a level later (gate inputs from 182 to 245 ps at SS). A BUFx4 in the trunk at level 4 took
56 ps beside BUFx12s of 37 ps, and its registers came last. Counting the tap level from the shallowest
leaf alone brought the flops to 53.0 ps and the SRAMs to 33.7 ps behind, and a skew limit of 45 ps
for the tree builder left the tree as it was. Each gate now hangs on the net whose driver is nearest
among the nets two levels above the shallowest leaves, and the tree has no BUFx4 (commit
``230e16d``).

==============================  ==========  ==========  ===========  =============================
Layout of this netlist          Flow setup  Flow hold   Flop skew    SRAMs against the flop mean
                                at SS       at FF       at SS        at SS
==============================  ==========  ==========  ===========  =============================
constraints read once           +1.3 ps     +5.9 ps     57.6 ps      13.5 ahead to 53.2 behind
read on extracted wires         +1.3 ps     +6.2 ps     57.6 ps      13.5 ahead to 53.2 behind
tap level from shallowest leaf  +1.8 ps     +7.3 ps     53.0 ps      14.0 ahead to 33.7 behind
N, nearest tap, no BUFx4        +1.9 ps     +6.9 ps     35.0 ps      37.5 ahead to 13.0 behind
==============================  ==========  ==========  ===========  =============================

Layout N has 142,776 cells (17.37% SLVT), utilization 59.44%, no router violation, and 3,925 gcell
edges over the adjusted capacity before the detailed route.

ECO-1 and ECO-2 on layout N
---------------------------

Two changes to the ECO's repair came from the second layout of this netlist. ECO-1's bias mux adds one
gate after the YCgCo-R multiplier's late bits, which there reached product_ycgco with less slack than
on layout M. The ECO's sizing of start gates freed only the worst path of each missing endpoint and
stopped at -2.5 ps, and the flow ended at -3.0 ps at SS. A multiplier endpoint has many paths within
a few ps of its worst, so the round on extracted wires now frees the start gates of up to 20 paths per
endpoint and repeats while it gains (commit ``ae6872f``); it freed 430 gates and ECO-1 ended at
+1.8 ps. ECO-2 then added 304 cells against the limit of 300: 287 for its cone and 17 from repair.
Twelve of those were hold buffers that the repair adds to pad ends meeting hold narrowly, for
coupling, in a database where no end missed the hold margin (worst +6.2 ps at FF). No limit asks for
that padding, so the ECO's hold repair now runs only when an end misses its margin (commit
``e29c209``).

On layout N itself, in the working build:

================  ============  ===============  ==========  ==========  ======================
ECO on layout N   Cells added   Instances moved  Flow setup  Flow hold   Cost stage, select
                                                 at SS       at FF       cycle at SS
================  ============  ===============  ==========  ==========  ======================
base              n/a           n/a              +1.9 ps     +6.9 ps     36.3 ps, 27.3 ps
ECO-1             192           8 (0.005%)       +1.9 ps     +6.9 ps     34.3 ps, 26.5 ps
ECO-2             289           8 (0.005%)       +1.5 ps     +6.8 ps     34.3 ps, 26.4 ps
================  ============  ===============  ==========  ==========  ======================

ECO-1's flop weigh_third joined chain 9, ECO-2's eighteen quantizer flags chain 4 and the sticky
saturation bit chain 5, each on an existing clock leaf.

Release run
-----------

``make signoff`` on a clean clone of commit ``230e16d`` (SIGNOFF_ARGS "-j 6 --record", make -j 4,
empty HOME) rebuilt layout N, passed the own checks and every base check but rtl, and stopped after
4,333 s::

  FAIL  rtl          4 of 6 items passed, 3935 s
  fail registers 3077 of 17834 registers' next states differ from the RTL: u_core.u_forward_rgb.g_output_entry[0].stored[0], ...
  5298 registers of the RTL have no partner: u_core.u_inverse_ycgco.compute_even[1][127], ...
  5171 registers of the final netlist have no partner: u_core.u_forward_rgb.compute_even[0][0][0], ...

Every register without a partner is an element of a multi-dimensional array (the engines' compute_even,
compute_odd, combined, result_data, stage3_value and lane group_sum, and the reconstruction control's
beat, carry, emit and leftover), which synthesis names by index and bit where the check's RTL reader
flattens them. Sign-off's equiv check passed the layout against the synthesized netlist in the same
run, and the equivalence checker proved the synthesized netlist equal to the RTL with scan_en alone at
0 (EQUIVALENT, 41 s). Commit ``af0dc5f`` lists those registers under [[retimed]] in the three
configurations, as the check asks for registers that synthesis recoded, and holds every equivalence
proof at scan_en alone (commit ``f25298e``). In the same clone, checked out at ``af0dc5f``, ``make
signoff-base`` (SIGNOFF_ARGS "-j 4 --record") ran the proofs again and the whole base run on the
unchanged layout and ended with exit 0 after 4,089 s::

  PASS  rtl          7 of 7 items passed, 2961 s
  pass registers 20325 of 23177 registers' next states proved equal to the RTL
  pass random 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  ir           2 of 2 items passed, 2435 s
  drop/VDD 1.2001 % (at most 2), 8.4 mV at clkbuf_4_7__f_clk (95.796, 159.03)
  drop/VSS 1.091 % (at most 2), 7.64 mV at u_core.u_original_store.gen_bank[1].gen_macro[0].u_sram.macro (6.625, 22.944)
  figures: ... power_mw=221.68 period_ns=0.6667 setup_slack_ns=0.00613 hold_slack_ns=0.006741 ...
  SIGNOFF PASS ibisbill_act: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2,868 of 71,709 compare points of the rtl check rest on its random runs. The ECO stages were not run
in that clone. In the working build, on the same layout N, the ECO counts, the three proofs of each
ECO (all EQUIVALENT with scan_en alone at 0), the frozen checks, the scan shift through every chain
(32 passed for each ECO, longest chain 1,543 flops) and ECO-2's layout checks (flop skew 35.0 ps,
SRAMs 37.7 ps ahead to 12.8 ps behind, SLVT 17.46%, utilization 59.51%, margins 34.3 and 26.4 ps)
passed.

Sign-off's whole run of ibisbill_act_eco on that ECO-2 layout (``make eco-signoff``, SIGNOFF_ARGS "-j
3", configuration of ``af0dc5f``) had passed 22 checks when this work stopped, among them::

  PASS  frozen       9 of 9 items passed, 441 s
  PASS  equiv        6 of 6 items passed, 969 s
  PASS  slack        36 of 36 items passed, 2860 s
  PASS  power        4 of 4 items passed, 3154 s
  PASS  constrained  19 of 19 items passed, 4763 s

Its worst setup slack at SS was +4.3 ps and its worst hold slack +6.7 ps at FF (timing/func reports),
and its power table sums to 221.8 mW with the stated macro powers. Its ir, rtl, gatesim, routing, drc
and mutants checks did not finish.

Release run of e098dad
----------------------

``make signoff`` on a clean clone of commit ``e098dad`` (SIGNOFF_ARGS "-j 6 --record", make -j 4,
empty HOME) rebuilt layout N, ECO-1 and ECO-2 and ended with exit 2 after 9,946 s. The base run
passed with the figures of the base run of ``af0dc5f`` above, and runs/signoff.csv's base rows did not
change. Every ECO stage gave the figures of the working build (the table above), and every own count,
proof, frozen check, scan shift, layout check and bad case passed. The ECO revision's whole run
failed its rtl check::

  PASS  frozen       9 of 9 items passed, 487 s
  PASS  equiv        6 of 6 items passed, 475 s
  PASS  slack        36 of 36 items passed, 1752 s
  PASS  ir           2 of 2 items passed, 2338 s
  drop/VDD 1.2003 % (at most 2), 8.4 mV at clkbuf_4_7__f_clk (95.796, 159.03)
  drop/VSS 1.0911 % (at most 2), 7.64 mV at u_core.u_original_store.gen_bank[1].gen_macro[0].u_sram.macro (6.625, 22.944)
  FAIL  rtl          4 of 6 items passed, 4673 s
  fail registers: 3162 of 17835 registers' next states differ from the RTL: u_core.gen_inverse_pairs.inverse_upper, ...
  fail macros: 502 of 2008 macro inputs differ from the RTL: u_core.u_recon_store_ycgco.gen_macro[3].u_sram.macro/wd_in[0], ...
  note: no register of [[retimed]] reaches these, so they must be proved: u_core.u_output_levels.u_buffer.entry[0][0], ... and 212 more
  note: 5313 registers of the RTL have no partner: u_core.u_inverse_ycgco.compute_even[1][127], ...
  note: 5186 registers of the final netlist have no partner: u_core.u_forward_rgb.compute_even[0][0][0], ...
  SIGNOFF FAIL ibisbill_act_eco (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +4.3 ps at SS, hold +6.7 ps at FF, 221.8 mW on the workload run, frozen and equiv
as in the working build. runs/signoff.csv's ECO rows come from this failed run. The hand-off views of
both revisions were built beside the ECO sign-off run, and a later ``make handoff`` in the clone found
them up to date. make stopped at the failed check before the ECO revision's power by cell group;
scripts/power_groups.py, run by hand on that run's power table, gives a Liberty total of 133.84 mW
(flops 30.19, buffers and inverters 25.54, other logic 27.41, SRAMs 49.98, clock gates 0.72 mW).

What the check's folder shows (points.txt and the reader folders), read after the run:

- The 217 registers that must be proved are the entries of the two output buffers, 75 in
  u_core.u_output_levels.u_buffer and 142 in u_core.u_output_recon.u_buffer.
- Of the registers without a partner, all but two match [[retimed]]. The two are the write pointers of
  the same two buffers, u_core.u_output_levels.u_buffer.write_pointer and
  u_core.u_output_recon.u_buffer.write_pointer, which select the entry that a write loads. The layout
  has them under the same names as the base layout, where the base run paired them.
- Both ECOs leave act_fifo.sv, act_output_levels.sv and act_output_recon.sv unchanged: the report's
  input hashes of those files are equal in the two runs.
- The ECO run read the RTL a third time, with an optimising reader, and ran its last proof with a
  lower conflict limit. The base run has neither. The check's report gives the last reading's result
  only, so which points differed before it is not known.

``signoff run --only rtl`` with the ECO-1 configuration on that clone's ECO-1 layout, at -j 8 beside
a second run of the ECO revision, failed the same way after 3,215 s, with the same counts: 3,162
registers, 502 SRAM inputs, the same 217 registers to be proved and the same two write pointers
without a partner. The miss is therefore already in ECO-1. In that run's folder the first proof
wrote no counterexample, and the optimising reading began 26 minutes after that proof.

A second ``make eco-signoff`` in the same clone, with patience = 16 in place of 8 in the ECO
configuration (a change in that clone's working tree only, not committed), failed the same way after
6,674 s: 28 passed, rtl failed after 6,641 s with 3,161 registers and 502 SRAM inputs that differ. In
its folder a SAT run on the RTL's first reading, at a higher conflict limit, wrote counterexamples (a
file of 917 kB, since overwritten) before the optimising reading began. Those came from the check's
search for partners, which refutes its own guesses so (section The rtl check's search), not from a
difference. Longer time-outs don't remove the miss.

A one-off paired proof by the equivalence checker, register by register and with scan_en alone at 0,
outside the project's make files, compared that clone's ECO-1 netlist with ECO-1's patched synthesis.
It found no difference and was inconclusive only at 5 points that rest on the 4 registers that the
netlist difference leaves out of ECO-1 (registers_left_out): phase_sum[0] to [2] of g_phase[1] in lane
1 of the RGB forward transform, and carry_rgb[0][2][12] of the reconstruction control. ECO-1's cone
is 214 cells in the decision and its new register weigh_third (the netlist difference's report).
Elsewhere, the logic of those 4 registers included, the ECO-1 netlist is the base netlist, which the
base run's rtl check passed, apart from the repair's sizing and buffers. The decision's registers
have the same names in the base synthesis, ECO-1's patched synthesis and the ECO-1 netlist (cost,
product, select_valid and weigh_second in all three, weigh_third in the last two). A one-off paired
proof of ECO-1's patched synthesis against the patched RTL paired too few registers by name (46,721
without a partner, the RTL's arrays among them) and was inconclusive.

The equivalence checker proves the ECO netlist equal to the patched synthesis and that to the patched
RTL, both from reset with scan_en alone at 0, and the routed ECO netlist equal to the ECO netlist
register by register. Sign-off's equiv check passed the layout against the ECO netlist. None of these
compares the layout with the patched RTL register by register, which is what the rtl check does. The
next section finds the rtl check's miss in its own search for partners.

``signoff run --only frozen`` with the ECO-1 configuration, on that clone's ECO-1 layout, passed 9 of
9 (203 s): pins, pin order, outline, clock tree (one allowed change, weigh_third's leaf) and layers V7,
M8, V8 and M9 unchanged, 192 cells added and 8 moved.

The rtl check's search
----------------------

Three runs of ``signoff run --only rtl``, each with -j 4 and its own out folder, ran side by side
on the otherwise idle machine (15 cores): the ECO-1 configuration on the e098dad clone's ECO-1 layout
with the default draw and with ``--seed 2``, and the base configuration on that clone's layout N with
``--seed 2``. The times below are those of the files in each check's folder, read every 20 s.

============================  ======================  =================================================
Run                           Result                  Check's folder
============================  ======================  =================================================
ECO-1, default draw           FAIL after 3,198 s      SAT at conflict limit 100 22:39 to 22:41, at 3000
                                                      22:41 to 22:57, at 5000 22:57 to 23:22, optimising
                                                      reading from 23:22
ECO-1, ``--seed 2``           FAIL after 4,394 s      SAT at 100 to 22:41, 3000 22:41 to 22:57, 5000
                                                      22:57 to 23:22, optimising reading from 23:22
base, ``--seed 2``            PASS after 3,547 s      SAT at 100 to 22:40, 5000 22:41 to 23:06,
                                                      optimising reading from 23:07
============================  ======================  =================================================

Both ECO-1 runs failed with the counts of the earlier runs: 3,162 of 17,816 registers and 502 of
2,008 SRAM inputs, the same 217 buffer entries to be proved, 5,313 registers of the RTL and 5,186 of
the layout without a partner; the run with ``--seed 2`` ended later because the release run below
started beside it. The default-draw run's points.txt holds 3,162 registers and 502 SRAM inputs as
unmatched (different only through registers without a partner), 534 registers and 16 SRAM inputs as
undecided, and no point that differs; the other run's list has the same counts. The base run with
``--seed 2`` passed on its third reading, with 2,905 of 70,939 compare points on random runs (the
default draw: 2,868 of 71,709 on the first reading).

The installed signoff 1.6d pairs registers by name, then guesses partners and constant registers for
the rest by simulation, and refines the guesses by SAT runs. A guess that its proof refutes is searched
again at conflict limit 5000, and when that fails too, every guess is dropped. The search stops after
30 minutes, which patience does not scale, while each SAT run has 3 minutes times patience (24 at
patience 8). In the ECO-1 runs the 5000 round's SAT run ran into that time-out with no answer, and
the ECO run at patience 16 above, where a SAT run may take 48 minutes, failed the same way. With
its guesses dropped, the check leaves every [[retimed]] register and the layout's two output-buffer
write pointers without a partner. The output buffers' FIFO of one entry keeps its write pointer at 0,
the check pairs the layout's write pointer with no register of the RTL, and the entries that it
selects read no [[retimed]] register, so the check must prove them and can't. The base layout takes
the same refined round with ``--seed 2``, and passes there only because the optimising reading then
proves equal.

A one-off SAT check outside the project's make files, on the ECO-1 netlist with its flops cut, found
that with weigh_second at 1 no register's next state depends on weigh_third: the combination of
ECO-1's two load registers that the RTL settles by giving weigh_second priority is settled the same
way in the netlist.

So the rtl check can't settle the ECO revision, and it proves no difference in it. signoff/pending
lists the check with a reason that starts with 'tool:', and the equivalence checker's proofs of each
ECO, with sign-off's equiv check of the layout against the ECO netlist, stand in for it.

Release run of 3b6e7da
----------------------

Commit ``3b6e7da`` put the ECO revision's rtl check on a 'tool:' row of signoff/pending. ``make
signoff`` on a clean clone of it (SIGNOFF_ARGS "-j 6 --record", make -j 4, empty HOME) rebuilt layout
N, whose DEF and synthesized netlist are byte for byte those of the e098dad clone, passed the own
checks and every base check but rtl, and stopped after 5,383 s::

  PASS  equiv        6 of 6 items passed, 471 s
  PASS  slack        36 of 36 items passed, 893 s
  PASS  ir           2 of 2 items passed, 1841 s
  drop/VDD 1.2001 % (at most 2), 8.4 mV at clkbuf_4_7__f_clk (95.796, 159.03)
  drop/VSS 1.091 % (at most 2), 7.64 mV at u_core.u_original_store.gen_bank[1].gen_macro[0].u_sram.macro (6.625, 22.944)
  FAIL  rtl          4 of 6 items passed, 5106 s
  fail registers: 3161 of 17815 registers' next states differ from the RTL: u_core.gen_inverse_pairs.inverse_upper, ...
  fail macros: 502 of 2008 macro inputs differ from the RTL: u_core.u_recon_store_ycgco.gen_macro[3].u_sram.macro/wd_in[0], ...
  note: no register of [[retimed]] reaches these, so they must be proved: u_core.u_output_levels.u_buffer.entry[0][0], ... and 212 more
  note: 5313 registers of the RTL have no partner: u_core.u_inverse_ycgco.compute_even[1][127], ...
  note: 5186 registers of the final netlist have no partner: u_core.u_forward_rgb.compute_even[0][0][0], ...
  figures: ... power_mw=221.68 period_ns=0.6667 setup_slack_ns=0.00613 hold_slack_ns=0.006741 ...
  SIGNOFF FAIL ibisbill_act (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base run's rtl check read the RTL at 23:43 and began the optimising reading at 00:37, where the
e098dad run had passed on its first reading. Its points.txt has the counts of the failing ECO runs
(3,161 registers and 502 SRAM inputs unmatched, 535 registers and 16 SRAM inputs undecided, no point
that differs). The same check on the same layout, netlist, RTL and draw has so passed twice and failed
once, and it fails the base revision as it fails the ECO revision. The 'tool:' row now names the rtl
check of every configuration (ibisbill_act*:rtl), with the base's proofs as its stand-in too: the
equivalence checker's proof of the synthesized netlist against the RTL from reset (make equiv) and
of the routed netlist against the synthesized one register by register (make equiv-final), which
both passed in this run, with sign-off's equiv check of the layout against the synthesized netlist.

The ECO stages were not run in that clone, since make stopped at the base. The e098dad clone, checked
out at ``3b6e7da``, found its ECO-1 and ECO-2 stages, proofs and layout checks up to date (their inputs
did not change), and ``make eco-signoff`` there (SIGNOFF_ARGS "-j 6 --record", make -j 4, empty
HOME) ended with exit 0 after 4,690 s::

  PASS  frozen       9 of 9 items passed, 424 s
  PASS  equiv        6 of 6 items passed, 606 s
  PASS  ir           2 of 2 items passed, 2497 s
  OPEN  rtl          4 of 6 items passed, 4648 s
  fail registers: 3162 of 17835 registers' next states differ from the RTL: u_core.gen_inverse_pairs.inverse_upper, ...
  fail macros: 502 of 2008 macro inputs differ from the RTL: u_core.u_recon_store_ycgco.gen_macro[3].u_sram.macro/wd_in[0], ...
  figures: ... power_mw=221.84 period_ns=0.6667 setup_slack_ns=0.004326 hold_slack_ns=0.006731 ...
  SIGNOFF OPEN ibisbill_act_eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Its figures are those of the ECO run of e098dad: setup +4.3 ps at SS, hold +6.7 ps at FF, 221.8 mW,
static drop 1.2003% on VDD and 1.0911% on VSS. runs/signoff.csv did not change.


Commit ``38d8cdf`` widened the row to ibisbill_act*:rtl. In the clone of 3b6e7da checked out at
``38d8cdf``, whose stages were up to date, ``make signoff-base`` (SIGNOFF_ARGS "-j 4 --record", make
-j 4, empty HOME) ended with exit 0 after 3,829 s::

  PASS  rtl          7 of 7 items passed, 2914 s
  note: not a full proof: 2868 of 71709 compare points rest on 20000 random cycles (...)
  note: nothing fails under the pending row ibisbill_act*:rtl in signoff 1.6d: remove the row if its fault is mended
  PASS  ir           2 of 2 items passed, 1769 s
  figures: ... power_mw=221.68 period_ns=0.6667 setup_slack_ns=0.00613 hold_slack_ns=0.006741 ...
  SIGNOFF PASS ibisbill_act: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its rtl check passed on its first reading, as in the runs of af0dc5f and e098dad, with the same
figures.

Not run or open
---------------

- Sign-off's rtl check can't settle layout N (sections The rtl check's search and Release run of
  3b6e7da): it failed the ECO revision in every run and the base revision in one of three runs on the
  same inputs. It stands in signoff/pending on a 'tool:' row for both revisions, with the equivalence
  checker's proofs and sign-off's equiv check in its place, so the ECO revision is not signed off by
  a SIGNOFF PASS.
- The [[retimed]] list moves the registers of the multi-dimensional arrays, and what they feed, from
  the rtl check's proof to its random runs. The equivalence checker's proof covers them.
- The unit testbench drives 4x4 units with the output side always free and the request handshake
  directly, without the APB slave or the clock crossing, and it takes the edge at which ack rises as
  the edge at which an access executes.
- The figures of the reconstruction link after a stall in the interface (Rates) come from the output
  buffers' RTL and a probe simulation of 32x32 units at both lane counts, which is not part of the
  project; a smaller next unit at LANES = 4 was read from the RTL only.
