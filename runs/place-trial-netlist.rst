Trial netlist placed within 3% of the period
============================================

This run closes the trial-netlist step. It is ``make synth layout-place layout-check layout-images``
on the RTL of commit ``c77c3c0`` (netlist sha256 7d7631c061c3), four threads, in a clean build
folder. Synthesis and layout together took 5 min 46 s.

Cause and fix
-------------

The first placement (the run record "First placement of the full netlist") missed by 251.9 ps, and a second one on the netlist of
22:58, after the core's first timing work, by 57.2 ps. Its worst paths were of three kinds::

  u_inverse_rgb ... u_coefficients_1.coefficient[81] -> u_lane_1.group_sum[2][26]    -57.2 ps
  rec_ready -> u_output_recon.rec_data[27]                                             -42.2 ps
  res_data[19] -> u_original_store.gen_bank[1].gen_macro[1].u_sram.macro (data pin)    -15.5 ps

A run on the next netlist then showed the header port as the worst path::

  res_header[5] -> u_descriptor_table.gen_slot[2].held[36]                              -70.2 ps

The residual port reached the macros' data pins, and the header port all eight descriptor slots
through the QP clamp, in the cycle after the port's 300 ps. Both now pass one register first
(``act_input_packer``). rec_ready passed three gates ahead of its fan-out to the 142 output flops;
the next beat is now chosen before rec_ready is known, so rec_ready drives only the load enable
(``act_output_recon``). The engine's lane path improved when the forward engine's vectors were folded,
which removed the butterfly's length multiplexers.

Figures
-------

=========================================  ====================  ====================
Item                                       Netlist of 22:58      This run
=========================================  ====================  ====================
Cells after synthesis                      189,048               188,314
Registers                                  32,516                32,744
Synthesis clock estimate                   met by 3 ps           missed by 1 ps
Core                                       357.4 x 223.3 um      365.4 x 228.4 um
Utilization after repair (with taps)       57.9%                 57.3%
Cells after repair, SLVT share             197,864, 23.8%        197,478, 25.4%
Worst setup slack, SS, ideal clocks        -57.2 ps              -20.0 ps
Total negative setup slack                 -14.8 ns              -0.89 ns
Worst hold slack, SS, ideal clocks         not recorded          -1.5 ps
Global route of the placement              no overflow           no overflow, 17.6%
Floorplan check                            11 of 11              11 of 11
=========================================  ====================  ====================

-20.0 ps is 3.0% of the 666.7 ps period, inside the 5% that the trial-netlist step asks for. The
outline follows the netlist's cell area at the 56% target, so it grew with the size. The remaining
worst paths are the quantizer's multiply (``scale_1`` to ``product_2``, -20.0 ps), the engine lanes'
first stage (-17.1 ps), rec_ready into the scheduler and the output buffer's count (-16.1 and
-15.3 ps) and the rate table's lookup (-15.9 ps).

Not run
-------

Hold is not repaired before the clock tree, and slack with a built tree, the select path's margin for
ECO-1 and the intra-port slack after extraction belong to the first full pass. The size (about 2.4
times the planned 80,000 cells) is open; see the specification's size section.
