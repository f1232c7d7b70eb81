First routed layout of the trial netlist
========================================

This run took the LANES = 4 trial netlist (sha256 7d7631c061c3, 188,354 cells after synthesis)
from placement through the clock trees, global and detailed routing, fill and the GDS, to see
every stage work once at full size before the block moved to LANES = 2. It is ``make layout-final
layout-gds layout-check-route`` with six threads, from the floorplan, in a build folder of its own.

Clock trees
-----------

The SRAMs' clock pins are taken off the clock before the tree is built, and each then gets its own
buffer fed one level above the nearest register leaf. Built of LVT buffers, the tree reached the
flops 410 to 440 ps after the port at SS, and the 5% derates on that latency took about 40 ps from
every path between branches and from every port. With SLVT buffers it is 266 to 299 ps::

  clk flops 32654 insertion 279.0 mean, 266.3 to 299.2 ps
  PASS clk_flop_skew: 32.9 ps (limit 50.0)
  clk srams 40 insertion 294.1 mean, 280.6 to 306.0 ps
  clk port registers 596 insertion 282.4 mean, 269.7 to 292.7 ps

The plan clocks the SRAMs somewhat early for their 50 ps input hold. Fed two levels up they were 8
to 43 ps ahead of the flops' mean and took 391 hold cells at their inputs instead of 1,101, but the
inverse engines' SRAM address paths then missed by 24 ps. They are fed one level up until those
paths have room (``CTS_MACRO_LEVELS``), so the SRAMs stand from level with the flops' mean to 27 ps
after it, and the plan's intention is not met in this run.

Figures by stage
----------------

Setup at SS with propagated clocks, hold at FF. Overflow counts gcell edges over their derated
capacity; none was short of physical tracks.

==================  ========  ==========  ==========  ==========  ========  =====  =========
Stage               Wall      Peak        WNS (ps)    TNS (ns)    Hold      DRC    Cells
==================  ========  ==========  ==========  ==========  ========  =====  =========
clock trees         2:29      3.0 GB      -36.7       -19.8       +4.5      n/a    210,190
global route        7:03      4.1 GB      -22.2       -8.0        +5.2      n/a    215,932
detailed route      5:38      6.1 GB      -13.8       -2.08       +6.0      0      216,816
fill and GDS        1:13      2.9 GB      -13.8       -2.08       +6.0      0      216,816
==================  ========  ==========  ==========  ==========  ========  =====  =========

After the tree the worst paths were rec_ready into the output flops (-36.7 ps) and the clock-gate
enables of the inverse engine's second-pass groups (-33 ps). After detailed routing the worst path
was the lane multiply, ``u_coefficients_*.coefficient`` to ``u_lane_*.group_sum``, 22 gates with
about 2 ps of skew, which the layout can't close. The final layout has 14,957 hold cells, 1,397 of
them at SRAM inputs, on 1,113 of the 1,968 input pins. Its SLVT share is 23.9% and its utilization
59.2%. The routed netlist was proved equal to the synthesized one in 7 s.

Global routing left 242 gcell edges over their derated capacity, by about one track each, where
routes cross the macros on M6, the only horizontal layer above them. Giving M6 its full capacity cut
them to 7 to 10, but the detailed route then took far longer and did not close, so the setting stayed.
A hold margin of 15 ps at global route took 15,000 hold buffers and left 62 router violations, so it
stayed at 5 ps.

Not checked
-----------

Sign-off was not run on this layout: at 216,816 cells it is far above the size that a whole run fits
on this machine. The GDS was not read by the kit's rule deck.
