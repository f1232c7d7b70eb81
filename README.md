# Ibisbill-ACT

Ibisbill-ACT is the adaptive color transform residual stage of an 8K encoder core. It codes each
4:4:4 coding unit (4x4 to 32x32) twice, once on its RGB residual and once on its YCgCo-R residual,
with forward and inverse integer transforms, quantization and reconstruction in each color space,
and keeps the color space with the lower cost D + λR. The chosen levels go to the entropy coder and
the chosen reconstructed residual back to the intra predictor. It is one flat ASAP7 block at
1.5 GHz with 40 single-port SRAMs, and the chip places it twice.

<img src="doc/images/routed.png" width="480" alt="Routed block: 40 SRAMs in columns, logic and wires between them">

The picture is the routed block at LANES = 2 (layout J of the run record "Closure of the base
revision"): the YCgCo-R path along the north half, RGB along the south, data flowing west to east.

## State

The base revision is **signed off**: `make signoff` from a clean checkout of commit `6a5d774`
rebuilt layout J and gave SIGNOFF PASS at ibisbill_act, with every own check passing and
signoff/pending empty (run record "Closure of the base revision", Whole sign-off runs). The ECO
revision is not signed off (see below). RTL freeze was declared at commit `ecce5e2`; the RTL changed
after it only where the sign-off timing report of run D called for it (registered ready behind the
rec_ and lvl_ ports, the lane sums on one clock gate). The outline is fixed (core 323.3 x 202.0 um,
die 327.6 x 206.3 um; the specification, Floorplan), and the locked limits hold it. The figures
come from layout J, which the flow of commit `30fbebf` builds, and from the runs named beside them.

| Target (Ibisbill-ACT requirements) | Measured | Run |
|---|---|---|
| 32x32 unit every 6144/LANES cycles (3,072 at LANES = 2) | 3,072 cycles (FIGURE unit_cycles), LANES = 2 | testbench test=workload, Verilator |
| first chosen word at most 8 cycles after the last reconstructed sample enters the sums | 7 cycles | RTL assertion decision_loop, every testbench run |
| core clock 1.5 GHz at SS with 5% OCV | met, setup +2.3 ps at SS | whole sign-off run on layout J, `6a5d774` |
| hold at SS and FF, both modes | met, +6.2 ps at worst (FF) | whole sign-off run on layout J, `6a5d774` |
| about 80,000 cells | 122,029 cells after synthesis, 144,463 after layout | synthesis and layout J |
| SLVT at most 32% of cells | 16.91% of the routed cells | own check `layout-check-route`, layout J |
| utilization 56% on a 1.6:1 rectangle | 56.0% at sizing, 59.8% after layout, 1.6008:1, fixed at RTL freeze | floorplan check, layout J |
| signal routing M1 to M7, power M8 and M9 | signals on M2 to M7, 0 router violations | layout J |
| static IR drop 2% per rail | 1.72% on VDD, 1.81% on VSS | whole sign-off run on layout J, `6a5d774` |
| full scan, 16 chains | 16 chains, every chain shifts in both clocks | own check `scan-shift`, layout J |
| clock skew | 42.3 ps at SS (own bound 50 ps), SRAMs 8.5 ps ahead to 24.2 ps behind the flop mean | own check `layout-check-route`, layout J |
| ECO-1 decision margin, 20 ps at SS | cost stage 32.9 ps, select cycle 39.8 ps | own check `check_decision_margin`, layout J |
| ECO-1 and ECO-2, at most 300 cells and 2% moved each | not met: ECO-1 280 cells but setup -21.5 ps at SS (first form), 460 cells (second), 315 cells, not routed (third, now in eco/); ECO-2 cone 276 cells, not yet routed | run record "ECO trials on the closed layouts" |

Open items, each with its record:

- **ECO revision.** Not signed off, and release 1.0 is not made. Both patches pass sign-off's
  function checks on the patched copy and both patched netlists are proved equal to their patched RTL,
  but no ECO has yet reached a routed layout on layout J within 300 cells and setup at SS. ECO-1 was
  tried in three forms (run record "ECO trials on the closed layouts"), and eco/eco1.patch holds the
  third, which adds the bias to the registered YCgCo-R product one cycle after its load. Its database
  edit stopped at a 1,314-gate cone, which the rewritten netlist difference, with miter proofs of the
  multiplier's nets, takes to 315 cells, still over the limit and not routed. ECO-2's
  cone is 276 cells before repair (registered overflow flags, proved in z3 by make eco2-detection),
  but it has no layout, because it starts from ECO-1's, and one mutant in its logic survives the
  top-level testbench.
  `make signoff` runs the base's whole sign-off first and then the ECO stages, which stop at ECO-1, so
  it ends with a failure after the base's SIGNOFF PASS. `make handoff-base` builds the base's hand-off
  views, which were built on layout J with a timing model per corner, each in a session of its own.
  `make handoff` also needs the ECO revision and stops with it.
- **Size.** The block synthesizes to 122,029 cells, 1.5 times the planned 80,000, at LANES = 2, the
  nearer of the two accepted lane counts (the specification, Size). At LANES = 2 a 32x32 unit takes
  3,072 cycles, which is half the rate of the planned four lanes.
- **Rates of small units.** At LANES = 2 an engine loses up to 8 cycles at each switch from a short
  first pass to the second pass (design review V1), so rectangular and small units run below
  LANES/6 pixels a cycle. The specification gives the rate of each size.
- **Weaknesses found.** The output buffers' unit_sent rests on every unit having at least four
  reconstruction beats, which no assertion checks; the new backpressure patterns were written with
  the output buffer's RTL, not independently of it; the gate-level runs have no delays; in the ECO
  copies' runs three mutants survived in base RTL lines and one in ECO-2's overflow flags (run record
  "ECO trials on the closed layouts"); the decision's unit testbench can't fire ECO-1's two
  new assertions from its task-driven inputs, so there it relies on its cost check. The gate-level runs from random starts are in the run record "Gate-level
  runs from random start states".

## Building

The project needs the installed `signoff` command (the project's sign-off) and the tools listed in
[tools/README.rst](tools/README.rst), with `FLOW_HOME` pointing at the OpenROAD flow scripts and
their ASAP7 platform.

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`, which starts sign-off's lock, design, bench, mutants and coverage checks beside
the flow, at eight make jobs. The flow is synthesis and its equivalence with the RTL, the layout to
GDS (floorplan, grid, scan, placement, clock trees, global and detailed routing, fill), the routed
netlist's equivalence with the synthesized one, the own checks with their bad cases (floorplan and
scan targets, clock tree, SLVT share, decision margin, the scan shift through every chain, the
four-state check after reset and the gate-level runs from random starts), `signoff run --early` on
the placed DEF, which also audits the constraints (sdc, constrained and exceptions), and three
sign-off runs side by side on the routed layout: slack; macros and grid; and routing. They fail on
anything that signoff/pending doesn't list. The routed layout's constraint audits run in the whole
sign-off. `make signoff` rebuilds everything and runs the whole sign-off; it runs outside CI. A
rehearsal of `.ci/run` on a clean clone of commit `eb41d10` with an empty HOME passed in 19 minutes
(1,148 s), within the aim of 30 (run record "Closure of the base revision", CI).
`make help` lists the single stages.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `ibisbill_act` |
| model/ | bit-exact reference model |
| tb/ | top-level testbench, unit testbenches, scan shift and four-state testbenches |
| doc/ | specification, interface, design review, integration notes |
| constraints/ | SDC for the func and shift modes |
| eco/ | ECO-1 and ECO-2 patches to the RTL, model and testbench, and the make file that applies them |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, fill, GDS, hand-off and ECO scripts |
| scripts/ | the project's own checks of the layout |
| tools/ | tool-specific make includes, synthesis script and notes |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |

The design is one level, so flat timing across a hierarchy does not apply.
