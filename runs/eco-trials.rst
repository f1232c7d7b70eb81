ECO trials on the closed layouts
================================

Each ECO must add at most 300 cells and move at most 2% of the instances of the routed database it
starts from. The ECO stages synthesize the patched RTL, take the difference of the patched netlist
against the start netlist (scripts/eco_diff.py), copy the changed registers' cones into the routed
database, sweep the dead gates and route incrementally. None of the trials here met both limits and
setup at SS, so the ECO revision has no routed layout that could be signed off yet. All runs used four
threads.

ECO-1: three forms of the bias
------------------------------

ECO-1 makes YCgCo-R win only when its cost is lower by more than λ >> 4. Three forms of the patch were
built, each with the same reference model and top-level tests.

Form 1 adds λ >> 4 as a third operand of the 40-bit YCgCo-R cost add. On layout I it stayed within the
cell limit but took 75 ps from the cost stage, because synthesis puts a row of full adders in front of
the carry tree::

  PASS cells_added: 280 cells added, limit 300
  PASS instances_moved: 5 of 156102 instances moved (0.003%), limit 2%
  fail setup/func/SS: -0.021503 ns (at least 0), u_core.u_sse_ycgco.sum[7]$_DFFE_PP_/QN to u_core.u_decision.cost_ycgco[39]$_DFFE_PP_/D; 49 of 48138 endpoints miss, by 0.4925 ns in all

Sizing of the cone and of the cells ahead of it, remapping and a third repair round without buffers
all left the stage at -32.8 ps or worse in the flow. A third round with buffers reached -3.3 ps with 55
buffers, 336 cells in all.

Form 2 starts the YCgCo-R distortion sum from λ >> 4 at its clear, so the cost add keeps two operands.
The assertion lambda_held checks that the decision's λ holds from a unit's clear to its decision start,
and failed on a copy that loads λ at the unit's first level. On layout I the cost stage kept +7.4 ps,
but the cone grew to 460 cells. The logic that changes is 12 gating points at the input of the sum's
carry-save tree, where synthesis folds the clear into the tree's first gates, and the netlist
difference names nets by their structure, so the low 26 bits of the tree came out new. The new load on
λ also cost the λ·R multiplier path 37 ps::

  FAIL cells_added: 460 cells added, limit 300
  fail setup/func/SS: -0.017289 ns (at least 0), u_core.rate_lambda[13]$_DFFE_PP_/QN to u_core.u_decision.product_rgb[27]$_DFFE_PP_/D; 43 of 48138 endpoints miss, by 0.3688 ns in all

Form 3, which eco/eco1.patch now holds, adds λ >> 4 to the registered YCgCo-R product in the cycle
after it is loaded (a new flop, weigh_third), so the distortion sums, the cost add and the select stay
as in the base. The assertions weighed_first (no decision start in the weigh_third cycle) and
bias_lambda (λ stable in that cycle) held in every run and failed on broken copies whose start and λ
come from registers. In the decision's unit testbench, whose inputs are driven from tasks, Verilator
does not fire them, so that testbench relies on its cost check, which fails on both broken copies. The changed
endpoints are exactly product_ycgco[35:0] and the new flop, but the stage on layout J stopped in the
database edit::

  eco_diff: 17757 restructured and 37 changed endpoints of 26263, 1314 gates in the new cone, 77 in the old one, 1 new and 0 removed registers
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_mode

Synthesis merges the load select and the new enable into one gate per bit of another kind than the
base's, the multiplier's nets also feed product_rgb and so lay outside the old cone, and the reset
gating of the new flop was copied back to the scan_mode port. A trial difference that also takes equal
nets from the changed endpoints' old cones gave 322 cells. The rewritten difference of the ECO-2 work
below (``make build/eco1/diff/cone.txt`` on layout J) halved the cone and already took the new flop's
reset from the start netlist, proved equal::

  eco_diff: 17757 restructured and 37 changed endpoints of 26263, 635 gates in the new cone, 77 in the old one, 1 new and 0 removed registers

Of those gates, 445 were the λ·R multiplier, which the patched synthesis rebuilt and z3 could not prove
equal to the start's within its 500 ms a query. The difference now sends the pairs that z3 leaves open,
up to 5,000 gates a cone, to a miter of the two whole cones proved by ABC's fraiging (only UNSATISFIABLE
counts, a missing tool stops the script, and a time-out refuses the pair). The reuse case runs a second
time with every pair sent to the miter, and fails on a copy that trusts the miter's answer. The cone
fell to 314 gates and the new flop, 315 cells::

  eco_diff: 17757 restructured and 37 changed endpoints of 26263, 314 gates in the new cone, 77 in the old one, 1 new and 0 removed registers

Against the base synthesis netlist the cone is 331 gates, and that ECO netlist was proved equal to the
patched netlist (exit 0, about 10 minutes). Of the 123 multiplier gates still copied, most sit behind
start nets that hold the product bit inverted. A scratch copy of the difference that takes such a net
through one new inverter, once proved complementary, gave 211 gates and 16 inverters on ECO-1 in
1,111 s. It has no committed bad case and its cone was neither proved nor laid out, so it is only the
next step. The layout stage was not run at 315 cells.

==================================  ==================  ==================  ==================
Item                                Form 1, layout I    Form 2, layout I    Form 3, layout J
==================================  ==================  ==================  ==================
cells added / swept                 280 / 169           460 / 88            cone 1,314, then
                                                                            315, not routed
instances moved                     5 (0.003%)          11 (0.007%)         not reached
cost stage, flow SS (base +42.4)    -32.8 ps            +7.4 ps             not reached
select cycle, flow SS (base +45.1)  +43.5 ps            +45.0 ps            not reached
sign-off setup at SS (base +3.2)    -21.5 ps            -17.3 ps            not run
sign-off hold at FF                 +5.2 ps             +5.9 ps             not run
patched netlist = patched RTL       exit 0, 54 s        exit 0, 53 s        exit 0, 41 s
ECO netlist = patched netlist       exit 0, 72 s        exit 2 after 618 s  not run
routed = ECO netlist, paired        exit 0, 4 s         exit 0, 3.5 s       not run
function checks on the patched RTL  not run             pass                pass
==================================  ==================  ==================  ==================

The function checks are sign-off's design, bench, coverage and mutants on the patched copy (``make
eco1-bench``). Its lock check has nothing to compare there and reports N/A. Three mutants survived in
base RTL lines that no ECO touches (a coefficient row bit, read_done of a transpose bank, and the
output state of the reconstruction control). They are listed for better tests in the base testbench.

The proof of the routed ECO netlist runs in three links: the patched netlist against the patched RTL,
the ECO's netlist (the start netlist with the cone applied) against the patched netlist with free
registers from both resets, and the routed netlist against the ECO's netlist register by register. The
middle link replaced a direct proof of the ECO's netlist against the RTL, which ran out of 30 minutes.
A copy of form 1's ECO netlist with one cone gate changed was not proved (exit 2, with that gate named),
so the rule fails on it. For form 2 the middle link found no register relation within 53 minutes.

ECO-2: saturation and the status bit
------------------------------------

The first ECO-2 patch saturated the quantizer's level from bits of level_full that the base netlist
had pruned as unread, and its difference added 1,400 gates and 12 registers. It also missed the
STATUS read decode, because the difference judged restructured endpoints only by 4,096 random
patterns, and the read differs only on one address in one handshake state. The difference now counts
an endpoint as changed when it reads a register that the base lacks, proves cones of up to 100 gates
with z3, and proves every reused net. ``make eco-diff-bad-case`` runs a small read decode on which the
old script found no change. The patch now rebuilds the saturation test from registers the base keeps
(the product's top bits, the shift and bit 28 of the sum), forces the saturated level with AND and OR
gates after the level register, and lets the rate estimate read entry 15 for a flagged lane, which
keeps the base's table lookup:

==========================================  ===========  ===========
Unit (new gates)                            First patch  Patch now
==========================================  ===========  ===========
quantizers (detection and flag)             732          66 and 26
                                                         registers
forcing and detection shared by readers     in the 226   192
readers' enable muxes, copied               in the 226   72
rate estimates                              442          52
register file and read decode               0 (missed)   58
total new / old swept                       1,400 /      440 / 1,048
                                            1,031
==========================================  ===========  ===========

The patched RTL passed the function checks (design, bench 16 of 16, coverage and mutants, with no
survivor in the ECO logic) and the patched netlist was proved equal to it (exit 0, 1 minute). At 466
cells the cone was over the limit. About 76 of its gates were hold muxes of the level readers whose old
and new gates differed only in the order of their inputs, and the register file's gates were copied
because the difference reused only nets that the edit swept.

The difference now tries every order of a gate's inputs before it copies the gate, may substitute one
input of a gate in the old gate's own two-level cone where z3 proves the result, and takes any live
net of the start netlist that has the same structural name or is proved equal by z3, never one that
only matched on the random patterns. ``make eco-diff-reuse-case`` builds a small case of each, and
fails on a copy of the script that takes nets on the patterns alone, on one that lets a rewired gate
stand in for its old value, and on the script before the change. The cone shrank to 321 cells
(``scripts/eco_cone_units.py`` on the cone files):

=======================================================  ======  =====
Unit (registers fed), new gates                          Before  After
=======================================================  ======  =====
level readers alone (hold muxes)                         76      0
readers mixed with quantizers                            9       0
forcing, shared by the three readers                     84      84
detection shared by readers, rate and register file      95      95
quantizers alone                                         66      39
rate estimates                                           52      52
register file                                            58      25
gates / new registers / cells                            440 /   295 /
                                                         26 /    26 /
                                                         466     321
=======================================================  ======  =====

Of the 295 gates, 292 have no start net with the same values, so what remains follows from the patch's
RTL form (one forcing gate per level bit, the detection of an overflow, the rate's choice of entry 15
and inverters on the new registers' outputs), and the next place to look is the form of the overflow
detection. With this cone the proof of the ECO's netlist against the patched netlist closed (exit 0 in
480 s, and the patched netlist against the patched RTL in 52 s). The cone was taken against ECO-1's netlist in
form 1. The ECO-2 layout stage was not run, because the cone is over the limit and ECO-1 has no routed
layout on layout J. The same script takes ECO-1's form 1 cone from 275 to 266 gates.

The next place was the detection. The patch now registers three flags a lane beside the product
(surely beyond the range, carry decides, sign) from the product's top four bits and the shift, and
after the register the carry rule reads one bit of level_full. The sticky bit is set from the RGB
handshake, since the two quantizers run in step, which drops the YCgCo-R valid pipe from the cone.
``make eco2-detection`` checks the flags against level_full's bounds in z3 over every product the scale
table allows, every 28-bit rounding term and every shift (unsat), and the same run widens the rounding
term to 29 bits and requires a counterexample. Forms that read the third stage's adder or shifter
before a register made synthesis rebuild them (449 to 1,247 cells) and were dropped. Against ECO-1's
third-form netlist::

  eco_diff: 16652 restructured and 245 changed endpoints of 26285, 257 gates in the new cone, 1048 in the old one, 19 new and 0 removed registers

That is 276 cells before repair. The function checks passed (design, bench 16 of 16, coverage, mutants)
and both proofs closed (patched netlist against patched RTL in 1 minute 52 seconds, ECO netlist against
patched netlist in 9 minutes 38 seconds). One mutant in the new logic survived the top-level testbench,
shift_2[3] inverted in the YCgCo-R quantizer's carry_decides term, because no top-level unit codes a
YCgCo-R level just outside the range at a shift of 2. The quantizer's unit testbench kills it. It is a
listed miss until the top-level saturation test gets that unit.

What came after
---------------

The complement reuse of start nets, a scan chain walk through repeaters and the sizing of start gates
on missing paths took both ECOs onto layout J within their limits. That is the run record "ECO-1 and
ECO-2 on layout J". The ECO-2 mutant above is now killed by a further top-level unit in the YCgCo-R
space at shift 2 (28 of 30 mutants caught in ``make eco2-bench``, the three survivors in base RTL
lines as before).
