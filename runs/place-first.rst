First placement of the full netlist
===================================

The layout flow ran from floorplan to detailed placement on the first netlist of the whole design
(170,419 cells, 31,892 registers, netlist sha256 759355f1f26b), with ``constraints/func.sdc``, ideal
clocks and the SS libraries: ``make layout-place layout-check``. The flow took three to seven minutes on
four threads, depending on the load of the machine.

Figures
-------

=========================================  ==========================================
Item                                       Result
=========================================  ==========================================
Core                                       357.4 x 223.3 um (1.6005), 56.0% at sizing
Utilization after repair (with taps)       57.9%
Cells after repair                         183,357, SLVT 9.9%
Worst setup slack, SS, ideal clocks        -251.2 ps (TNS -698 ns)
Worst hold slack, SS, ideal clocks         -17.1 ps (not repaired at this stage)
Global route of the placement              no overflow, 17.9% of tracks, worst spot 113%
Scan chains                                15 of 2,121 or 2,108 flops on clk, 1 of 90 on pclk
Loads on the scan_en port                  2 (buffer tree)
Floorplan check                            11 of 11 items passed
=========================================  ==========================================

The worst paths run inside the quantizers, for example from ``u_quantizer_rgb.negative_2[1]`` to
``level_full[33]``, through a ripple of full adders: the data arrive at 874.7 ps against a 666.7 ps
clock. Synthesis had already estimated -475.6 ps, so the stage needs more pipelining in the RTL, which
placement cannot make up for.

``signoff run --early`` ran on the placed DEF of the same netlist before the macro stacks were moved
onto the M4 track grid, and passed its placement (taps) and exceptions checks. It failed on two items of the
constraints: the 16 scan_in inputs have no input delay in the func mode, and the scan_out outputs have
no port budget in the limits. Both belong to the constraints, not to the layout.

Decisions
---------

The threshold voltage of a cell is kept through placement, and new cells are LVT. A first trial on the
core netlist alone (an earlier synthesis without the APB side) let repair swap threshold voltages
freely: SLVT rose from 22.4% after synthesis to 35.1%, over the specification's 32%, for a worst slack of
-106.8 ps. With the voltages kept, the same netlist placed at 18.9% SLVT and -140.1 ps.

The stores (original residual, levels, reconstruction) face east with both columns, because their
readers lie east of them. With every slot's columns facing each other, six store macros had the cells on
their nets behind their middle. The floorplan check therefore holds the pin edge to open rows at least
half a channel deep, and reports where the connected cells lie. In this run five store macros still
have their cells behind their middle, by 1.2 to 7.1 um (``u_level_store_ycgco`` 2 and 3,
``u_recon_store_rgb`` 2 and 3, ``u_recon_store_ycgco`` 3), which is listed as a weakness of the
floorplan.

Every macro starts on the M4 track grid as well as on the row grid, so that its pins lie on tracks. On
ASAP7 the two grids meet every eight rows, so stacked macros stand 1.2 um apart instead of 0.12 um.

The pictures of this run come from ``make layout-images`` (``flow/image.tcl``): the floorplan, the
placed design and the congestion map of a global route on the placed DEF.

Not run
-------

Clock tree, routing and hold repair are later stages. The power grid's drop is in the run record "Grid static drop on the floorplan".
