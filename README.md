# Ibisbill-ACT

Ibisbill-ACT is the adaptive color transform residual stage of an 8K encoder core. It codes each
4:4:4 coding unit (4x4 to 32x32) twice, once on its RGB residual and once on its YCgCo-R residual,
with forward and inverse integer transforms, quantization and reconstruction in each color space,
and keeps the color space with the lower cost D + λR. The chosen levels go to the entropy coder and
the chosen reconstructed residual back to the intra predictor. It is one flat ASAP7 block at
1.5 GHz with 40 single-port SRAMs, and the chip places it twice.

<img src="doc/images/routed.png" width="480" alt="Routed block: 40 SRAMs in columns, logic and wires between them">

The picture is the routed block at LANES = 2 (run D of the run record "Routed layout for the whole
sign-off run"): the YCgCo-R path along the north half, RGB along the south, data flowing west to east.

## State

The design is **not signed off**. RTL freeze is declared at commit `ecce5e2`: the RTL has not changed
since, and a later RTL change needs a reason from a report, a review or a failing test. The outline
was fixed at the same point (core 323.3 x 202.0 um, die 327.6 x 206.3 um; the specification,
Floorplan). The whole RTL at LANES = 2, with all 40 macros, passes its testbench, is synthesized,
made scan-ready, placed, given clock trees, routed on M2 to M7 with no router violation, filled and
streamed to GDS. The figures come from commit `b27bc06` (RTL of `ecce5e2`) and the runs named beside
them.

| Target (Ibisbill-ACT requirements) | Measured | Run |
|---|---|---|
| 32x32 unit every 6144/LANES cycles (3,072 at LANES = 2) | 3,072 cycles (FIGURE unit_cycles), LANES = 2 | testbench test=workload, Verilator |
| first chosen word at most 8 cycles after the last reconstructed sample enters the sums | 7 cycles | RTL assertion decision_loop, every testbench run |
| core clock 1.5 GHz at SS with 5% OCV | setup -5.0 ps on 13 of 48,134 endpoints, open | sign-off's slack on run D |
| hold at SS and FF, both modes | met, +6.3 ps at worst | sign-off's slack on run D |
| about 80,000 cells | 121,502 cells after synthesis, 144,108 after layout | run records "The block at two lanes" and "Routed layout for the whole sign-off run" |
| SLVT at most 32% of cells | 19.2% of the routed cells | own check `layout-check-route` |
| utilization 56% on a 1.6:1 rectangle | 56.0% at sizing, 1.6008:1, fixed at RTL freeze | floorplan check |
| signal routing M1 to M7, power M8 and M9 | signals on M2 to M7, 0 router violations | run D |
| static IR drop 2% per rail | 1.90% on VDD, 1.98% on VSS (workload power 341 mW, 6 x 4 feeds a net) | sign-off's ir on run D |
| full scan, 16 chains | 16 chains, 22,964 scan flops, every chain shifts in both clocks | own check `scan-shift` |
| clock skew | 37.8 ps at SS on 22,964 flops (own bound 50 ps) | own check `layout-check-route` |
| ECO-1 and ECO-2 | not started; the select cycle keeps 17.8 ps of the 80 ps planned for ECO-1 | sign-off's slack on run D |

A whole `signoff run` on the routed layout of commit `b27bc06` (four jobs, 2 hours) passed 27
checks, among them drc (no rule beyond the stock set on 139 of 693 windows), lvs, gatesim, power,
ir, clocks, electrical, macros, grid, routing, crossings, equiv, bench, coverage and mutants, and
failed only slack, on the setup miss below, which signoff/pending lists. Its figures are in
runs/signoff.csv (written by `signoff run --record`).

Open items, each with its record:

- **Setup.** 13 endpoints miss by up to 5.0 ps at SS in sign-off's timing: rec_ready into the output
  buffer's count and the scheduler, and bits of the engines' lane sums (signoff/pending). Repair on
  the routed wires gains nothing more, so both need an RTL change.
- **Select margin.** The select cycle keeps 17.8 ps of setup slack, against the 80 ps that the
  specification keeps for ECO-1 (signoff/pending).
- **Size.** The block synthesizes to 121,502 cells, 1.5 times the planned 80,000, at LANES = 2, the
  nearer of the two accepted lane counts (the specification, Size). At LANES = 2 a 32x32 unit
  takes 3,072 cycles, which is half the rate of the planned four lanes.
- **SRAM clocking.** The SRAMs are clocked from 8.9 ps ahead of the flops' mean to 25.1 ps after it,
  not early as the plan intends, because feeding them from higher in the tree unbalanced the flops'
  tree (run record "Routed layout for the whole sign-off run").
- **Rates of small units.** At LANES = 2 an engine loses up to 8 cycles at each switch from a short
  first pass to the second pass (design review V1), so rectangular and small units run below
  LANES/6 pixels a cycle. The specification gives the rate of each size.
- **Gate-level runs from random starts** (design review R5) have not been made. The four-state run
  on the routed netlist and the random-start runs on the RTL pass.
- **Mutants.** Sign-off's mutant check passes its bars; the survivors and why they show at no port
  are in the run record "First mutant runs".

## Building

The project needs the installed `signoff` command (the project's sign-off) and the tools listed in
[tools/README.rst](tools/README.rst), with `FLOW_HOME` pointing at the OpenROAD flow scripts and
their ASAP7 platform.

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`, which runs two branches side by side. One is sign-off's lock, design, bench,
mutants and coverage checks. The other is synthesis and its equivalence with the RTL, the layout
flow to GDS (floorplan, grid, scan, placement, clock trees, global and detailed routing, fill), the
routed netlist's equivalence with the synthesized one, the own checks with their bad cases (floorplan
and scan targets, clock tree, SLVT share, the scan shift through every chain and the four-state
check after reset), `signoff run --early` on the placed DEF, and sign-off's constraint, macro, grid,
routing and slack checks on the routed layout, which fail on anything that signoff/pending doesn't
list. `make signoff` rebuilds everything and runs the whole sign-off; it runs outside CI. A
rehearsal of `.ci/run` on a clean clone of commit `d6c682e` with an empty HOME passed in 77 minutes
on this machine, against the aim of 30, most of it in sign-off's macros, slack and routing checks on
the routed layout.
`make help` lists the single stages.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `ibisbill_act` |
| model/ | bit-exact reference model |
| tb/ | top-level testbench, unit testbenches, scan shift and four-state testbenches |
| doc/ | specification, interface, design review, integration notes |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, fill and GDS scripts |
| scripts/ | the project's own checks of the layout |
| tools/ | tool-specific make includes, synthesis script and notes |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |

The design is one level, so flat timing across a hierarchy does not apply.
