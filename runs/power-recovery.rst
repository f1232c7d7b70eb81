Power recovery
==============

Release 1.0 drew 341.5 mW on sign-off's workload run, and the locked limits now ask for 260 mW at
most. The SRAM clocks were gated, which brought the base revision to 221.7 mW, and layouts K to M
were built to keep the clock tree and sign-off's timing where they were. ECO-1 and ECO-2 then ran again on
the new base, and both revisions were signed off in the release run of commit ``a25ea00``. The power figures rest on the kit's abstract SRAM views and on the stated macro powers
(power.macro_mw), so they are estimates.

Where the power was
-------------------

Sign-off's power check writes the power of every instance. ``scripts/power_groups.py`` sums that
table by cell group, and ``make signoff`` now writes the sums of each revision to build/power. On the
release 1.0 run (``make signoff`` on a clean clone of ``626b12b``) the Liberty part was 253.5 mW, and
the macro powers of the configuration add 88 mW::

  group                                   cells  internal switching  leakage  total mW
  SRAM macros                                40    162.16      0.54      5.16    167.86
  clock gates                               528      0.40      0.04      0.00      0.44
  flops                                   22966     26.92      2.93      0.08     29.93
  buffers, inverters and hold cells       47217      8.73     18.41      0.12     27.26
  other combinational cells               73462     14.20     13.60      0.21     28.01
  Liberty total                          836216    212.41     35.52      5.58    253.51

Nearly all of the SRAMs' share is clock-pin energy. The kit's views charge 1.345 pJ on each edge of
the clock pin, whether ce is high or not, and every macro was clocked in every cycle, while the
workload accesses them in 27% of the cycles.

SRAM clock gates
----------------

Each SRAM wrapper now clocks its macro through its own clock gate, enabled by ce, with scan_en on
its test enable like the other gates (commit ``cff7c19``). This is an RTL change after freeze, made
for the power report above. The wrapper's read flag and capture flop stay on the free clock.
Sign-off's design and bench checks passed on the changed RTL (16 of 16 bench items, unit_cycles
3,072), and the synthesized netlist was proved equal to it.

The tree builder keeps the SRAMs off the register tree, so the clock tree stage took each SRAM clock
pin off before building the tree and hung it on the register tree afterwards through its own SLVT
buffer. That stage now does the same with each SRAM's clock gate, which it places beside the clock
pin in place of the buffer. The gate is slower than the buffer, so the first layout came out with
the SRAMs late:

==================================  ===================  ==========  ============  ==========
Layout (eight threads)              SRAMs against the    Flop skew   Hold cells    Flow setup
                                    flops' mean (SS)                 at SRAM pins  at SS
==================================  ===================  ==========  ============  ==========
J, buffer one level up (release)    8.5 ahead, 24.2      42.3 ps     386           0.0 ps
                                    behind
gate ICGx2 one level up             30.4 to 58.9 behind  36.6 ps     596           -1.5 ps
gate ICGx4 one level up (6 threads) 7.8 to 38.4 behind   35.0 ps     498           0.0 ps
K, gate ICGx2 two levels up         7.7 ahead, 24.8      39.5 ps     339           +0.6 ps
                                    behind
==================================  ===================  ==========  ============  ==========

The own clock check holds the SRAMs within 30 ps behind the flops' mean, because a late SRAM takes
that time from its read path, and it failed the first two. Layout K feeds the gates from two levels
above the nearest register leaf (commit ``69950ee``). On an earlier placement that level had broken
the flop skew bound with buffers, but here the skew stayed at 39.5 ps.

The first layout's power, with the gates one level up, was 221.1 mW (``signoff run --only power``
in the working build), against 341.5 mW::

  group                                   cells  internal switching  leakage  total mW
  SRAM macros                                40     44.57      0.22      5.16     49.94
  clock gates                               568      0.45      0.24      0.00      0.70
  flops                                   22968     26.91      3.00      0.09     30.00
  buffers, inverters and hold cells       46786      7.64     17.47      0.12     25.23
  other combinational cells               72009     13.85     13.18      0.22     27.25
  Liberty total                          844844     93.42     34.11      5.59    133.11

The flops
---------

With the goal met by about 39 mW, the flops' share was read but no more of them were gated. Tracing
each flop's clock pin back through the tree of the working layout gave 14,878 flops behind a clock
gate (14.2 mW) and 8,090 on the free clock (15.8 mW). The largest group on the free clock is the
reconstruction control, 2,290 flops and 4.3 mW. Gating the registers that load every cycle there
would save a part of that, but it is another RTL change after freeze with its own verification, so
it is left as a possible saving.

Sign-off's miss on layout K, and layout M
------------------------------------------

CI's rehearsal on commit ``51a33c8`` (layout K) passed every check but sign-off's slack, which read
setup at SS 0.14 ps short on rec_ready into rec_first, a path that the flow's extraction had met by
0.6 ps::

  fail setup/func/SS: -0.000138 ns (at least 0), rec_ready to u_core.u_output_recon.rec_first$_DFFE_PP_/D; 1 of 48182 endpoints miss, by 0.000138 ns in all

A setup margin of 2 ps in every repair (layout L) changed the tree stage's repair and with it the
tree: the SRAMs came 32.2 ps behind the flops' mean, and the flow's setup -1.2 ps. Layout M keeps
every stage of K up to global routing and gives only the repair on extracted wires a margin of 2 ps
(commit ``7075fc1``). Its flow setup at SS is +2.8 ps, hold at FF +6.2 ps, with the same tree, cell
count (143,934), SLVT share (18.15%), utilization (59.62%) and decision margins (32.9 and 37.5 ps)
as K.

``make signoff`` on a clean clone of commit ``bee6afd`` (SIGNOFF_ARGS "-j 6 --record", make -j 4,
empty HOME) rebuilt layout M and gave the base revision SIGNOFF PASS, 28 passed::

  PASS  slack        36 of 36 items passed, 1491 s
  PASS  ir           2 of 2 items passed, 1920 s
  drop/VDD 1.2193 % (at most 2), 8.53 mV at _151329_ (221.103, 42.93)
  drop/VSS 1.0544 % (at most 2), 7.38 mV at u_core.u_inverse_rgb.g_transpose[2].u_bank.macro (227.524, 22.944)
  figures: ... power_mw=221.65 period_ns=0.6667 setup_slack_ns=0.003968 hold_slack_ns=0.004837 ...
  SIGNOFF PASS ibisbill_act: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's rtl check passed with a note that 2,852 of its 71,730 compare points, among them the
SRAMs' ce pins, rest on 20,000 random cycles rather than a proof. The equivalence checker's proof of
the routed netlist against the RTL (``make equiv-final``) is complete.

Power by group on that run, against release 1.0:

=================================  ===============  ===============
Group (mW, Liberty part)           Release 1.0      Layout M
=================================  ===============  ===============
SRAM macros                        167.86           49.94
clock gates                        0.44             0.71
flops                              29.93            30.32
buffers, inverters and hold cells  27.26            25.34
other combinational cells          28.01            27.34
Liberty total                      253.51           133.65
with the stated macro powers       341.5            221.65
=================================  ===============  ===============

The static drop fell with the power, from 1.72% and 1.81% to 1.22% on VDD and 1.05% on VSS.

ECO-1 and ECO-2 on the new base
-------------------------------

The netlist difference now starts from a new synthesis, and on layout K ECO-1 missed setup by far.
ECO-1 adds its bias in the cycle after the YCgCo-R product is loaded, through a 36-bit add from the
product register back into it. The patched synthesis built that add 23 gates deep, and the product
register's bits sit on two branches of the tree that part two levels below the root. On layout J
they shared a branch down to the fifth level. Three attempts followed:

==============================================  ===============  ===========  ==============
ECO-1 on layout K (working build)               Before repair    Flow setup   Cost stage
                                                                 at SS        margin
==============================================  ===============  ===========  ==============
cone copied from the patched synthesis          -199.6 ps        -55.9 ps     15.1 ps
the same, repair weighted towards speed         -199.6 ps        -55.9 ps     22.0 ps
cone built again by synthesis for speed         -77.7 ps         -22.8 ps     -7.3 ps
==============================================  ===============  ===========  ==============

The repair's weighting (``set_opt_config -area_per_period 20`` and the logic rebuild allowed) left
the worst path where it was, and was taken out again. The cone is now written as a module of its
own (``scripts/eco_cone.py``) and synthesized again, ECO-1's for speed and ECO-2's for area
(commits ``ae45f72`` and ``7ecc2ef``). The rebuilt cone's deepest path is 12 gates (215 ps by the synthesis's estimate), and ECO-1's worst paths
are the multiplier's into the product register, through the new load select, and the cost stage,
whose product bits now drive the add as well. Both stayed open in the release run of ``bee6afd``
below and were closed by the cone built against the routed timing.
ECO-2's cone fell from 277 to 269 gates; with the cone as the patched synthesis built it, ECO-2 had
added 304 cells, over the 300 allowed.

The release run (the same ``make signoff`` on ``bee6afd``) repeated the working build's ECO
figures on layout M:

===========================================  ====================  ====================
Item                                         ECO-1 on layout M     ECO-2 on ECO-1
===========================================  ====================  ====================
cone gates, as copied / as built again       195 / 225             277 / 268
new registers                                1                     19
cells added, instances moved                 226, 5 (0.003%)       293, 18 (0.011%)
flow setup at SS after the edit              -22.8 ps              -13.2 ps
cost stage / select cycle at SS              -7.6 / 37.0 ps        0.6 / 37.0 ps
router violations                            0                     0
proofs (patched RTL, ECO netlist, routed)    exit 0 each           exit 0 each
scan shift, both reset states                32 passed             32 passed
===========================================  ====================  ====================

After ECO-2 the own routed-layout checks passed but the decision margin, which was then listed in
signoff/pending: flop skew 39.6 ps, SRAMs 7.8 ps ahead to 24.9 ps behind the flops' mean, SLVT
18.30%, utilization 59.70%, and the 20 new flops in chains 4, 5 and 7.

The ECO revision's sign-off run in the same release run did not pass::

  FAIL  equiv        5 of 6 items passed, 775 s
        fail registers: 2 of 23028 registers' next states differ from the synthesised netlist: u_core.u_decision.weigh_third, u_regfile.saturation_seen
  OPEN  slack        35 of 36 items passed, 1789 s
        fail setup/func/SS: -0.005726 ns (at least 0), u_core.rate_lambda[5]$_DFFE_PP_/QN to u_core.u_decision.product_ycgco[10]$_DFFE_PP_/D; 3 of 48222 endpoints miss, by 0.008065 ns in all
  PASS  ir           2 of 2 items passed, 2742 s
  PASS  routing      6 of 6 items passed, 3934 s
  FAIL  rtl          4 of 6 items passed, 3997 s
        fail registers: 3082 of 17856 registers' next states differ from the RTL: u_core.u_decision.weigh_third, u_regfile.saturation_seen, ...
        note: 5295 registers of the RTL have no partner: ...
  SIGNOFF FAIL ibisbill_act_eco (not signed off): 26 passed; failed: equiv, rtl; open: slack; not applicable: antenna, rebuilt, levels, faults, record

The whole run ended with exit 2 after 10,046 s.

Hold was +5.5 ps at FF, the static drop 1.22% on VDD and 1.05% on VSS, and the workload power
221.8 mW (133.8 mW from Liberty). The hand-off views of both revisions were built.

The ECO revision's equiv and rtl misses
---------------------------------------

Both misses came from one start net in each ECO. The netlist difference (``scripts/eco_diff.py``)
takes a net of the start database for a net of the new cone only where the two are proved equal,
and it proved them with scan_en and scan_mode held at 0. ECO-1's weigh_third and ECO-2's
saturation_seen read the core reset, which is the reset synchronizer's stage_second in functional
mode and the reset pin in scan mode. The rebuilt cones picked a buffer of stage_second
(``rebuffer14545``) for it, which equals the reset only with scan_mode at 0. Sign-off's equiv and
rtl checks hold scan_en alone, so they read the two registers' next states as different, and in
the rtl check's random runs the difference spread far enough that 5,295 renamed registers found no
partner. The project's paired proof of the routed netlist held scan_mode at 0 as well and passed.

Both now hold scan_en alone (commits ``971502d`` and ``63238ce``). Run again with scan_mode free on
the release run's ECO-2 layout and ECO netlist, the paired proof failed as sign-off had::

  Found difference for PO: u_core.u_decision.weigh_third$_DFF_P_:data (index 0)
  Found difference for PO: u_regfile.saturation_seen$_DFFE_PP_:data (index 1)
  diagnosis: suspect: rebuffer14545 (BUFx2_ASAP7_75t_L) net net14545; a change here can mend all
  diagnosis: suspect: u_reset_core.stage_second$_DFF_P_ (SDFHx1_ASAP7_75t_SL) net _022717_
  Verdict: NOT-EQUIVALENT (exit 1)

With the fixed difference, ``signoff run signoff/ibisbill_act_eco1.toml --only equiv,rtl`` on the
working build's first ECO-1 layout with the timed cone below (before its routed repair margin)
passed both checks, where the ECO revision had failed them after 775 s and 3,997 s::

  PASS  equiv        6 of 6 items passed, 75 s
  PASS  rtl          7 of 7 items passed, 2223 s
        registers pass 20343 of 23185 registers' next states proved equal to the RTL
        random pass 0 differences from the RTL in 64 random runs of 20000 cycles
        note not a full proof: 2858 of 71733 compare points rest on 20000 random cycles

``signoff run signoff/ibisbill_act_eco.toml --only slack,equiv`` on the working build's ECO-2 layout
(the table below) passed both, setup +3.6 ps and hold +5.5 ps::

  PASS  equiv        6 of 6 items passed, 88 s
  PASS  slack        36 of 36 items passed, 1135 s
  figures: period_ns=0.6667 setup_slack_ns=0.003578 hold_slack_ns=0.005487

ECO-1's cone against the routed timing
--------------------------------------

The rebuilt ECO-1 cone had been synthesized against a flat 300 ps on every port, so the
multiplier's result, which reaches the cone about 510 ps after the earliest start net, entered the new
load select through an AO32 and an AO21 (80 ps). ``flow/eco_cone_timing.tcl`` now reads the start
database at SS on its extracted wires and gives the cone's synthesis each start net's arrival and
each driven pin's required time, less 40 ps for the new wires (commits ``66b2fae`` and
``fdb0ac1``). The latest inputs now pass a single gate (7 ps by the synthesis's estimate), and the
cone fell from 225 to 179 gates. The ECO's setup repair also keeps the decision's margin, as
the base's repair does, and its round on extracted wires aims 2 ps past zero (commit ``c7bece2``).
ECO-2's cone is built as before.

=======================================  ======================  ======================
Working build, layout M                  ECO-1                   ECO-2 on ECO-1
=======================================  ======================  ======================
cells added, instances moved             226, 5 -> 181, 8        293, 18 -> 295, 20
flow setup at SS                         -22.8 -> +2.0 ps        -13.2 -> +1.8 ps
cost stage / select cycle at SS          -7.6 / 37.0 ->          0.6 / 37.0 ->
                                         31.7 / 36.6 ps          31.7 / 36.6 ps
hold at FF                               +6.2 ps                 +6.4 ps
router violations                        0                       0
proofs (patched RTL, ECO netlist,        exit 0 each             exit 0 each
routed with scan_mode free)
=======================================  ======================  ======================

Release run of ``a25ea00``
--------------------------

``make signoff`` on a clean clone of commit ``a25ea00`` (SIGNOFF_ARGS "-j 6 --record", make -j 4,
empty HOME, signoff/pending empty) ended with exit 0 after 9,526 s. It rebuilt layout M, with the
same base figures as the run of ``bee6afd`` (setup +4.0 ps, hold +4.8 ps, 221.65 mW, drop 1.22% and
1.05%), and ECO-1 and ECO-2 as in the working build's table above::

  SIGNOFF PASS ibisbill_act: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  equiv        6 of 6 items passed, 1066 s
  PASS  slack        36 of 36 items passed, 2232 s
        setup/func/SS pass 0.003578 ns (at least 0), rec_ready to u_core.u_output_recon.rec_last$_DFFE_PP_/D
  PASS  ir           2 of 2 items passed, 2973 s
  PASS  rtl          7 of 7 items passed, 3363 s
        registers pass 20370 of 23203 registers' next states proved equal to the RTL
        note not a full proof: 2849 of 71787 compare points rest on 20000 random cycles
  SIGNOFF PASS ibisbill_act_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO revision's worst setup path at SS is now rec_ready into the output buffer (+3.6 ps), no
longer one of ECO-1's. Its hold is +5.5 ps, the static drop 1.22% on VDD and 1.05% on VSS, and the
workload power 221.8 mW (133.8 mW from Liberty, flops 30.39 mW with the 20 new ones). ECO-1 added
181 cells and moved 8 instances, ECO-2 added 295 and moved 20, and each ended with 0 router
violations and its three proofs at exit 0. The own checks on ECO-2's layout passed: flop skew
39.6 ps at SS, SRAMs 7.8 ps ahead to 24.8 ps behind the flops' mean, SLVT 18.25%, utilization
59.69%, decision margins 31.7 and 36.6 ps, and the 20 new flops in chains 4, 5 and 7 (1,535, 1,536
and 1,527 flops), each of which shifts in both reset states (32 passed for each ECO). The hand-off
views of both revisions were built. runs/signoff.csv holds both revisions' figures from this run.

Not run or still open
---------------------

- The flops were not gated further (8,090 flops on the free clock, 15.8 mW).
- Sign-off's rtl check rests 2,849 of 71,787 compare points of the ECO revision (2,852 of 71,730
  of the base), among them the SRAMs' ce pins, on 20,000 random cycles rather than a proof.
- The ECO netlist gets ECO-1's cone built without the routed timing, so its gates differ from the
  layout's. The equivalence checker's paired proof and sign-off's equiv check both compare the two.
- The ECO-1-alone configuration (signoff/ibisbill_act_eco1.toml) was run only for equiv and rtl,
  on the working build's first timed ECO-1 layout, not as a whole run on the final one.
- The release run of ``bee6afd`` above, with its failing ECO revision, stays the record of the
  earlier cones.
