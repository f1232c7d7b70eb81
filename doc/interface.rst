======================
Ibisbill-ACT interface
======================

Ibisbill-ACT has three valid/ready links on the core clock (clk), an APB4
slave on its own clock (pclk), two resets and the scan pins. This document
specifies what is seen at the pins of the top module ``ibisbill_act``, fully
enough to verify the block from it. The values that the links carry follow the
numerics of Ibisbill-ACT specification, Numerics.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 9 9 44

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - clk
     - in
     - 1
     -
     - south
     - core clock, 1.5 GHz
   * - pclk
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - presetn
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - res_valid
     - in
     - 1
     - clk
     - west
     - residual beat valid
   * - res_ready
     - out
     - 1
     - clk
     - west
     - residual beat accepted when res_valid is also 1
   * - res_data
     - in
     - 44
     - clk
     - west
     - four 11-bit signed samples, sample i in [11i+10:11i]
   * - res_header
     - in
     - 19
     - clk
     - west
     - unit header, sampled with a unit's first beat only
   * - lvl_valid
     - out
     - 1
     - clk
     - east
     - levels beat valid
   * - lvl_ready
     - in
     - 1
     - clk
     - east
     - levels beat accepted when lvl_valid is also 1
   * - lvl_data
     - out
     - 64
     - clk
     - east
     - four 16-bit signed levels, level i in [16i+15:16i]
   * - lvl_first
     - out
     - 1
     - clk
     - east
     - first beat of a unit
   * - lvl_last
     - out
     - 1
     - clk
     - east
     - last beat of a unit
   * - lvl_tag
     - out
     - 8
     - clk
     - east
     - the unit's header tag, on every beat of the unit
   * - lvl_ycgco
     - out
     - 1
     - clk
     - east
     - 1 when the unit was coded in YCgCo-R, 0 for RGB, on every beat
   * - rec_valid
     - out
     - 1
     - clk
     - north
     - reconstruction beat valid
   * - rec_ready
     - in
     - 1
     - clk
     - north
     - reconstruction beat accepted when rec_valid is also 1
   * - rec_data
     - out
     - 132
     - clk
     - north
     - four pixels, pixel i in [33i+32:33i] as {R, B, G}, 11 bits each
   * - rec_first
     - out
     - 1
     - clk
     - north
     - first beat of a unit
   * - rec_last
     - out
     - 1
     - clk
     - north
     - last beat of a unit
   * - rec_tag
     - out
     - 8
     - clk
     - north
     - the unit's header tag, on every beat of the unit
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - south
     - APB4 select, enable and direction
   * - apb_paddr
     - in
     - 12
     - pclk
     - south
     - byte address, bits [1:0] ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - south
     - write data
   * - apb_pstrb
     - in
     - 4
     - pclk
     - south
     - byte strobes of a write
   * - apb_prdata
     - out
     - 32
     - pclk
     - south
     - read data
   * - apb_pready
     - out
     - 1
     - pclk
     - south
     - access complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - south
     - access ended with an error, valid with apb_pready
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable and test enable of every clock gate, 0 in func
   * - scan_mode
     - in
     - 1
     -
     - south
     - 1 in test, where the pins drive the internal resets, 0 in func
   * - scan_in
     - in
     - 16
     -
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - south
     - scan chain outputs

The scan chains are stitched by the layout flow, so in the RTL scan_in is
unused and scan_out is tied to 0. Every output comes straight from a flop.


Links
=====

Handshake
---------

A beat transfers at a rising edge of clk at which valid and ready are both 1.
The same rules hold for the levels link (lvl\_) and the reconstruction link
(rec\_), where the block is the sender:

- Once valid is 1, it stays 1, and data, first, last, tag and lvl_ycgco stay
  unchanged, until the beat transfers. A core reset is the only exception.
- The block raises valid without waiting for ready, and it can present the next
  beat in the cycle after a transfer. Valid may still fall between two beats of
  a unit (see Rates).
- The receiver may change ready in any cycle.

On the residual link (res\_) the block is the receiver. It samples res_data and
res_header only in a cycle in which a beat transfers, so the sender may change
them, or drop res_valid, in any other cycle. res_ready can be 0 in any cycle,
and it is 0 in particular while the core is in reset (from the fourth rising
edge of clk after rst_n falls, as Resets states), while eight units are in
flight (each from its first residual beat until its last beat on both output
links), and while the original-residual bank of the next unit still holds the
unit two places earlier.

Rates
-----

The block codes one 32x32 unit every 3,072 clk cycles in steady state, which is
LANES/6 pixels a cycle with LANES = 2 (Ibisbill-ACT specification, Throughput
and the decision loop). A link moves at most one beat a cycle. The table gives
the cycles that a 32x32 unit takes on each link when the other side is always
ready, counted at the pins in the workload run of the testbench. Each cycle
figure here and in Ibisbill-ACT specification, Throughput and the decision
loop, is the most that a unit takes. It is counted from the clk edge at which
the unit's first residual beat transfers to the edge at which the named beat
transfers, and a run of n beats on consecutive edges counts n cycles.

==============  =====  ===============  ===============
Link            Beats  LANES = 2        LANES = 4
==============  =====  ===============  ===============
residual        768    768              768
levels          768    768              768
reconstruction  256    431              263 to 268
==============  =====  ===============  ===============

On the reconstruction link rec_valid falls between beats of a unit even while
rec_ready is 1. The output reads share the reconstruction macros with the next
unit's writes, and with LANES = 2 only three beats can be read ahead into the
buffer of three entries in front of the rec\_ flops, so the link sends three
beats in five cycles. lvl_valid never falls inside a unit.

The table gives the beats that follow on consecutive edges once ready rises
after a stall in the middle of a unit and stays 1, counting the beat in the
output flops, and the stall that this needs.

==============  ======  ============================  ==========================
Link            LANES   Beats on consecutive edges    Stall of at least
==============  ======  ============================  ==========================
levels          2 or 4  the rest of the unit          1 cycle
reconstruction  2       4, then rec_valid falls       4 cycles
reconstruction  4       7 or more                     4 cycles
==============  ======  ============================  ==========================

A stalled cycle is one in which valid is 1 and ready is 0.

A shorter stall of the reconstruction link can be followed by fewer beats. With LANES = 2 a 32x32 unit alone goes
from its first residual beat to its first reconstructed beat in 4,440 cycles
and to its last in 4,870 (2,884 to its last with LANES = 4).

Unit header
-----------

A unit's first beat is the first beat accepted after a core reset, or the first
beat accepted after a unit's last beat. There is no first-beat port. res_header
is sampled with the first beat and ignored with every other beat.

=========  =====  ============================================================
Bits       Field  Meaning
=========  =====  ============================================================
[1:0]      wlog   log2 W - 2, so W is 4, 8, 16 or 32
[3:2]      hlog   log2 H - 2, so H is 4, 8, 16 or 32
[4]        dst    DST-VII in every 4-point dimension of component 0
[10:5]     qp     QP, 0 to 63
[18:11]    tag    opaque, returned on lvl_tag and rec_tag
=========  =====  ============================================================

Every value of every field is legal. With dst = 1 and neither W nor H equal to
4, dst has no effect.

Beat orders
-----------

===============  ==============  ================================================
Link             Beats per unit  Order
===============  ==============  ================================================
residual         3 · W · H / 4   rows y = 0 to H - 1, then groups of four pixels
                                 x = 4k to 4k + 3, then G, B, R
levels           3 · W · H / 4   components 0, 1, 2, then u = 0 to W - 1, then
                                 v = 4j to 4j + 3
reconstruction   W · H / 4       rows y = 0 to H - 1, then groups of four pixels
                                 x = 4k to 4k + 3
===============  ==============  ================================================

On the residual link, sample i of a beat is pixel x = 4k + i of row y, in the
component that the beat carries. A unit's samples are 11-bit two's complement
(-1024 to 1023).

On the levels link, the components are G, B and R in an RGB unit and Y, Cg and
Co in a YCgCo-R unit. Level i of a beat is the level of coefficient C[u][v]
with v = 4j + i, where u is the horizontal and v the vertical frequency. The
levels are 16-bit two's complement. They wrap in the base revision
and saturate at ±32,767 in the ECO revision, as Ibisbill-ACT specification,
Quantizer and ECO revisions, states.

On the reconstruction link every unit is sent as G, B and R, 11-bit two's
complement, whichever color space was chosen.

======================  ==========
rec_data bits           Value
======================  ==========
[33i+10 : 33i]          G of pixel i
[33i+21 : 33i+11]       B of pixel i
[33i+32 : 33i+22]       R of pixel i
======================  ==========

For example, an 8x4 unit (wlog 1, hlog 0) has 24 residual beats. Beats 0, 1
and 2 carry G, B and R of pixels 0 to 3 of row 0, beats 3, 4 and 5 those of
pixels 4 to 7, and beat 6 starts row 1. Its 24 levels beats carry component 0
at u = 0, 1, ... 7 (one beat each, v = 0 to 3), then component 1 and component
2 the same way. Its 8 reconstruction beats carry rows 0 to 3, two beats a row.
A 32x32 unit has 768 residual beats, 768 levels beats and 256 reconstruction
beats.

Order of units
--------------

Units leave each output link in the order in which they entered. The two links
are independent, so a unit's levels may start before or after its
reconstruction. Either output link can run ahead of the other by a few units,
a distance that the two-entry select queues bound, so a link that stays
stalled stops the other one and then the residual link. The distance at which
the other link stops is not specified.

lvl_first and rec_first are 1 on a unit's first beat, lvl_last and rec_last on
its last, and lvl_tag, rec_tag and lvl_ycgco hold the unit's values on every
beat. No beat is ever both first and last, because every unit has at least 4
reconstruction beats and 12 levels beats.


Registers
=========

Access
------

The slave follows APB4 with 32-bit data. Bits [1:0] of apb_paddr are ignored,
so every register is reached at its word address. An access that the core's
reset refuses ends with apb_pslverr, and it can end in its first access cycle,
with no wait state. Every other access has wait states, because it crosses to
clk and back.
apb_pready is 0 while it crosses, and it rises at the latest at the 16th rising
edge of pclk after the edge that samples the setup phase, back-to-back accesses
and the first access after either reset included. The windows and bounds in
pclk cycles hold at the func-mode frequencies of Clocks. apb_pslverr and apb_prdata are valid
in the cycle in which apb_pready is 1. apb_prdata is 0 for a read that ends with
an error, and it is not defined for a write.

A write changes only the bytes whose strobe is 1. Field bits that the table
does not name read 0 and ignore writes. The staged registers read back the
staged value, not the committed one, and the committed λ, offsets and tables
can't be read.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x41435401
     - constant, [31:8] "ACT" and [7:0] the revision (see Revisions)
   * - 0x004
     - CTRL
     - WO
     - 0x00000000
     - [0] COMMIT, write 1 to commit the staged settings. Reads 0.
   * - 0x008
     - STATUS
     - RO, [1] W1C
     - 0x00000000
     - [0] COMMIT_PENDING, [1] SATURATED (ECO-2, write 1 to clear), [2]
       ACTIVE_BANK
   * - 0x00C
     - LAMBDA
     - RW, staged
     - 0x00000040
     - [15:0] λ, unsigned
   * - 0x010
     - QPOFF_RGB
     - RW, staged
     - 0x00000000
     - [5:0] offset of G, [13:8] of B, [21:16] of R, each 6-bit signed
   * - 0x014
     - QPOFF_YCGCO
     - RW, staged
     - 0x0003013B
     - [5:0] offset of Y, [13:8] of Cg, [21:16] of Co, each 6-bit signed
       (reset -5, +1, +3)
   * - 0x020 to 0x02C
     - RATE0_0 to RATE0_3
     - RW, staged
     - see below
     - table 0 (component 0), RATE0_k holds entries 4k to 4k + 3, entry
       4k + i in [8i+7:8i]
   * - 0x030 to 0x03C
     - RATE1_0 to RATE1_3
     - RW, staged
     - see below
     - table 1 (components 1 and 2), the same layout

Entry e of either table is 2 + 6e after reset (2, 8, 14, ... 92), so RATE0_k
and RATE1_k (written RATEt_k below) have the same reset value.

========  ==========  ===============
Register  Reset       Entries
========  ==========  ===============
RATEt_0   0x140E0802  2, 8, 14, 20
RATEt_1   0x2C26201A  26, 32, 38, 44
RATEt_2   0x443E3832  50, 56, 62, 68
RATEt_3   0x5C56504A  74, 80, 86, 92
========  ==========  ===============

A write to ID ends normally and changes nothing. A write to STATUS also ends
normally, even while COMMIT_PENDING is 1, and changes nothing except that in
the ECO revision a write with pstrb[0] and pwdata[1] at 1 clears SATURATED.
A write to CTRL with pwdata[0] or pstrb[0] at 0 ends normally and changes
nothing, except while COMMIT_PENDING is 1, when every write to CTRL ends with
apb_pslverr.

Revisions
---------

The block ships in two revisions, which differ only as Ibisbill-ACT
specification, ECO revisions, describes. Firmware reads the revision from
ID[7:0].

==========  ==========  ===========================================================
Revision    ID          Change
==========  ==========  ===========================================================
base        0x41435401
ECO         0x41435402  ECO-1, YCgCo-R only when cheaper by more than λ >> 4, and
                        ECO-2, saturated levels with STATUS.SATURATED
==========  ==========  ===========================================================

In the base revision STATUS[1] reads 0. ECO-1 alone changes no APB register, so
a build with ECO-1 only, which is not delivered, would read as the base.

Saturation flag
---------------

In the ECO revision STATUS.SATURATED is set when either quantizer gives out
a level beyond ±32,767 (Ibisbill-ACT specification, ECO revisions), and it
holds until firmware clears it or the core is reset. It lives in the register
file on clk.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - a saturated level
     - SATURATED is 1 from the next clk cycle on
   * - a write of 1 to STATUS[1] with pstrb[0] at 1
     - SATURATED is 0 from the clk cycle after the core executes the write,
       which lies between the setup phase and apb_pready
   * - a saturated level in the clk cycle in which a clear executes
     - SATURATED stays 1, so no saturation is lost
   * - a read of STATUS
     - returns SATURATED as it stood in the clk cycle in which the core
       executes the read, so a saturation in that same cycle shows from the
       next read on
   * - rst_n
     - SATURATED is 0 (see Resets)
   * - presetn alone
     - SATURATED keeps its value, and the first read after presetn rises
       returns it

The slave serves one access at a time, so a read never executes in the cycle
of a clear. Every read after a clear that met a saturation returns 1.
Firmware that wants one unit's outcome clears the flag before the unit's
first residual beat and reads it after the unit's first beat on either output
link, by which time all of the unit's levels are quantized.

Commit
------

The settings that a unit uses are λ, the QP offsets of both color spaces and
the rate tables. They are written into staging registers, which no unit uses,
and a commit applies them.

1. A write of 1 to CTRL.COMMIT (with pstrb[0] set) requests a commit.
2. A unit uses a table bank from its first beat until its rate sums are
   complete. When no unit uses the inactive bank, the commit executes in one
   clk cycle before the write ends. The staged tables are copied into the
   inactive bank, the staged λ and offsets become the committed ones, and
   ACTIVE_BANK flips. A read of STATUS after the write shows the new
   ACTIVE_BANK and COMMIT_PENDING at 0.
3. Otherwise the write ends normally and COMMIT_PENDING is 1 from then on. The
   commit executes in the first clk cycle in which no unit uses the inactive
   bank, and COMMIT_PENDING returns to 0 and ACTIVE_BANK flips in that cycle.
4. While COMMIT_PENDING is 1, writes to LAMBDA, QPOFF_RGB, QPOFF_YCGCO, RATE0_*,
   RATE1_* and CTRL end with apb_pslverr and change nothing. Reads are served
   normally.
5. A unit takes the committed λ, the committed offsets and ACTIVE_BANK in the
   cycle in which its first beat is accepted, and keeps them to its last beat
   on both links. A commit that executes in that same cycle applies to the next
   unit.

After a core reset, bank 0 is active and holds the reset
tables, and the committed settings equal the staged reset values.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Access
     - apb_pslverr
     - Effect
     - apb_prdata
   * - an offset not in the map (0x018, 0x01C, 0x040 and above)
     - 1
     - none
     - 0
   * - a write to LAMBDA, QPOFF\_*, RATE* or CTRL while COMMIT_PENDING is 1
     - 1
     - none
     - 0
   * - an access while the core is in reset (see Where requests meet)
     - 1
     - none
     - 0
   * - a write to ID or STATUS
     - 0
     - none, except the clear of SATURATED (ECO-2)
     -
   * - a read of CTRL
     - 0
     - none
     - 0


Clocks and resets
=================

Clocks
------

========  =============================  ==========================
Clock     func mode                      shift mode
========  =============================  ==========================
clk       1.5 GHz (666.7 ps)             100 MHz
pclk      100 MHz, asynchronous to clk   100 MHz
========  =============================  ==========================

Both clocks must run whenever either reset is low, or while an APB access is in
flight. Otherwise either may stop.

Resets
------

rst_n and presetn are asynchronous inputs. Either may fall or rise at any time
relative to either clock, and each is synchronized inside by two flops on its
own clock. scan_mode must be 0 for the rules below. With scan_mode at 1 the pins
drive the internal resets directly.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Outcome
   * - rst_n alone
     - 4 pclk cycles and 16 clk cycles
     - Every unit in flight is discarded. From the fourth rising edge of clk
       after rst_n falls until rst_n rises, res_ready, lvl_valid and rec_valid
       are 0, so no link transfers a beat. λ, the offsets, the staged
       registers, both table banks, ACTIVE_BANK, COMMIT_PENDING and, in the
       ECO revision, SATURATED return to their reset values. The APB side keeps running, and its accesses end as
       Where requests meet states.
       res_ready rises within 32 clk cycles after rst_n rises, and the first
       beat accepted then is a unit's first beat.
   * - presetn alone
     - 4 pclk cycles
     - From the fourth rising edge of pclk after presetn falls until presetn
       rises, apb_pready, apb_pslverr and apb_prdata are 0. The master must
       start no access while presetn is low. The core keeps coding with its
       committed settings, its links are not affected and STATUS keeps its
       value. The first access
       after presetn rises is served normally, even when its setup phase is
       the first pclk cycle after the rise.
   * - both
     - each its own
     - Both outcomes above. The rules for an APB access after rst_n rises
       apply.

Note that 4 pclk cycles are 60 clk cycles at the functional frequencies, so
the pclk figure sets the length of rst_n.


Where requests meet
===================

The table gives the outcome wherever two requests meet on one address, one
resource or one moment. Where the order is free, either outcome is correct,
but exactly one of them occurs.

A window after an edge of rst_n is counted in rising edges of pclk after that
edge, up to the edge that samples the setup phase. An access sampled at one of
the first three edges falls in the window, where the order is free, and from
the fourth edge on the row's rule applies. The block meets this count at both
edges of rst_n.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - An APB write to a setting while a unit in flight uses it
     - The write changes only the staging register. Units in flight keep the
       settings they took at their first beat. The new value applies to the
       units that enter after the next commit executes.
   * - A commit at a unit boundary (the commit executes in the cycle in which
       a unit's first beat is accepted)
     - That unit takes the old settings and the next unit the new ones. Seen
       from the APB side, a commit that races a first beat gives that unit
       either the old or the new settings, and the order is free. A unit never
       mixes the two.
   * - A commit while one is pending
     - The write to CTRL ends with apb_pslverr and changes nothing. The pending
       commit executes as before, with the settings staged when it was
       requested.
   * - A write to a staged register while a commit is pending
     - apb_pslverr, no change, so the pending commit applies what was staged
       when it was requested.
   * - Back-to-back APB accesses
     - Served in order, each ending before the next begins. A read after a
       write to the same register returns the written bytes. A read of STATUS
       after a commit that did not wait shows the new ACTIVE_BANK.
   * - An APB access while the core is in reset
     - An access whose setup phase is sampled at the fourth or a later rising
       edge of pclk after rst_n falls, while rst_n is still low, ends with
       apb_pslverr and has no effect.
   * - An APB access in flight when rst_n falls, or whose setup phase is
       sampled in the window after it falls
     - It ends with apb_pslverr and no effect, or it ends normally when the
       core completed it before the reset, and the reset then clears its
       effect. Either way it leaves nothing behind, and the order is free.
   * - An APB access right after a core reset
     - An access whose setup phase is sampled in the window after rst_n rises
       ends either with apb_pslverr and no effect or normally, and the order is
       free. Every later access is served normally.
   * - presetn falling while an APB access is in flight
     - The access is abandoned. A write is applied once or not at all, and the
       order is free. A commit request is executed or not, and the order is
       free. The core's links are not affected.
   * - The first APB access after presetn rises
     - Served normally.
   * - A residual beat offered in the first cycle after rst_n rises
     - Accepted when res_ready rises, as the first beat of a unit.
   * - A core reset in the middle of a unit's input
     - The unit is discarded. The sender must restart with a unit's first
       beat, with its header.
   * - A core reset while an output link is stalled
     - The stalled beat is withdrawn (valid falls without a transfer) and every
       unit in flight is discarded.
   * - Ready low at the first beat of a unit
     - The beat stays valid with first at 1 and its data unchanged, and
       transfers when ready rises. The link sends nothing else meanwhile.
   * - Ready low at the last beat of a unit
     - The beat stays valid with last at 1, and the next unit's first beat is
       presented only after it has transferred.
   * - res_ready low while the sender offers a unit's first beat
     - The header is sampled in the cycle in which the beat transfers, so the
       sender keeps it with the beat until then.
   * - Both output links stalled at once
     - Each link holds its beat. The block goes on coding until its stores are
       full, and then res_ready stays 0. When the ready inputs rise, each link
       resumes in its own unit order, with no beat lost, repeated or
       reordered. The order in which the two links resume is free.
   * - One output link stalled, the other ready
     - The ready link goes on with the units already decided and then waits.
       No beat of either link is lost or reordered.
   * - rec_ready low for a long time while the next unit is coded
     - The next unit's reconstruction waits for the output reads, so the units
       on the link are unchanged by the stall.
   * - A saturated level and a clear of STATUS.SATURATED in the same clk
       cycle (ECO-2)
     - SATURATED stays 1.
   * - A read of STATUS in the clk cycle of a saturated level (ECO-2)
     - The read returns the value from before that cycle, and the next read
       returns 1.
