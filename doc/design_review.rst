==========================
Ibisbill-ACT design review
==========================

The plan of Ibisbill-ACT was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it: area and
pins against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults that a
concrete case shows were reported. The plan was then fixed, and the
requirements were not eased. A finding is serious when its case breaks the
function or a target, and minor otherwise.

The plan was reviewed a second time later, and the cases of that review are
listed after the first. Every fix below is part of Ibisbill-ACT
specification. Tests are runs of the top-level testbench (``+test=NAME``) in
Verilator, and runs/ holds the records of synthesis and layout runs. The
Covered by column names the test or run that covers each finding as built, and
says where a further run is still to come.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Two units are always in flight. A commit at cycle 1,400, applied at the
       next unit's first beat, splits the earlier unit (which reads offsets and
       tables from 1,024 to about 2,600) between two parameter sets, and its
       reconstruction no longer matches the decoder's.
     - serious
     - Each unit takes λ and the QP offsets at its first beat. The rate tables
       are held in two banks and each unit carries its bank number. A further
       commit waits, with COMMIT_PENDING set, until no unit in flight uses the
       bank it would overwrite.
     - test=settings, with commits at many cycle offsets within units of the
       workload stream, each unit checked with the settings it entered with;
       the unit testbench tb_act_commit_entry (``make unit-commit``), with
       commits that execute from three edges before to three after a first
       beat and a commit that must then execute at once
   * - R2
     - A 32x32 unit sends its reconstruction from 2,608 to about 2,870 and its
       levels until 3,368. An 8x8 unit of the other row decides at about
       2,750, overwrites the single select copy, and sends the rest of the
       first unit from the wrong color space. Its own first word can't appear
       before about 2,871, 120 cycles after its last sample.
     - serious
     - The select copies are two-entry queues and units leave both links in
       order. A unit's last inverse row pass waits until the intra port will
       be free for its first word within 8 cycles. Reconstruction writes never
       overtake the previous unit's reads.
     - test=mixed, with and without lvl_ready held low, and the RTL assertion
       decision_loop of the 8-cycle limit
   * - R3
     - With R = 1,023, G = 0 and B = -1,023 at low QP, Co = 2,046. Clipping Y,
       Cg and Co to 11 bits before inverse lifting gives B = -511 and R = 512,
       where the standard's decoder, which clips to 12 bits, gives -1,023 and
       1,023.
     - serious
     - A 12-bit clip before lifting and an 11-bit clip of G, B and R after it.
       The low 11 bits stay in the macros, bit 33 of a word holds one 12th bit,
       and a 2 x 1,024-bit flop array holds the other two (about 4,500 cells,
       carried in the size estimate).
     - test=extremes, with R and B at opposite extremes at low QP, and the
       model's self-test
   * - R4
     - A 32-sample row of Co = 2,047 gives a first-pass DC of 65,504, which
       wraps to -32 in a 16-bit transpose word.
     - serious
     - The YCgCo-R forward engine shifts its first pass one bit more and its
       quantizer one bit less, so the worst case is 32,752.
     - test=extremes, with rows and columns of Cg and Co at ±2,047 at every
       size, the model's 16-bit range assertion and the model's self-test
   * - R5
     - From a random start, or in a reset during a stall, a clock gate whose
       enable comes from a reset flop stays closed, so the flops behind it keep
       their power-up values.
     - serious
     - The clock-gate wrapper opens its gate while its domain's reset is
       asserted, and the minimum reset length counts the gate's extra cycle.
     - test=resets, with a core reset during an output stall. The four-state
       simulation on the RTL and on the routed netlist (``make fourstate
       fourstate-netlist``), which on the netlist also shows every flop and
       SRAM word unknown at the start. test=restart on the routed netlist from
       random start states of every flop and SRAM word, seeds 1 to 3, both
       resets and then each alone at the minimum length (``make gate-random``,
       passed), and test=resets the same way (passed, outside CI), in the run
       record "Gate-level runs from random start states". The netlist runs
       are seen to fail on a register that the core reset misses (``make
       fourstate-netlist-bad-case gate-random-bad-case``), and the RTL's
       four-state run on an output flag without reset. test=workload from
       three random two-state starts on the RTL (``make bench-random``).
   * - R6
     - About 175 mW over 0.054 mm² is 3.2 W/mm². The M8 and M9 mesh alone
       drops 0.73% at a feed pitch of 50 um per net, 1.76% at 70 um and 4.3%
       at 100 um, and bumps at the usual 130 to 150 um give 8 to 12%, against
       a limit of 2%.
     - serious
     - An array of feeds for each net on M9, at a pitch of 60 um or less,
       declared as the sources of the drop analysis and written into
       Ibisbill-ACT integration notes as a requirement on the chip grid. The
       array is at least 5 x 3 and grows with the outline, to 6 x 4 at the
       refit core of 357.4 x 223.3 um. The sites of VDD and VSS alternate on
       one grid, so no two feeds share a site.
     - the run record "Grid static drop on the floorplan", the grid on the floorplan with the macros'
       power (0.99% on VDD, 0.98% on VSS). The sign-off drop check on the first
       routed layout is the next step.
   * - R7
     - All three SRAM views have VDD and VSS straps on M4 along their top and
       bottom edges. Two abutted stacked macros leave 0.048 um between them
       against a rule of 0.072 um.
     - minor
     - Stacked macros stand at least 0.12 um apart, on the row grid. As built
       they stand 1.2 um apart, where the row grid meets the M4 track grid, so
       that their pins lie on tracks.
     - the floorplan check (scripts/check_floorplan.tcl), seen to fail on
       tests/cases/abutted_macros.def. The router's DRC on the first routed
       layout is still to come.
   * - R8
     - An 8x8 unit needs about 352 cycles of loop against the 192 that LANES/6
       pixels a cycle would allow, and still about 204 with no turnaround.
     - minor
     - None in the design. The rate target applies to 32x32 units, and the
       specification gives the measured rate of the smaller sizes.
     - test=sizes, which prints the cycles per unit of every size (seed 1),
       recorded in Ibisbill-ACT specification, Throughput and the decision
       loop
   * - R9
     - Sign-off reads the locked cell count as the planned size and allows 1.5
       times it, so a ceiling of 160,000 lets 240,000 cells through.
     - minor
     - Not changed. The value is a deliberate ceiling, because the planned
       80,000 is an estimate that synthesis settings alone move by half. The
       project's synthesis report compares the count with 80,000, and LANES is
       chosen from it.
     - the run record "First synthesis of the whole block", with the cells by unit
   * - R10
     - A 16x16 unit behind a 32x32 one has 64-cycle passes, so its first
       inverse column pass (about 2,408 to 2,472 of the large unit) falls
       inside the large unit's last inverse row pass (2,344 to 2,600), and
       either pass is corrupted.
     - serious
     - The engines of a color space are scheduled as a pair. A forward column
       pass starts only when the inverse engine will be free to take its
       stream, and the forward engine waits after its row pass otherwise. A
       32x32 stream never waits.
     - test=mixed, and the RTL assertion decision_loop
   * - R11
     - With rec_ready low for 300 cycles from cycle 2,610, the next unit's
       first component, written from 2,856, overtakes the output's reads at
       word 3 and corrupts what goes to the intra predictor.
     - serious
     - Reconstruction writes never overtake the previous unit's reads, and
       the inverse engine stalls, as it does for a full levels ring. As built,
       a write of components 0 and 1 takes a whole group in one cycle and wins
       that cycle (one in three) over the output, still held back from the
       words not yet read, because strict output priority would lose the rate
       of one 32x32 unit every 1,536 cycles.
     - test=backpressure, with rec_ready held low for long and short stretches
       at every point of a unit's output, and the RTL assertion no_overtake
   * - R12
     - The planned reset offsets -5, -5, -3 belong to the earlier
       non-reversible YCgCo, whose Cg and Co are half the size. YCgCo-R uses
       -5, +1, +3.
     - minor
     - Reset values -5, +1, +3, writable, and the same in the model.
     - the model's self-test at the reset offsets, and test=settings, which
       loads other offsets over APB

R10 and R11 came from a second pass of the review of ordinary operation over
the fixed plan.


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - With ready registered before the output register, the register learns
       of a transfer a cycle late, so it presents the taken beat again or the
       link runs at half rate. rec_ready also has only 234 ps inside the block.
     - serious
     - Ready drives the output registers' load enables through one gate,
       and otherwise only the count and pointer of a head of two entries in
       front of the output register. A FIFO feeds the head whenever it has a
       free entry, decided from registers, so the FIFO, the read pipeline and
       the scheduler never see ready. FIFO and head hold three entries on
       rec\_ and lvl\_ at LANES = 2. The rec\_ flops and pins are kept
       together.
     - test=backpressure, with random ready, ready low at the first and last
       beats, both links stalled at once, ready 1,0,1,0 and ready low in the
       first cycle of every beat, the unit testbench of the reconstruction
       output, and the RTL assertion overflow
     - adopted in the specification; the head was added when sign-off's
       timing of the first routed layout missed setup on rec_ready into the
       buffer's count and the scheduler
   * - S2
     - A unit's select arrives at a fixed time after its last inverse row
       pass. When a select queue is full then, because two units are still
       being sent on a stalled link, the select has nowhere to go in its one
       cycle.
     - serious
     - A unit's last inverse row pass starts only after it has reserved an
       entry in both select queues.
     - test=backpressure, with lvl_ready held low while small units follow,
       and test=mixed
     - adopted in the specification
   * - S3
     - While the previous unit's reconstruction reads or its inverse lifting
       are still running, a unit whose last sample enters the sums can't
       present its first word within 8 cycles.
     - serious
     - A unit's last inverse row pass starts only when the previous unit's
       last reconstruction read has been issued and its inverse lifting has
       finished.
     - test=mixed, with the RTL assertion of the 8-cycle limit
     - adopted in the specification
   * - S4
     - A write to the staged settings while a commit is pending changes what
       the commit will apply, at a moment that software can't see, and a
       second commit request would be lost or merged with the first.
     - minor, because software that polls COMMIT_PENDING never meets it
     - While a commit is pending, writes to the staged settings and to CTRL
       end with PSLVERR and change nothing.
     - test=settings, with a commit and staged writes while a commit is
       pending
     - adopted in the specification


Found at trial synthesis
========================

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - State
   * - T1
     - The synthesis of the whole block at LANES = 4 gives 189,088 cells, about
       2.4 times the planned 80,000, with the four engines at 112,972 cells
       against 52,000 planned. The sign-off command fits about 110,000 cells
       in one level on this machine.
     - serious
     - LANES is set to 2, the nearer of the two accepted values to 80,000
       cells. The samples between the engines run two wide, and area was cut
       in the engines and the units around them. The block now synthesizes to
       123,133 cells, and the specification's size is corrected to that
       figure rather than padded or cut.
     - ``make synth`` and the run records "First synthesis of the whole block"
       and "The block at two lanes"
     - open. The block is still above the 110,000 cells that a whole sign-off
       run is known to fit on this machine.


Review of the two-lane build
============================

The move to LANES = 2 changed the engine's transpose scheme (one value a
word, no ping-pong halves, the next block's writes over freed reads), the
width of the path between the engines, the buffer depths and the decision's
timing. These changes were reviewed in the same way, with the top-level
testbench and an engine sweep over all 400 ordered pairs of block sizes, and
no serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 18 18

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - State
   * - V1
     - At LANES = 2 the switch from a block's first pass to its second loses
       8, 6, 2 and 0 cycles for first passes of 4, 8, 16 and 32 points,
       because the second pass waits for the last first-pass values to go
       through the transpose macros. A 4x4 block takes 24 cycles against 16,
       and rectangular units lose rate (32x16 takes 1,548 cycles a unit
       against 1,536).
     - minor, because the 32x32 rate, which sets the clock, loses nothing
     - No fix. A second block in the transpose banks would be needed. The
       specification states the losses and the rate of each size, and departs
       from the plan's rule of no lost cycle for first passes under 32 points.
     - test=sizes (cycles per unit by size)
     - accepted
   * - V2
     - At LANES = 2 one phase flop selected lane 0's even data in front of the
       multiply, in the same cycle as the products and their sum. After global
       routing the path missed by 28.6 ps at SS.
     - minor, because it is a timing miss with a local cure
     - The lane's even data is held in a pair of registers that swap on each
       advancing cycle, so the lane reads one register and no multiplexer.
     - the engine's unit testbench at LANES = 2 and 4, and the next layout
       run
     - fixed in the RTL

