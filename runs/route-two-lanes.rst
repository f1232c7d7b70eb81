First routed layout at two lanes
================================

These runs took the LANES = 2 netlist through the whole layout flow for the first time. The
netlist of commit ``ecce5e2`` (121,502 cells after synthesis, 23.5% SLVT, proved equal to the RTL)
was placed and routed with eight threads. Two earlier attempts on the netlist of commit
``9830719`` and one on ``ecce5e2`` did not close the detailed route, and this record says why.

Router violations over the macros
---------------------------------

The first detailed route of the ``9830719`` netlist ended with four violations after 30 rounds::

  Violations left: 2 Corner Spacing on M1, 2 Short on M6.
    1 at ( 86.07 149.06 ) - ( 86.25 149.09 ): more nets than tracks
    1 at ( 196.92 125.95 ) - ( 196.98 125.98 ): more nets than tracks

Extraction then refused the layout (two shorts), and the stage stopped. A second pass over the same
guides ended on the same four places. Taking the wires off the six nets at the violations and
routing them again from new global routes left six of them open, because there were no tracks to
give them. Global routing had left 336 gcell edges over their derated capacity, all of them
horizontal, and 300 of them over the YCgCo-R forward engine's transpose macros and beside the
inverse ones, where M6 is the only horizontal layer above a macro. Two placement experiments did
not help: routability-driven placement left the placement as it was (its estimate saw the worst
1% of the core at 0.91 of its target), and a 36 um channel between the engines' macro columns
cut the edges to 281 but made setup 34 ps worse.

The ``ecce5e2`` netlist routed with a single M6 short over a reconstruction macro, and the router
named the cause::

  Cure: fewer wires over blocks (most over u_core.u_recon_store_rgb.gen_macro[3] ...

The global router now keeps half of M6 over every macro for the detailed route
(``GRT_MACRO_M6_ADJUSTMENT``), so fewer routes cross the macros. The same placement and tree then
routed with no violation at the first pass. The global router counts 2,825 edges over their
adjusted capacity, almost all of them over the macros where the capacity was halved on purpose,
and none over the tracks that exist.

Figures
-------

Setup at SS, hold at FF, from the flow's own timing on its extraction (propagated clocks, 5%
derates, 20 ps setup and 8 ps hold uncertainty).

==================  ========  ==========  ==========  ==========  ========  =====  =========
Stage               Wall      Peak        WNS (ps)    TNS (ns)    Hold      DRC    Cells
==================  ========  ==========  ==========  ==========  ========  =====  =========
placement           3 min     2.1 GB      -13.5       n/a         n/a       n/a    129,954
clock trees         1:40      2.5 GB      -37.6       -8.6        +5.2      n/a    139,448
global route        3:41      3.0 GB      -18.8       -2.2        +5.1      n/a    142,712
detailed route      3:07      4.9 GB      -11.9       -0.54       +5.0      0      144,107
fill and GDS        1:06      2.2 GB      -11.9       -0.54       +5.0      0      144,107
==================  ========  ==========  ==========  ==========  ========  =====  =========

The clock tree stage added 5,772 hold cells, 575 of them at 538 of the 1,968 SRAM input pins. The
core is 323.3 x 202.0 um at 56.0% utilization from the netlist's area and the macros' (aspect
1.6008), with 22,964 scan flops in 16 chains.

The worst paths after routing all end in the YCgCo-R forward engine's lane sums::

  u_forward_ycgco ... u_coefficients_0.coefficient[17] -> u_lane_0.group_sum[2][23]   -12.0 ps
  u_forward_ycgco ... u_coefficients_1.coefficient[10] -> u_lane_1.group_sum[7][17]   -10.0 ps

This is a product of an 18-bit butterfly value and an 8-bit coefficient and the sum of eight such
products in one stage, which the layout can't shorten further. It needs an RTL change (a split of
the sum across the stage boundary), which is the next work.

Not checked
-----------

The SRAMs are clocked level with the flops' mean or later, not early as the plan intends (the run
record "First routed layout of the trial netlist" says why). The kit's rule deck was not run on
the GDS by the flow; sign-off runs it.
