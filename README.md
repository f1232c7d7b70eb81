# Ibisbill-ACT

Ibisbill-ACT is the adaptive color transform residual stage of an 8K encoder core. It codes each
4:4:4 coding unit (4x4 to 32x32) twice, once on its RGB residual and once on its YCgCo-R residual,
with forward and inverse integer transforms, quantization and reconstruction in each color space,
and keeps the color space with the lower cost D + λR. The chosen levels go to the entropy coder and
the chosen reconstructed residual back to the intra predictor. It is one flat ASAP7 block at
1.5 GHz with 40 single-port SRAMs, and the chip places it twice.

<img src="doc/images/routed.png" width="480" alt="Routed block: 40 SRAMs in columns, logic and wires between them">

The picture is the routed block at LANES = 2 (the run record "First routed layout at two lanes"):
the YCgCo-R path along the north half, RGB along the south, data flowing west to east.

## State

The design is **not signed off**. The whole RTL at LANES = 2, with all 40 macros, passes its
testbench, is synthesized, made scan-ready, placed, given clock trees, routed on M1 to M7 with no
router violation, filled and streamed to GDS. RTL freeze is not declared yet, because the routed
layout misses setup in the engines' lane sums by 11.9 ps, which calls for one more RTL change. The
figures below come from commit `aa8f24c` (RTL of `ecce5e2`) and the runs named beside them.

| Target (Ibisbill-ACT requirements) | Measured | Run |
|---|---|---|
| 32x32 unit every 6144/LANES cycles (3,072 at LANES = 2) | 3,072 cycles (FIGURE unit_cycles), LANES = 2 | testbench test=workload, Verilator |
| first chosen word at most 8 cycles after the last reconstructed sample enters the sums | 7 cycles | RTL assertion decision_loop, every testbench run |
| core clock 1.5 GHz at SS with 5% OCV | routed WNS -11.9 ps, TNS -0.54 ns (flow's extraction), open | the run record "First routed layout at two lanes" |
| hold at SS and FF | +5.0 ps at FF, +20.8 ps at SS (flow's extraction) | the run record "First routed layout at two lanes" |
| about 80,000 cells | 121,502 cells after synthesis, 144,107 after layout | the run records "The block at two lanes" and "First routed layout at two lanes" |
| SLVT at most 32% of cells | 18.6% of the routed cells | own check `layout-check-route` |
| utilization 56% on a 1.6:1 rectangle | 56.0% at sizing, 1.6008:1, core 323.3 x 202.0 um | floorplan check |
| signal routing M1 to M7, power M8 and M9 | routed on M1 to M7, 0 router violations | the run record "First routed layout at two lanes" |
| static IR drop 2% per rail | 0.94% on the floorplan (estimate, 6 x 4 feeds) | `make layout-grid-drop` |
| full scan, 16 chains | 16 chains, 22,964 scan flops, every chain shifts in both clocks | own check `scan-shift` |
| clock skew | 32.9 ps at SS on 22,964 flops (own bound 50 ps) | own check `layout-check-route` |
| ECO-1 and ECO-2 | not started | |

Open items, each with its record:

- **Setup.** The routed layout misses by 11.9 ps at SS in the YCgCo-R forward engine's lane sums
  (signoff/pending). The cure is in the RTL.
- **Size.** The block synthesizes to 121,502 cells, 1.5 times the planned 80,000, at LANES = 2, the
  nearer of the two accepted lane counts (the specification, Size). That is still above the
  110,000 cells that a whole sign-off run is known to fit on this machine. At LANES = 2 a 32x32 unit
  takes 3,072 cycles, which is half the rate of the planned four lanes.
- **SRAM clocking.** The SRAMs are clocked level with the flops or up to 27 ps after them, not early
  as the plan intends, because clocking them early took the inverse engines' address paths past
  the period (the run record "First routed layout of the trial netlist").
- **Rates of small units.** At LANES = 2 an engine loses up to 8 cycles at each switch from a short
  first pass to the second pass (design review V1), so rectangular and small units run below
  LANES/6 pixels a cycle. The specification gives the rate of each size.
- **Sign-off.** A whole `signoff run` was started on the routed layout of commit `c573fd8` (two
  cores) and ended with the session after about 100 minutes, before its DRC, gate-level simulation,
  power, IR and clocks checks had reported. Of what it reported, lock, size, design, structure,
  equiv, crossings, placement, lvs, grid, parasitics and corners passed. slack failed on the setup
  miss above (-6.2 ps at SS in sign-off's own timing) and on hold in the shift mode from presetn into
  the APB reset synchronizer (-13.1 ps at FF). electrical failed on the scan_en slew at four
  clock-gate test pins (334.8 ps against 320 ps) and on 51 input ports with no buffer. All four
  stand in signoff/pending.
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
rehearsal of `.ci/run` on a clean clone of commit `aa8f24c` with an empty HOME took 87 minutes on
this machine, most of it in sign-off's macros, grid, slack and routing checks on the routed layout.
Every target passed except those checks' slack, on the shift-mode hold miss, which signoff/pending
has listed since.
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
