# Ibisbill-ACT

Ibisbill-ACT is the adaptive color transform residual stage of an 8K encoder core. It codes each
4:4:4 coding unit (4x4 to 32x32) twice, once on its RGB residual and once on its YCgCo-R residual,
with forward and inverse integer transforms, quantization and reconstruction in each color space,
and keeps the color space with the lower cost D + λR. The chosen levels go to the entropy coder and
the chosen reconstructed residual back to the intra predictor. It is one flat ASAP7 block at
1.5 GHz with 40 single-port SRAMs, and the chip places it twice.

<img src="doc/images/overview.png" width="480" alt="Routed block without its wires: 40 SRAMs in pairs of columns, placed cells between them, pins on the edges">

The picture is layout N of the release 1.2 candidate at LANES = 2 (run record "Commit count, feed
sites and frozen ECO check"), drawn without its wires by `make layout-overview`. The 40 SRAMs (green)
stand in pairs of columns along the data flow from west to east, with the YCgCo-R path in the north
half and RGB in the south, and the placed cells (grey) fill the channels between them. The residual
enters on the west edge, the levels leave on the east, the intra port is on the north edge and APB,
clocks and scan are on the south.

## State

Commit `38d8cdf` is the candidate for release 1.2. It holds two revisions on layout N. The base
revision is signed off: SIGNOFF PASS at that commit. The ECO revision ends **SIGNOFF OPEN**, not
PASS: sign-off's rtl check gives different verdicts on the same inputs and can't settle layout N, so
it stands for both revisions on a row of signoff/pending whose reason starts with 'tool:', and the
equivalence checker's proofs stand in for it (Open items below; run record "Commit count, feed
sites and frozen ECO check", sections The rtl check's search and Release run of 3b6e7da). Every other
check passes in both revisions. Release 1.1 (commit `a25ea00`) is the last release with both
revisions at SIGNOFF PASS.

- The **base revision** is the RTL with gated SRAM clocks and a register file that counts each unit
  in the table bank that it took at its first beat, on layout N.
- The **ECO revision** is the base with ECO-1 and then ECO-2, each a scripted edit of the routed
  database.

The runs, newest last:

- `make signoff` on clean clones of `af0dc5f` and of `e098dad`: base SIGNOFF PASS at ibisbill_act,
  28 passed, setup +6.1 ps, hold +6.7 ps, 221.7 mW, static drop 1.20% on VDD and 1.09% on VSS; 2,868
  of the rtl check's 71,709 compare points rest on its random runs. The e098dad run's ECO revision
  failed the rtl check and passed its other 28 checks.
- `make signoff` on a clean clone of `3b6e7da` (SIGNOFF_ARGS "-j 6 --record", make -j 4, empty HOME)
  rebuilt layout N byte for byte and stopped after 5,383 s: base SIGNOFF FAIL, 27 passed with the
  same figures, rtl failed as the ECO revision's does, with 3,161 registers and 502 SRAM inputs
  "different" and none proved different. make equiv and make equiv-final passed (EQUIVALENT, exit 0).
- `make eco-signoff` in the e098dad clone checked out at `3b6e7da`, whose ECO stages were up to date:
  SIGNOFF OPEN at ibisbill_act_eco after 4,690 s, 28 passed, rtl open on the 'tool:' row. Setup +4.3
  ps at SS, hold +6.7 ps at FF, 221.8 mW, static drop 1.20% on VDD and 1.09% on VSS. The ECO stages'
  own counts, proofs, frozen checks, scan shift and layout checks have the figures of the table below,
  from the e098dad run.
- `make signoff-base` in the clone of `3b6e7da` checked out at `38d8cdf`, whose stages were up to
  date (SIGNOFF_ARGS "-j 4 --record", make -j 4, empty HOME): SIGNOFF PASS at ibisbill_act after
  3,829 s, 28 passed, with the figures of the first bullet; the rtl check passed on its first
  reading, 2,868 of 71,709 compare points on its random runs, with the note that nothing fails under
  the 'tool:' row.

No single `make signoff` on a clean clone of `38d8cdf` has run: the clean clone of `3b6e7da` stopped
at the base's rtl check, and the last two runs reused clones whose stages were up to date.

The hand-off views of both revisions were built in the e098dad run, and their inputs have not
changed since. runs/signoff.csv holds the figures of these runs: each revision's runs wrote the same
figures, and its ECO rows come from runs whose rtl check failed or stood open.

Release 1.1 is commit `a25ea00` (layout M). A settings commit that executes in the cycle of a unit's
first beat locks its register file for good, and its static drop was judged with each VDD feed on
the square of a VSS feed. Release 1.0 is commit `e530004` (layout J).

RTL freeze was declared at commit `ecce5e2`. The RTL changed after it where the sign-off timing
report of run D called for it (registered ready behind the rec_ and lvl_ ports, the lane sums on one
clock gate), for release 1.1 where the power report called for the SRAM clock gates, and for release
1.2 where the commit's bank count was wrong. The
outline is fixed (core 323.3 x 202.0 um, die 327.6 x 206.3 um; the specification, Floorplan), and
the locked limits hold it.

| Target (Ibisbill-ACT requirements) | Base revision | ECO revision | Run |
|---|---|---|---|
| 32x32 unit every 6144/LANES cycles (3,072 at LANES = 2) | 3,072 cycles (FIGURE unit_cycles), LANES = 2 | 3,072 cycles, LANES = 2 | testbench test=workload, Verilator, in each whole sign-off run |
| first chosen word at most 8 cycles after the last reconstructed sample enters the sums | 7 cycles | 7 cycles | RTL assertion decision_loop, every testbench run |
| core clock 1.5 GHz at SS with 5% OCV | met, setup +6.1 ps at SS | met, setup +4.3 ps at SS (+1.5 ps in the flow's extraction) | whole sign-off runs of `e098dad` |
| hold at SS and FF, both modes | met, +6.7 ps at worst | met, +6.7 ps at worst | whole sign-off runs of `e098dad` |
| workload power at most 260 mW (locked goal, an estimate on abstract SRAM views) | 221.7 mW | 221.8 mW | whole sign-off runs of `e098dad` |
| about 80,000 cells | 120,611 cells after synthesis, 142,776 after layout | 143,181 after layout | synthesis, layout N, ECO-2 stage |
| SLVT at most 32% of cells | 17.37% of the routed cells | 17.46% | own checks `layout-check-route` on layout N, `eco2-layout-checks` |
| utilization 56% on a 1.6:1 rectangle | 55.8% at sizing, 59.44% after layout, 1.6008:1, fixed at RTL freeze | 59.51% after both ECOs, same outline | floorplan check, layout N and `eco2-layout-checks` |
| signal routing M1 to M7, power M8 and M9 | signals on M2 to M7, 0 router violations | 0 router violations after each ECO | layout N, ECO stages |
| static IR drop 2% per rail | 1.20% on VDD, 1.09% on VSS, from 24 feed sites of each net | 1.20% on VDD, 1.09% on VSS, same feed sites | whole sign-off runs of `e098dad` |
| full scan, 16 chains | 16 chains, every chain shifts in both clocks | 16 chains, 20 new flops in chains 4, 5 and 9 | own check `scan-shift`, and `eco1-scan-shift`, `eco2-scan-shift` |
| clock skew | 35.0 ps at SS (own bound 50 ps), SRAMs 37.5 ps ahead to 13.0 ps behind the flop mean | 35.0 ps at SS, SRAMs 37.7 ps ahead to 12.8 ps behind; tree frozen, each new flop on an existing leaf | own checks `layout-check-route`, `eco2-layout-checks`; sign-off's frozen check |
| ECO-1 decision margin, 20 ps at SS | cost stage 36.3 ps, select cycle 27.3 ps | cost stage 34.3 ps, select cycle 26.4 ps | own check `check_decision_margin` |
| each ECO at most 300 cells and 2% of instances moved | n/a | ECO-1 192 cells, 8 moved (0.005%); ECO-2 289 cells, 8 moved (0.005%) | own count `eco1-count`, `eco2-count` |
| macros, pins, power grid and clock tree frozen | n/a | pins, outline, clock tree and V7 to M9 unchanged; every SRAM and every VDD and VSS wire and via unchanged | sign-off's frozen check; own checks `eco1-frozen`, `eco2-frozen` |
| each ECO's netlist proved equal to its patched RTL | n/a | ECO-1 and ECO-2, three links each, all exit 0; the first two links start from reset | `eco1-equiv`, `eco2-equiv` |

Open items and weaknesses, each with its record:

- **rtl check on a 'tool:' row.** Sign-off's rtl check can't settle layout N. On the base revision,
  with the same layout, netlist, RTL and draw, it passed in the runs of `af0dc5f`, `e098dad` and
  `38d8cdf` and failed in the run of `3b6e7da`; it fails the ECO revision in every run. In each
  failing run it proves no register different: every miss runs through registers that its search
  for partners leaves unpaired once that search gives up (run record "Commit count, feed sites and
  frozen ECO check", sections The rtl check's search and Release run of 3b6e7da). The check of both
  revisions stands in signoff/pending on a row whose reason starts with 'tool:'. In its place stand
  the equivalence checker's proofs: for the base, synthesized netlist against the RTL from reset
  (`make equiv`) and routed against synthesized netlist register by register (`make equiv-final`);
  for the ECO revision, three proofs of each ECO (`make eco1-equiv`, `make eco2-equiv`: patched RTL
  to patched synthesis and that to the ECO netlist, both from reset, and ECO netlist to routed
  netlist register by register); and sign-off's equiv check of each layout. The ECO revision's run
  therefore ends SIGNOFF OPEN, not SIGNOFF PASS. Synthesis names that the check's RTL reader pairs
  would take the [[retimed]] arrays out of that search; that needs a new synthesis and layout.
- **Size.** The block synthesizes to 120,611 cells, 1.5 times the planned 80,000, at LANES = 2, the
  nearer of the two accepted lane counts (the specification, Size). At LANES = 2 a 32x32 unit takes
  3,072 cycles, which is half the rate of the planned four lanes.
- **Rates of small units.** At LANES = 2 an engine loses up to 8 cycles at each switch from a short
  first pass to the second pass (design review V1), so rectangular and small units run below
  LANES/6 pixels a cycle. The specification gives the rate of each size.
- **ECO sign-off reference.** The ECO configuration compares the layout with the ECO netlist, not
  with the patched synthesis, against which sign-off's equivalence check left 12 unchanged
  phase-sum registers undecided. The equivalence checker proves the ECO netlist equal to the patched
  synthesis, and sign-off's rtl check compares the layout with the patched RTL (run record "ECO-1
  and ECO-2 on layout J").
- **ECO function checks.** `make eco1-bench` and `make eco2-bench` run sign-off's function checks on
  the patched copies, whose lock check has no locked files beside it and reports N/A, which is not a
  pass. The ECO revision's whole run does check the lock.
- **ECO revision timing.** ECO-1's bias adder runs from the product register back into it and
  puts one gate after the YCgCo-R multiplier's late bits. It meets setup because its cone is
  synthesized against the start database's arrival and required times at SS
  (`flow/eco_cone_timing.tcl`, 40 ps kept for the new wires) and because the ECO's repair sizes the
  start gates of up to 20 paths of each endpoint that it lengthens (run record "Commit count, feed
  sites and frozen ECO check"). The ECO revision keeps +1.5 ps in the flow and +4.3 ps in
  sign-off at SS, so a later change on these paths has little room. The ECO netlist carries the same
  cone built without that timing, which the equivalence checker and sign-off's equiv check both
  compare with the layout.
- **SRAM clock gates.** The gated macros' read data now holds between accesses, so the SRAM model's
  unknown output after an idle cycle no longer shows in the RTL runs; the capture flop still loads
  only after a read. Sign-off's rtl check left 2,852 of 71,730 compare points, among them the SRAMs'
  ce pins, to 20,000 random cycles on layout M, and 2,868 of 71,709 on layout N; the equivalence
  checker's proof of the routed netlist is complete. The flops were not gated further (8,090 flops on the free clock, 15.8 mW).
- **Weaknesses found.** The output buffers' unit_sent assertion (unit_length) holds the documented
  minimum of four reconstruction beats and twelve level words, stricter than the two beats that
  unit_sent needs, and its bad cases are mutated RTL copies, since no port stimulus can make a unit
  shorter; the new backpressure patterns were written with
  the output buffer's RTL, not independently of it; the gate-level runs have no delays; three
  mutants survive in base RTL lines (a coefficient row bit, read_done of an SRAM wrapper, the output
  state of the reconstruction control); the decision's unit testbench can't fire ECO-1's two new
  assertions from its task-driven inputs, so there it relies on its cost check; a YCgCo-R level of
  exactly +32,768 at shift 2 is tested only in the quantizer's unit testbench; the netlist
  difference's z3 and miter time-outs are wall-clock time, so its cone can move by a gate or two
  between runs on a loaded machine; the ECO-1 patched synthesis gave 122,511 and 122,471 cells in
  two runs of the same patch; the netlist difference and the paired proof of the routed netlist held
scan_mode at 0 where sign-off holds scan_en alone, which let a reset net through that differs in scan
mode, and both now hold scan_en alone; the unit testbench of a commit at a unit's first beat drives
  4x4 units and the request handshake directly, without the APB slave and the clock crossing; the
  beats that follow a stall (the interface, Rates) rest on the output buffers' RTL and a probe
  simulation that is not part of the project. The gate-level runs from random starts are in the run
  record "Gate-level runs from random start states".

## Building

The project needs the installed `signoff` command (the project's sign-off) and the tools listed in
[tools/README.rst](tools/README.rst), with `FLOW_HOME` pointing at the OpenROAD flow scripts and
their ASAP7 platform.

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`, which starts sign-off's lock, design, bench, mutants and coverage checks beside
the flow, at eight make jobs, and the unit testbench of a commit at a unit's first beat with its bad
case (`make unit-commit`). The flow is synthesis and its equivalence with the RTL, the layout to
GDS (floorplan, grid, scan, placement, clock trees, global and detailed routing, fill), the routed
netlist's equivalence with the synthesized one, the own checks with their bad cases (floorplan and
scan targets, clock tree, SLVT share, decision margin, the scan shift through every chain, the
four-state check after reset and the gate-level runs from random starts), `signoff run --early` on
the placed DEF, which also audits the constraints (sdc, constrained and exceptions), and three
sign-off runs side by side on the routed layout: slack; macros and grid; and routing. They fail on
anything that signoff/pending doesn't list. The routed layout's constraint audits run in the whole
sign-off. `make signoff` rebuilds both revisions from a clean checkout and runs every check: the
base to GDS, its own checks and its whole sign-off run, then ECO-1 and ECO-2 on the routed database,
their counts, proofs, frozen checks, scan shift and the netlist difference's bad cases, the routed-layout own checks
on ECO-2's layout (`make eco2-layout-checks`), the ECO revision's whole sign-off run and the hand-off
views of both revisions. It runs outside CI and took 9,946 s on commit `e098dad`. The project's CI
run of commit `c6bad07` passed in 1,089 s, within the aim of 30 minutes. `make help` lists the
single stages.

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

[doc/images/routed.png](doc/images/routed.png) shows layout N with its wires up to M7, drawn from the
same DEF by flow/image.tcl at 600 pixels.
