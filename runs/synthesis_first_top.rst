First synthesis of the whole block
==================================

These runs are the first synthesis of the complete RTL (LANES = 4, all
40 macros) with the func constraints at the SS corner, LVT and SLVT. They
decide two settings of the synthesis script and give the cell count by
unit that the plan asks for (Ibisbill-ACT design review, R9). The RTL was
the first complete top, before any timing work on the datapath.

Runs
----

====  ===============================  ========  =========  ======  =========
Run   Change                           Cells     Registers  SLVT    Clock
====  ===============================  ========  =========  ======  =========
A     as first written                 170,419   31,892     12.3%   -275 ps
B     zero clock latency at the ports  186,195   31,892     22.8%   -66 ps
====  ===============================  ========  =========  ======  =========

Cells, registers and the clock come from the synthesis estimate (note
FLOW-040 in ``build/synth/synth.log``), the SLVT share from
``build/synth/cells.txt``. The clock column is the estimated miss of the
666.7 ps period after placement, clock tree and repair, with the 5% late
derate. No layout was made in these runs.

Port paths charged with the tree (run A)
----------------------------------------

In run A synthesis charged its estimate of the clock tree (162 ps) to every
path from an input and to an output, because it took the port delays to
count from the clock pin. The constraints set them from the registers' mean
clock arrival instead, so the tree cancels at the ports. Paths such as
``rec_tag`` from its flop to the pin then missed by about 100 ps, the clock
was out of reach as a whole (FLOW-042), and the tool stopped working on the
core paths. The script now sets a zero clock latency after reading the
constraints. Run B then missed by 66 ps, with the worst paths inside the
design::

  u_core.u_scheduler.decision_slot[2] -> u_core.u_decision.product_ycgco[35]   -66 ps
  rec_ready -> u_core.u_output_recon.u_buffer.entry[2][61]                   -42 ps
  u_core.u_output_recon.rec_valid -> rec_valid                               -10 ps

The first is the cost multiply fed from the descriptor slot select in the
same cycle. The second is the intra-port ready, which loads the skid buffer
within the 234 ps that the port leaves inside the block.

SLVT share
----------

With the default price of SLVT cells (4% above their LVT twins) trial runs
of the datapath alone (``act_core``, without the APB side) gave 42.8% SLVT
cells, and 59.6% on one forward engine alone. At 12% the share was 31%, at 20% it was 22%, and the clock
estimate moved by less than 5 ps. The script prices SLVT at 15%, which gave
22.8% on the whole block in run B, under the specification's 32%. The share
after layout repair is not known yet.

Cells by unit
-------------

``make synth-units`` builds the same RTL with every module kept apart and
one 666.7 ps clock, and counts the cells below each instance of the core
(``build/synth/units/cells_by_unit.txt``). Its total, 197,206 cells, is 6%
above run B, whose netlist is optimised across the units.

=====================================================  ========  =======
Unit group (the plan's size estimate)                  Plan      Run B
=====================================================  ========  =======
4 transform engines                                    52,000    129,448
quantizers and dequantizers                            6,000     14,486
distortion and rate                                    5,500     8,643
decision and output sequencers                         4,000     9,072
memory wrappers, bank control, input packer, feed      5,000     21,684
12th-bit flop array (reconstruction store, YCgCo-R)    4,500     10,009
APB bridge, registers, table banks, resets             4,000     3,864
total                                                  82,500    197,206
=====================================================  ========  =======

The lifting units sit inside the forward feed (forward) and the
reconstruction control (inverse), so they are counted in the fourth row.
The engines are 2.5 times their estimate: each is 29,000 to 35,000 cells,
against 13,000 planned. By the synthesis log (note BASE-010), about a
quarter of all gates come from the coefficient tables read at a run-time
index in each lane, and a sixth from the lanes' products of up to 17 by 8
bits. The block is 2.3 times the planned 80,000 cells. That is within the
locked ceiling (160,000 cells, of which sign-off allows 1.5 times), but
above the size at which a whole sign-off run is known to fit this machine
(about 110,000 cells on ASAP7). The engine accepts four lanes only, so
LANES = 2 could not be tried.

Equivalence and constraints
---------------------------

``make equiv`` proved the run B netlist equal to the RTL (the equivalence checker exited 0,
1 min 46 s). The early sign-off run on the same netlist (``make
signoff-early-synth``) passed the checks lock, sdc, constrained and
exceptions in both modes, with 68,734 timed endpoints and 16 exceptions
(5 min 23 s).

Not checked
-----------

No layout was made from these netlists here, so the timing, the SLVT share
and the cell count after scan, tree and repair are estimates. The scan
outputs have no timed path before the chains are stitched.
