# Ibisbill-ACT

Ibisbill-ACT is the adaptive color transform residual stage of an 8K encoder core. It codes each
4:4:4 coding unit (4x4 to 32x32) twice, once on its RGB residual and once on its YCgCo-R residual,
with forward and inverse integer transforms, quantization and reconstruction in each color space,
and keeps the color space with the lower cost D + λR. The chosen levels go to the entropy coder and
the chosen reconstructed residual back to the intra predictor. It is one flat ASAP7 block at
1.5 GHz with 40 single-port SRAMs, and the chip places it twice.

<img src="doc/images/placed.png" width="480" alt="Placed trial netlist: 40 SRAMs in two rows, logic between them">

The picture is the placed trial netlist (the run record "Trial netlist placed within 3% of the period"): the YCgCo-R path along the
north half, RGB along the south, data flowing west to east.

## State

The design is **not signed off**. This revision is the trial netlist: the whole RTL at full size
(LANES = 4, all 40 macros) passes its testbench, is synthesized, made scan-ready and placed on the
designed floorplan. Clock trees, routing, GDS and the whole sign-off run are the next step. The
figures below come from commit `dd883b7` and the runs named beside them.

| Target (Ibisbill-ACT requirements) | Measured | Run |
|---|---|---|
| 32x32 unit every 6144/LANES cycles (1,536 at LANES = 4) | 1,536 cycles (FIGURE unit_cycles) | testbench test=workload, Verilator |
| first chosen word at most 8 cycles after the last reconstructed sample enters the sums | 7 cycles | RTL assertion decision_loop, every testbench run |
| core clock 1.5 GHz at SS with 5% OCV | placed WNS -20.0 ps, TNS -0.89 ns (ideal clocks) | the run record "Trial netlist placed within 3% of the period" |
| hold at SS and FF | not measured yet (no clock tree) | |
| about 80,000 cells | 188,314 cells after synthesis | the run record "Trial netlist placed within 3% of the period", open |
| SLVT at most 32% of cells | 25.4% after placement | the run record "Trial netlist placed within 3% of the period" |
| utilization 56% on a 1.6:1 rectangle | 56.0% at sizing, 57.3% after repair, 1.5995:1 | the run record "Trial netlist placed within 3% of the period" |
| signal routing M1 to M7, power M8 and M9 | set in the flow; not routed yet | floorplan check |
| static IR drop 2% per rail | 0.99% VDD, 0.98% VSS on the floorplan (estimate) | the run record "Grid static drop on the floorplan" |
| full scan, 16 chains | 16 chains, 32,744 scan flops | floorplan check |
| ECO-1 and ECO-2 | not started | |

Open items, each with its record:

- **Size.** The block synthesizes to about 2.4 times the planned 80,000 cells, mostly in the four
  transform engines (about 28,000 each). A two-lane engine is built and tested alone, but the core
  around it is four samples wide, so the block stays at LANES = 4. The sign-off command fits about
  110,000 cells on this machine, so a whole sign-off run is not expected to fit at this size. See
  the specification, Size.
- **Timing.** The placed design misses by 20 ps before the clock tree.
- **Mutants.** Sign-off's mutant check passes its bars (3 of 50 survived in the CI rehearsal).
  One earlier survivor got a test that kills it; why the others show at no port is in
  the run record "First mutant runs".

## Building

The project needs the installed `signoff` command (the project's sign-off) and the tools listed in
[tools/README.rst](tools/README.rst), with `FLOW_HOME` pointing at the OpenROAD flow scripts and
their ASAP7 platform.

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench and mutants checks, synthesis, equivalence of the
synthesized netlist with the RTL, floorplan, power grid, scan and placement, the floorplan check,
`signoff run --early` on the placed DEF, and equivalence of the placed netlist with scan.
`make help` lists the single stages. A rehearsal of `.ci/run` on a clean clone with an empty HOME
passed in 31 min 41 s on this machine, of which the mutant check took 12.5 min and the early
sign-off run 10 min.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `ibisbill_act` |
| model/ | bit-exact reference model |
| tb/ | top-level testbench and unit testbenches |
| doc/ | specification, interface, design review, integration notes |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, grid, scan and placement scripts |
| scripts/ | the project's own checks |
| tools/ | tool-specific make includes, synthesis script and notes |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |

The design is one level, so flat timing across a hierarchy does not apply.
