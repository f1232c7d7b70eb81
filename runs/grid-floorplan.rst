Grid static drop on the floorplan
=================================

The power grid was analysed on the floorplan, before placement, as the design review asks (R6). The
macros carry the requirements' figures (3 mW per 256x64, 2 mW per other macro, 88 mW in all) and the
logic carries the plan's estimate of 85 mW, spread over the cells in proportion to their area after a
trial spread that is not kept. The supply is taken at 0.63 V (SS), which is harsher than sign-off's
typical corner. M8 and M9 are given 0.4 ohm a square, the value that sign-off uses, because the platform
leaves them without resistance. The command is ``make layout-grid-drop`` (``flow/grid_drop.tcl``), and
the results are in ``build/layout/reports/grid_drop.txt``.

Each net is fed from points on its own M9 straps: a feed stands for the chip grid's via array under a
16 um bump, and reaches every strap of its net under it at three heights. The same points are written
to ``build/layout/reports/grid_sources.toml`` for sign-off's ``[power] sources``.

Run
---

The outline was that of the first full netlist (170,419 cells, netlist sha256 759355f1f26b), a core
of 357.4 x 223.3 um. Four grids were built from the same floorplan.

=====================  ===============  =====================  ==============  ==============
M5 strap pitch         Feeds per net    Feed pitch             VDD drop        VSS drop
=====================  ===============  =====================  ==============  ==============
5.4 um (platform)      5 x 3            71.5 x 74.4 um         2.21%           1.82%
5.4 um                 6 x 4            59.6 x 55.8 um         1.58%           1.33%
2.7 um                 5 x 3            71.5 x 74.4 um         1.59%           1.53%
2.7 um (kept)          6 x 4            59.6 x 55.8 um         0.99%           0.98%
=====================  ===============  =====================  ==============  ==============

With the stacked macros later set on the M4 track grid (1.2 um apart), the kept grid reads 1.00% on
VDD and 0.94% on VSS.

Decisions
---------

* The feed array keeps its pitch at 60 um or less, as the plan requires, so it grows with the outline:
  at least 5 x 3 and 6 x 4 at the present size. The plan's 5 x 3 was sized for a core of about
  294 x 184 um and gives 72 um here.
* The M5 straps are at half the platform's pitch (2.7 um), which takes the drop from 1.58 to 0.99% with
  the same feeds. They take about 9% of the M5 tracks instead of 4.4%.
* Each pair of M6 straps stands in the middle of a gap between M8 straps. With M6 at the platform's
  5.4 um pitch, a large part of the stacked vias from M5 to M8 was refused as obstructed by an M6 strap
  of the other net, and with M6 straps under M8 straps of their own net all of them were.
* The top straps are 1.6 um wide on an 8 um pitch for each net, alternating every 4 um. A 2.0 um width
  on the same floorplan had all 3,724 stacked vias from M5 refused and the lower grid cut off from the
  top, most likely because M8 over 1.805 um wide asks for two cuts from below, which a 0.12 um M5
  strap cannot hold.
  A pitch under 5.2 um would break the 1.0 um spacing of wide M8 and M9.

Unchecked
---------

The 85 mW of logic is the plan's estimate for 80,000 cells, and the netlist has about twice as many,
so the drop must be judged again from the workload's power at sign-off. pdngen reports 220 vias from
M4 to M5 that it could not build where an M5 strap only touches the end of a macro's M4 straps (four
macros of the original residual store); every macro still connects, as check_power_grid shows. The
grid's via spacing has not been checked against the full rule deck yet, which happens at sign-off on
the first routed layout.
