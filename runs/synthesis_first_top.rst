First synthesis of the whole block
==================================

These runs are the first synthesis of the complete RTL (LANES = 4, all
40 macros) with the func constraints at the SS corner, LVT and SLVT. They
decide two settings of the synthesis script and give the cell count by
unit that the plan asks for (Ibisbill-ACT design review, R9). Runs A and B
read the first complete top. Run C reads the RTL an hour later, after the
engines' coefficient tables were moved into registers, with the script of
run B, and was carried through placement.

Runs
----

====  ===============================  ========  =========  ======  =========
Run   Change                           Cells     Registers  SLVT    Clock
====  ===============================  ========  =========  ======  =========
A     as first written                 170,419   31,892     12.3%   -275 ps
B     zero clock latency at the ports  186,195   31,892     22.8%   -66 ps
C     later RTL, script of run B       188,354   32,744     29.3%   -1 ps
====  ===============================  ========  =========  ======  =========

Cells, registers and the clock come from the synthesis estimate in
``build/synth/synth.log``, the SLVT share from
``build/synth/cells.txt``. The clock column is the estimated miss of the
666.7 ps period after placement, clock tree and repair, with the 5% late
derate. Runs A and B made no layout; run C was placed (below).

Port paths charged with the tree (run A)
----------------------------------------

In run A synthesis charged its estimate of the clock tree (162 ps) to every
path from an input and to an output, because it took the port delays to
count from the clock pin. The constraints set them from the registers' mean
clock arrival instead, so the tree cancels at the ports. Paths such as
``rec_tag`` from its flop to the pin then missed by about 100 ps, the clock
was out of reach as a whole, and synthesis stopped working on the core
paths. The script now sets a zero clock latency after reading the
constraints. Run B then missed by 66 ps, with the worst paths inside the
design::

  u_core.u_scheduler.decision_slot[2] -> u_core.u_decision.product_ycgco[35]   -66 ps
  rec_ready -> u_core.u_output_recon.u_buffer.entry[2][61]                   -42 ps
  u_core.u_output_recon.rec_valid -> rec_valid                               -10 ps

The first is the cost multiply fed from the descriptor slot select in the
same cycle. The second is the intra-port ready, which loads the skid buffer
within the 234 ps that the port leaves inside the block. In run C the
worst paths were the intra-port ready into ``u_output_recon.rec_data``
(-1 ps) and a lane's sum of products in ``u_forward_ycgco`` (-1 ps).

SLVT share
----------

With the default price of SLVT cells (4% above their LVT twins) trial runs
of the datapath alone (``act_core``, without the APB side) gave 42.8% SLVT
cells, and 59.6% on one forward engine alone. At 12% the share was 31%, at
20% it was 22%, and the clock estimate moved by less than 5 ps. The script prices SLVT at 15%, which gave
22.8% on the whole block in run B and 29.3% in run C, under the
specification's 32% but close to it in run C. The share after the tree and
timing repair is not known yet.

Cells by unit
-------------

``make synth-units`` builds the RTL of run C with every module kept apart
and one 666.7 ps clock, and counts the cells below each instance of the
core (``build/synth/units/cells_by_unit.txt``). Its total, 193,140 cells,
is 3% above run C, whose netlist is optimised across the units.

=====================================================  ========  =======
Unit group (the plan's size estimate)                  Plan      Run C
=====================================================  ========  =======
4 transform engines                                    52,000    122,735
quantizers and dequantizers                            6,000     15,553
distortion and rate                                    5,500     8,936
decision and output sequencers                         4,000     8,506
memory wrappers, bank control, input packer, feed      5,000     23,851
12th-bit flop array (reconstruction store, YCgCo-R)    4,500     9,847
APB bridge, registers, table banks, resets             4,000     3,712
total                                                  82,500    193,140
=====================================================  ========  =======

The lifting units sit inside the forward feed (forward) and the
reconstruction control (inverse), so they are counted in the fifth row,
with the skid buffer in front of the inverse engines. The engines are 2.4
times their estimate: the forward engines are 32,200 cells each and the
inverse engines 29,200, against 13,000 planned. In run A, by the synthesis
log, about a quarter of all gates came from the coefficient tables read at a run-time index in each lane, and a sixth from the lanes'
products of up to 17 by 8 bits. The block is 2.4 times the planned 80,000
cells. That is within the locked ceiling (160,000 cells, of which sign-off
allows 1.5 times), but above the size at which a whole sign-off run is
known to fit this machine (about 110,000 cells on ASAP7). The engine
accepts four lanes only, so LANES = 2 could not be tried.

Equivalence, constraints and placement
--------------------------------------

``make equiv`` proved the netlists of runs B and C equal to the RTL
(1 min 46 s and 2 min 2 s). The early sign-off run on the run B netlist (``make signoff-early-synth``) passed lock, sdc, constrained
and exceptions in both modes, with 68,734 timed endpoints and 16
exceptions (5 min 23 s).

Run C was then carried through the layout flow to placement (``make
layout-place``, 3 min 12 s) and its checks:

=============================  =======  ===================================
Target                         Time     Result
=============================  =======  ===================================
``layout-check``               1 min    11 passed, 0 failed, and the bad
                                        case fails as it should
``signoff-early`` (placed)     12 min   lock, placement, sdc, constrained
                                        and exceptions pass (-j 4)
``equiv-placed``               10 s     placed netlist equal to run C,
                                        register by register
=============================  =======  ===================================

Before run C, the early run on a placement of run B failed on the scan
ports, which the stitched chains connect: ``input_delay/func`` (scan_in
had no input delay in func) and ``output_delay/func`` (no budget for
scan_out in func). A budget of zero outside the block then failed too,
since sign-off wants a positive one. The func constraints now give both a
nominal 100 ps outside the block on the clock of each chain, and the
configuration a matching budget for func only.

Not checked
-----------

No clock tree or routing was made, so the timing, the SLVT share and the
cell count after the tree and repair are estimates, and slack was not
judged. The scan chains' assignment to clocks (chains 0 to 14 on clk, 15 on
pclk) is what the stitcher gave in run C; the constraints rely on it.
