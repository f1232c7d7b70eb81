Routed layout for the whole sign-off run
========================================

These runs took the netlist of commit ``ecce5e2`` (121,502 cells, unchanged RTL) through the layout
flow again, with one change of the flow for each miss that sign-off had found on the first routed
layout at two lanes. Every run used eight threads unless noted, and every figure of the flow is its
own timing on its own extraction at SS (setup) and FF (hold).

What sign-off found
-------------------

The whole run on the layout of commit ``c573fd8`` (run record "First routed layout at two lanes")
reported these misses, and a run of its drc check alone on the same GDS (139 of the die's 693
windows of 10 um, 36 minutes with six jobs) added three rules::

  fail setup/func/SS: -0.0062 ns ... coefficient[17] to ... u_lane_0.group_sum[2][23]; 37 of 48134 endpoints miss
  fail hold/shift/FF: -0.01308 ns (at least 0), presetn to u_reset_apb.stage_first$_DFF_P_/D
  fail slew/func/SS: 4 pins over; worst u_core.u_forward_ycgco.g_second_group[5].u_gate.gate/SE 0.3348 ns (at most 0.32)
  fail port_buffers: 51 ports meet logic with no buffer or pad between
  fail rule/M6.W.2: 1375 of 'Max. vertical width of M6 : 640nm'
  fail rule/V7.M7.EN.1: 229 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
  fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'

The causes were these.

* Setup. Repair kept every cell's threshold voltage, and the worst paths still ran through LVT
  cells, while the block held only 18.6% SLVT cells against the cap of 32%.
* Shift-mode hold. The flow repairs hold under the func constraints, where the reset pins' hold is
  not checked. The shift mode times them against their clock's mean arrival.
* Slew. scan_en is held at 0 by case analysis in the func mode, so repair on the routed wires left
  its tree alone. Only the placement stage freed it.
* Port buffers. The flow buffered no input. Inputs with a large fanout had a buffer from repair,
  and 51 others did not.
* M6.W.2 and V7.M7.EN.1. Each stacked via from an M5 strap to an M8 strap had cuts over the whole
  1.6 um width of the M8 strap, so its M6 pad was 1.536 um high against the 640 nm limit, and the
  M7 to M8 array had one row more than the M7 pad enclosed.
* V0.M1.AUX.3. The router drew its own M1 wires and patches beside two cells' V0 cuts, which left M1
  wider than the cut. Stock blocks route from M2 and do not break this rule.

Runs
----

Run A (commit ``4a38b6a``) buffers every input at its pin, frees scan_en for the electrical repair
on the global and extracted routes with a 10% slew margin, lets setup repair there swap a cell to
SLVT, and adds a stage that repairs hold under the shift constraints after the clock trees. The lane
sums met, and the worst path was then rec_ready into the output buffer's count, which the input
buffer had lengthened by about 20 ps. Sign-off's slack and electrical checks on this layout::

  fail setup/func/SS: -0.00261 ns (at least 0), rec_ready to u_core.u_output_recon.u_buffer.count[1]$_DFF_P_/D; 1 of 48134 endpoints miss
  fail hold/shift/FF: -0.002567 ns (at least 0), rst_n to u_reset_core.stage_first$_DFF_P_/D; 2 of 48131 endpoints miss
  PASS electrical (slew, capacitance and port buffers)

The shift-mode stage had found no hold miss on the clock tree's estimate (+7.7 ps), so routing had
taken about 10 ps from the reset pins' short paths.

Run B (not kept) synthesized the same RTL with the select cycle held 80 ps inside the period, for
the margin that ECO-1 needs. The select path's slack on the flow's extraction rose from +29.3 to
+61.2 ps, but the new netlist (120,117 cells) routed at -21.1 ps WNS and -7.8 ns TNS, with misses in
the lane sums, at rec_ready and on the original store's read path into the distortion sums. The
netlist went back to that of ``ecce5e2``, and the select margin stays open.

Run C (commit ``bd33ea8``) keeps run A and adds the rest.

* The outline is fixed (5,987 sites by 748 rows, core 323.3 x 202.0 um), the size that the measured
  areas gave at RTL freeze.
* Each stacked via from M5 to M8 holds 8 rows of cuts, so its M6 pad is 600 nm high, and its M7 pads
  sit on the M7 tracks. The floorplan's static drop went from 0.96 to 1.04% on VDD and from 1.09
  to 1.17% on VSS (``make layout-grid-drop``, 173 mW).
* The router starts at M2 and reaches the cells' M1 pins from there.
* The shift-mode stage asks 15 ps more hold of the two reset pins.
* Setup repair may give a scan flop at the end of a failing path another drive or threshold of
  the same scan cell.

==================  ========  ==========  ==========  ========  =========  =====  =========
Run C stage         WNS (ps)  TNS (ns)    Hold (ps)   Overflow  Wall       DRC    Cells
==================  ========  ==========  ==========  ========  =========  =====  =========
clock trees         -38.4     -11.26      +2.5        n/a       0:56       n/a    139,746
global route        -7.1      -0.013      +5.3        1,725     1:53       n/a    143,089
detailed route      -1.1      -0.001      +6.9        n/a       0:45       0      144,267
fill and GDS        -1.1      -0.001      +6.9        n/a       0:40       0      144,267
==================  ========  ==========  ==========  ========  =========  =====  =========

Run A ended at -5.5 ps and 140,875 cells, run B at -21.1 ps and 138,962 cells. The shift-mode stage
of run C added 11 hold cells at the reset pins, and the clock tree stage 7,027 hold cells, 473 of
them at 471 of the 1,968 SRAM input pins. Synthesis, equivalence and the layout to GDS took 7.5
minutes. The routed netlist was proved equal to the synthesized one.

Sign-off's slack and electrical checks on run C (commit ``9fd5eed``)::

  fail setup/func/SS: -0.002894 ns (at least 0), rec_ready to u_core.u_output_recon.u_buffer.count[1]$_DFF_P_/D; 1 of 48134 endpoints miss
  hold met in both modes at SS, TT and FF (+6.5 ps at worst); PASS electrical

The own clock check failed on run C, though: the latest SRAM was 33.6 ps behind the flops' mean at
SS, over the 30 ps that the read paths allow. Its clock buffer was LVT where the tree is SLVT.

SRAM clocking
-------------

A trial on run C's placement (six threads) fed each SRAM's clock buffer from two levels above the
nearest register leaf instead of one. It ended at +2.4 ps and 145,600 cells, with 288 hold cells at
SRAM inputs, and put the SRAMs from 52.1 ps ahead of the flops' mean to 10.6 ps after it at SS. The
buffers on the upper nets unbalanced the tree, though, and the flop skew at SS rose from 38.1 to
58.5 ps, over the own bound of 50 ps, so the trial was not kept.

Run D (commit ``b27bc06``) is run C with SLVT buffers at the SRAM clock pins. It is the layout of the
whole sign-off run.

==================  ========  ==========  ==========  ========  =====  =========
Run D stage         WNS (ps)  TNS (ns)    Hold (ps)   Overflow  DRC    Cells
==================  ========  ==========  ==========  ========  =====  =========
clock trees         -36.9     -8.84       +3.6        n/a       n/a    140,257
global route        -34.6     -10.61      +6.5        2,101     n/a    143,053
detailed route      -8.4      -0.43       +5.7        n/a       0      144,108
fill and GDS        -8.4      -0.43       +3.7        n/a       0      144,108
==================  ========  ==========  ==========  ========  =====  =========

The SRAMs now lie from 8.9 ps ahead of the flops' mean to 25.1 ps after it at SS, the flop skew is
37.8 ps, 466 hold cells stand at 464 of the 1,968 SRAM input pins, the SLVT share is 19.2%, and
every own check passes. Setup is 7 ps worse than in run C, in the RGB forward engine's lane sums,
because the changed tree moved the repair's outcome. Sign-off's slack and electrical checks::

  fail setup/func/SS: -0.004977 ns (at least 0), rec_ready to u_core.u_output_recon.u_buffer.count[1]$_DFF_P_/D; 13 of 48134 endpoints miss, by 0.03009 ns in all
  hold met in both modes at SS, TT and FF (+6.3 ps at worst); PASS electrical

The 13 endpoints are rec_ready into the output buffer's count and the scheduler (-5.0 and -1.8 ps)
and eleven bits of the lane sums of the RGB forward and YCgCo-R inverse engines (-3.4 ps at worst).

A further timing ECO on the routed database of run D (two more rounds of repair on extracted wires,
at normal and at high effort) moved the worst slack from -8.4 to -8.1 ps and no further, so it was
not added to the flow. The repair stops there because each further step costs more area than it
gains on these paths, which are a multiply and a sum in one stage and an input with a fixed budget.

Select margin
-------------

The select cycle, from the two registered costs to the select queues, keeps 17.8 ps of slack at SS
in sign-off's timing on run D (+12.4 ps on the flow's extraction), against the 80 ps that the
specification keeps for ECO-1. Synthesis builds the 40-bit compare as a chain of about 20 complex
gates while the cycle has slack. Run B shows that a synthesis constraint can build it faster, and
what that cost elsewhere. This stays open in signoff/pending.
