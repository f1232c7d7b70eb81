Gate-level runs from random start states
========================================

Design review R5 asks that the synchronous resets reach every flop, those behind a clock gate
included, whatever state the block powers up in. Until now this was shown on the RTL only, by the
four-state run and by the workload from random two-state starts. These runs take the routed netlist
of commit ``b27bc06`` (run D of the run record "Routed layout for the whole sign-off run",
22,964 scan flops, 528 clock gates and 40 SRAMs) through the same question in the simulator, with
the kit's cell models and the project's clock-gate and SRAM models, without delays, and with
scan_en and scan_mode at 0. The resets rows below were run at commit ``ab333ad`` and the others at
``286035f``, whose testbench differs only in how the settings run counts back-to-back transfers.

Random start
------------

Every flop starts at a value that the simulator draws from the seed. The SRAM words are not covered
by that draw, so a second testbench top, written from the netlist by ``tb/gate/start_state.tcl``,
gives each of the 10,240 words a random value at time zero and then reads every flop and every word
back before the first clock edge. The run fails on any unknown, and on a start in which fewer than a
third of the flops or bits take either value. The seed also sets the testbench's stimulus::

  test restart seed 1 clk period 0.6667 ns pclk period 10.014 ns pclk phase 4.693 ns
  start state: 22964 flops, 11637 at 0, 11327 at 1, 0 unknown; 10240 SRAM words, 0 unknown, 50.0% of known bits at 1
  start state: every flop and SRAM word random

From there the testbench's restart run (``+test=restart``) applies both resets from time zero for
four pclk cycles, the minimum length, then the core reset alone (four pclk cycles, which covers its
16 clk cycles) and the APB reset alone (four pclk cycles), each while a unit is on its way through
the output links. Every reset is followed by an APB access whose setup phase is the first pclk
cycle after the reset ends, then three units of 4 to 16 samples a side through both links and a
read of every register. Each beat on both links and each register read is checked against the
model with the settings that the unit entered with, and the link and APB outputs are checked to
stay at 0 through each reset, as Ibisbill-ACT interface, Resets, states. These are the RTL
testbench's own checks::

  APB accesses in the first cycle after a reset 3 of 3
  units checked 12 (RGB 1, YCgCo-R 11, settings race 0), discarded 2, APB accesses 45 (PSLVERR 1), commits 0
  BENCH PASS

Results
-------

Each run is one seed on two threads, timed by its make recipe on this machine while other runs
shared it (a load average of about 15 on 15 cores), so the times vary from run to run. Seed 2 of
the restart run took 37 s at ``ab333ad`` and 62 s here.

========================================  ==========  =====  ======  ====================================
Run                                       Seed        Time   Result  Make target
========================================  ==========  =====  ======  ====================================
restart, random start                     1           35 s   pass    ``gate-random``
restart, random start                     2           62 s   pass    ``gate-random``
restart, random start                     3           35 s   pass    ``gate-random``
resets, random start                      1           81 s   pass    ``gate-random GATE_TEST=resets``
resets, random start                      2           56 s   pass    ``gate-random GATE_TEST=resets``
resets, random start                      3           59 s   pass    ``gate-random GATE_TEST=resets``
settings, random start                    1           49 s   pass    ``gate-random GATE_TEST=settings``
four-state, every flop and word unknown   1           31 s   pass    ``fourstate-netlist``
bad netlist, four-state                   1           46 s   fails   ``fourstate-netlist-bad-case``
bad netlist, random start                 1           27 s   fails   ``gate-random-bad-case``
========================================  ==========  =====  ======  ====================================

``make gate-random`` took 132 s for its three seeds (105 s at ``ab333ad``). The resets run is the
testbench's longest reset run: each reset alone and both in mid-traffic, a core reset during an output stall, each
reset at every pclk cycle of an APB transfer and the resets in test mode. It checked 62, 54 and 53
units for seeds 1 to 3 and saw 49, 53 and 50 discarded by resets. The settings run has the
back-to-back APB transfers, with the same counts as on the RTL (5 writes read back at once from the
same register, 3 reads after reads, 2 writes after writes, 5 writes after reads). On the RTL the
restart run passes seeds 1 to 3 in Verilator and from three random two-state starts
(``make bench-random BENCH_TEST=restart``).

Four-state start
----------------

The four-state run of the netlist (``make fourstate-netlist``) now carries the same start-state top,
which fails unless every flop and SRAM word is unknown before the first edge::

  start state: 22964 flops, 0 at 0, 0 at 1, 22964 unknown; 10240 SRAM words, 10240 unknown, 0.0% of known bits at 1
  start state: every flop and SRAM word unknown
  fourstate: 1 passed, 0 failed

It did start every flop unknown before this change too, and the check now makes sure that it stays
so. The check itself was seen to fail on a run whose flops all started at 0 (22,964 at 0, "not every
flop and SRAM word starts unknown"), and its random form on a run without the SRAM fill (10,240
words unknown, "flops or SRAM words unknown").

Bad case
--------

``tests/cases/staged_offsets_without_reset.tcl`` copies the netlist with the 18 flops of the staged
QPOFF_YCGCO register holding their value while the core reset is asserted, so that they keep their
power-up value. Both bad cases pass only when their run fails in this way. The four-state run reads
the register back unknown, and the unknown then reaches both links through the commit::

  731.235 ns fourstate: apb_prdata 00XxXxXx while apb_pready is 1
  fourstate: 0 passed, 1 failed

From the random start of seed 1 the register reads back its power-up value after both resets, after
the core reset alone and after the APB reset alone::

  BENCH FAIL: cycle 1090: register 014 reads 00232c01, expected 0003013b
  BENCH FAIL: cycle 3480: register 014 reads 00232c01, expected 0003013b
  BENCH FAIL: cycle 7360: register 014 reads 00232c01, expected 0003013b

A random start of the whole netlist in two states, as the RTL's ``bench-random`` makes it, was tried
first. It took 5 min 35 s for the restart run of seed 1 on one thread, against 63 s for the start
above, and a resets run of that kind had not ended after 18 minutes when it was stopped.

Not covered
-----------

- The runs have no delays, so they say nothing about the timing of the reset paths, which sign-off's
  timing checks cover.
- The core reset alone and the APB reset alone start from the state that traffic left, not from a
  random state of their own domain, because the start is drawn only at time zero.
- The latches inside the clock gates are not drawn at random. They are open while the clock is low,
  so they take their enable before the first edge in any case.
- ``make gate-random`` and both bad cases fit the CI budget (132 s, 46 s and 27 s), so CI's layout
  branch and ``make own-checks`` run them after the four-state runs. The resets run on the netlist
  is left out of CI, since its three seeds add 196 s, and the settings run was made for one seed
  only.
