========================================
Nosean-CTD block specification
========================================

1 Design
========

Nosean-CTD is the JPEG XL AC coefficient-token decoder of a 4K60 image
decoder. An input unit takes the section stream, loads the entropy tables
and hands AC group sections to two identical decode lanes. Each lane
interleaves the ANS streams of ``GROUPS`` groups and issues at most one token
per cycle. Decoded varblocks leave each lane on its own 64-bit coefficient
port. Configuration and status sit behind an APB slave on its own clock.

The block is implemented flat, as one level named ``nosean_ctd``, in ASAP7
at 800 MHz. The ports, records and registers are specified in the
interface specification. This document gives the decoding rules, the
units, the clocking, the memories and the floorplan.

2 Throughput
============

A 3840x2160 frame at 60 frames per second with all three channels coded in
full carries 1.49 G coefficients per second. One nonzero-count token per
8x8 block raises this to 1.52 G tokens per second. Two lanes at one token
per cycle give 1.6 G tokens per second at 800 MHz, so the sustained
workload must fill at least 95% of the issue slots, which is 1,900 tokens
per 1,000 core cycles over both lanes.

A group's next token depends on its previous token through the context
map, the distribution table, the symbol select, the state update and the
next context. This recursion takes four cycles, so each lane needs four
slots with data and block space to issue every cycle. Slots beyond four are
spares that cover for slots waiting on data or block space.

3 Units
=======

The block is built from the following modules, one module per file.

==================  ========================================================================
Module              Contents
==================  ========================================================================
``nosean_ctd``      unit instances only
``ctd_in``          record parser, input buffer, table loader, slot bookkeeping, requests
``ctd_lane``        slot scheduler and the four units below, two instances
``ctd_bitrd``       one bit window per slot, refill from the input buffer
``ctd_rans``        alias-table memory, symbol select, state update, renormalization
``ctd_ctx``         nonzero prediction with the top-row memory, contexts, context map
``ctd_coef``        hybrid-integer values, coefficient orders, assembly pool, drain
``ctd_apb``         APB registers, APB domain
``ctd_cdc``         configuration handshake into the core, status back to APB
``ctd_clkrst``      reset synchronizers, shift phase generator, clock multiplexers
==================  ========================================================================

SRAMs, clock gates, clock multiplexers and synchronizers are reached only
through wrapper modules (``ctd_sram_*``, ``ctd_clock_gate``,
``ctd_clock_mux``, ``ctd_sync``, ``ctd_reset_sync``).

4 Decoding
==========

4.1 Group
---------

A group is one AC group section and its list of varblock descriptors. Its
group start gives the section length in bits and the number of varblocks.
Decoding runs as follows.

1. The ANS state is the first 32 bits of the section.
2. For each varblock, in descriptor order, one nonzero-count token gives
   ``nz``, and then coefficient tokens follow for scan positions
   ``k = covered, covered + 1, ...`` while ``nz_left > 0`` and
   ``k < 64 x covered``, where ``nz_left`` starts at ``nz`` and falls by
   one at each nonzero coefficient.
3. After the last varblock, the ANS state must equal ``0x0013_0000``.

4.2 Bit reader
--------------

Bits are read least significant first, in section order (interface
specification, Section 3.1). ``read(n)`` returns the next ``n`` bits as an
unsigned number whose bit 0 is the first bit read. Reading a bit at or past
the section length is a group error.

4.3 ANS
-------

Each context maps through the context map to a cluster (0 to 63), and each
cluster has a distribution of 512 slots over 32 symbols, stored as an alias
table of 32 words. A distribution word is laid out as follows.

=======  ==================================================================
Bits     Field
=======  ==================================================================
3:0      ``cutoff``
8:4      ``right``, the symbol of the slots at and above the cutoff
17:9     ``right_offset``
26:18    ``freq_left``, frequency of the bucket's own symbol (0 means 512)
35:27    ``freq_right``, frequency of ``right`` (0 means 512)
38:36    zero
=======  ==================================================================

A token with context ``c`` is decoded from the 32-bit state ``x`` as
follows, where ``cluster = map[c]`` and ``slot = x % 512``.

.. code-block:: text

   bucket = slot >> 4
   pos    = slot & 15
   word   = distribution[cluster * 32 + bucket]
   if pos < cutoff:  symbol = bucket; freq = freq_left;  offset = pos
   else:             symbol = right;  freq = freq_right; offset = right_offset + pos - cutoff
   x = freq * (x >> 9) + offset
   if x < 65536:     x = (x << 16) | read(16)

The precision is 9 bits, with 16-bit renormalization. The alias word holds
both frequencies and the right part's offset, which at 9 bits of precision
is 36 bits and fits the 39-bit distribution memory. At JPEG XL's own 12-bit
precision the word would need 48 bits (design review, finding R11).

4.4 Hybrid integers
-------------------

A symbol ``t`` from 0 to 27 gives an unsigned value ``u``:

.. code-block:: text

   if t < 16:  u = t
   else:       n = t - 12;  u = (1 << n) | read(n)

so a token reads at most 16 renormalization bits and 15 extra bits. A
symbol above 27 is a group error. A coefficient's signed value is
``(u >> 1) ^ -(u & 1)``, from -32,768 to 32,767.

4.5 Varblocks
-------------

Each varblock has a 32-bit descriptor, laid out as follows.

=======  ==================================================================
Bits     Field
=======  ==================================================================
4:0      column of its top-left 8x8 block in the group (0 to 31)
9:5      row of its top-left 8x8 block (0 to 31)
11:10    size: 0 8x8, 1 16 wide by 8 tall, 2 8 wide by 16 tall, 3 16x16
13:12    channel (0 to 2)
16:14    context set (0 to 7)
31:17    zero
=======  ==================================================================

``covered`` is 1, 2, 2 or 4 for the four sizes, and ``log_covered`` is 0,
1, 1 or 2. A varblock has ``64 x covered`` natural positions, row-major,
8 or 16 wide. A descriptor whose varblock leaves the 32x32 block grid, or
whose channel is 3, is a group error.

4.6 Contexts
------------

Context index ``c`` is ``set x 512 + local``, with ``set`` from the
descriptor. Its cluster is byte ``c % 16`` (bits 5:0) of context map word
``c / 16`` (byte ``i`` is bits ``8i + 7`` to ``8i``).

Nonzero-count token. Each lane keeps, per slot and channel, a count for
every 8x8 block. After a varblock's count token gives ``nz``, every block
that the varblock covers gets ``(nz + covered - 1) >> log_covered``. The
prediction ``p`` for a varblock at block ``(row, col)`` uses ``top``, the
count at ``(row - 1, col)``, and ``left``, the count at ``(row, col - 1)``,
of the same channel and group:

.. code-block:: text

   if row > 0 and col > 0:  p = (top + left + 1) >> 1
   elif row > 0:            p = top
   elif col > 0:            p = left
   else:                    p = 32
   local = p if p < 8 else 4 + (p >> 1)

A count above ``63 x covered`` is a group error. The descriptors of each
channel must tile a rectangle of blocks anchored at block (0, 0), in raster
order of their top-left blocks, so the top and left neighbours of every
varblock have been decoded before it. The channels of one position may be
interleaved. A descriptor list that breaks this rule decodes with
predictions from whatever counts the memory holds.

Coefficient tokens. With ``prev`` starting at 1 if ``nz <= 4 x covered``
and 0 otherwise, and set after each coefficient to 1 if its ``u`` is not
zero:

.. code-block:: text

   n     = (nz_left + covered - 1) >> log_covered
   q     = k >> log_covered
   local = 37 + (NONZERO_CTX[n] + FREQ_CTX[q]) * 2 + prev

The two tables follow the zero-density contexts of the JPEG XL core coding
system, with entry 0 (never used) set to zero.

.. code-block:: text

   FREQ_CTX    =  0,  0,  1,  2,  3,  4,  5,  6,  7,  8,  9, 10, 11, 12, 13, 14,
                 15, 15, 16, 16, 17, 17, 18, 18, 19, 19, 20, 20, 21, 21, 22, 22,
                 23, 23, 23, 23, 24, 24, 24, 24, 25, 25, 25, 25, 26, 26, 26, 26,
                 27, 27, 27, 27, 28, 28, 28, 28, 29, 29, 29, 29, 30, 30, 30, 30
   NONZERO_CTX =  0,  0, 31, 62, 62, 93, 93, 93, 93,123,123,123,123,152,152,152,
                152,152,152,152,152,180,180,180,180,180,180,180,180,180,180,180,
                180,180,180,180,180,206,206,206,206,206,206,206,206,206,206,206,
                206,206,206,206,206,206,206,206,206,206,206,206,206,206,206,206

The coefficient at scan position ``k`` goes to natural position
``order[size][k]``, read from the order memory: entry ``k`` of size ``s`` is
byte ``k % 8`` of word ``base[s] + k / 8`` (byte ``i`` is bits ``8i + 7`` to
``8i``), with ``base`` 0, 8, 24 and 40 for the four sizes. Entries 0 to
``covered - 1`` name the low-frequency positions, which are never decoded
and drain as zero. Entries are taken modulo ``64 x covered``, and a
coefficient placed on a low-frequency position drains there. A coefficient
placed twice keeps its later value.

4.7 Group errors
----------------

A group error ends the group at once. Its causes are a read past the
section length, a symbol above 27, a count above ``63 x covered``, a
descriptor outside the grid or with channel 3, and a final ANS state other
than ``0x0013_0000``. The token that meets the error is discarded. A
varblock whose count token was decoded before the error drains with the
coefficients decoded so far, with header bit 29 set. An error on a count
token or a descriptor drains nothing for that varblock, and no later
varblock of the group is drained. A final-state error follows the last
varblock, which drains as usual. Nonzeros left after the last scan
position are not a group error.

5 Microarchitecture
===================

5.1 Token loop
--------------

Each lane's loop has four stages, and a slot has at most one token in it.
Long paths are fixed by moving work out of the loop, never by adding a
stage, because an added stage would need a fifth ready slot to keep the
lane issuing every cycle. G. Pastuszak, "A high-performance architecture
of Arithmetic Coder in JPEG2000", Section 3, shows the same limit for
context-state feedback, and Section 4 shows why chaining two symbols in one
cycle stacks their delays.

=====  ===========================================================================
Cycle  Work
=====  ===========================================================================
1      context map read, cluster select, distribution address from the state
2      distribution read, symbol select, frequency and offset
3      state multiply-add, zero test of the symbol, ``nz_left`` and ``k`` update
4      renormalization and extra bits from the bit window, next context index
=====  ===========================================================================

5.2 Slot scheduler
------------------

Each cycle the scheduler issues from one ready slot with no token in the
loop, in round-robin order among the ready slots. A slot is ready when all
of the following hold:

* its group is current and its state is loaded;
* its bit window holds at least 31 bits, or every bit left in its section;
* if its next token is a count token, the next descriptor is present, the
  count writes of its previous varblock have landed and the prediction of
  the next one is formed, and the lane's band reservation allows the new
  varblock (Section 5.4);
* ``halt`` is 0 and the coefficient unit is not stalling.

A slot never issues twice within four cycles, for any ``GROUPS``.

The prediction reads of a varblock never meet a count write of the same
top-row word in one cycle: a slot's count token waits until the count
writes of its previous varblock have landed, and each slot writes only its
own words. Where a read and a write of one address do meet, the read
returns the old word.

5.3 Lane interfaces
-------------------

The input unit and each lane exchange the following signals, all in the
core domain.

=====================  =====  =============================================================
Signal                 Dir    Meaning
=====================  =====  =============================================================
``start_*``            in     a slot's group becomes current: slot, bits, varblocks, group id
``desc_*``             in     a descriptor beat for a slot, at most two held per slot
``desc_taken``         out    one pulse per slot when a descriptor beat is used up
``word_req``           out    one bit per slot: the window has room for 64 bits
``word_grant``         in     one-hot: the request is granted, at most one in flight per slot
``word_*``             in     the granted word, with its slot, in grant order
``group_end``          out    one pulse per slot when its group ends, normally or by error
``idle``               out    nothing current, nothing in flight, nothing left to drain
``tab_*``              in     table writes: memory, word address, data
``abort``              in     drop every slot and open varblock
=====================  =====  =============================================================

After ``group_end``, the lane ignores words and descriptor beats of that
slot until its next ``start``. The input unit requests and discards the
rest of the group, and starts the slot's next group only once no granted
word of the old group is still in flight.

5.4 Coefficient unit and assembly pool
--------------------------------------

The coefficient unit receives, in per-slot order, a varblock open from each
count token, each coefficient with its scan position, and a cut from a
group error. It reads the natural position from the order memory and
writes the coefficient into the assembly pool.

The pool is two 128x64 two-port memories, 16 bands of 64 coefficients (16
words). A varblock claims a band when its first coefficient lands there,
up to four bands for a 16x16, and each band returns to the pool as soon as
its own last word has drained. A write queue of 16 entries holds
coefficients whose band is not free yet. Each word has a written flag,
cleared when its band is claimed. A word's first write fills the whole
word with zeros in the other three coefficients, later writes use the
write mask, and the drain sends zeros for any word whose flag is clear or
whose band was never claimed.

A new varblock is admitted only if the maximum band needs (1, 2 or 4) of
all open varblocks, this one included, total at most 16. A varblock is
open from its count token until its last coefficient is written. Open
varblocks can then always claim their bands, since every other held band
belongs to a complete varblock that is draining. Counting only varblocks
with tokens still to issue is not enough, because the write queue may hold
a finished varblock's last coefficients behind a coefficient that waits for
a band (design review, R2 and the second review's case 4).

Coefficients of every slot pass through the one in-order write queue, so
two slots never meet on a pool memory's write port in one cycle, and the
drain owns each read port. Complete varblocks drain in order of
completion, from a queue of 16 entries, except that a varblock waits
behind the earlier varblocks of its own slot. The unit stalls the scheduler while fewer than eight entries of
the write queue or the drain queue are free, which covers every token in
flight.

5.5 Input unit
--------------

The input buffer is one 128x64 two-port memory, 32 chunk spaces of four
words. Each slot holds at most two chunk spaces. The record parser checks
each header, writes group data into its reserved space, passes descriptor
beats and table words to the lanes, and holds pass and table headers at
the port until both lanes are idle. Before a header it raises
``sec_ready`` only for a beat already presented. A beat with the marker
and a pass or table kind waits one cycle, in which a register copy of it
is checked in full, so that only the marker and kind are decoded from the
pins. One read per cycle serves the window refills of both lanes, granted
round-robin among requesting slots that have a word.

6 Clocks, resets and modes
==========================

The block has three clocks, all mutually asynchronous. The following table
gives their SDC names and the modes in which they exist.

==========================  =====================================  ========  =====
SDC name                    Source                                 Period    Mode
==========================  =====================================  ========  =====
``core_clk``                port ``clk``                           1.25 ns   func
``apb_clk``                 port ``apb_pclk``                      10 ns     func
``test_clk``                port ``test_clk``                      2.5 ns    shift
``shift_clk0`` to ``3``     phase gates in ``ctd_clkrst``          10 ns     shift
==========================  =====================================  ========  =====

The shift clocks rise at 0, 2.5, 5 and 7.5 ns. The modes are ``func``
(``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1).

Every register and SRAM clock pin lies behind one of eight group clock
multiplexers, four for the core domain and four for the APB domain. In func
each selects its domain's clock. In test mode group ``g`` of both domains
selects ``shift_clk<g>``. The phase generator is a two-bit binary counter
with a decoder that enables one of four clock gates on ``test_clk``. It is
clocked through a multiplexer that selects ``clk`` in func and ``test_clk``
in test mode, so no register or gate enable is unclocked in either mode.

While ``scan_en`` is 0 the generator is held by a synchronous load and no
gate is enabled. Otherwise group 0 would be clocked at 400 MHz by every
``test_clk`` edge with its scan multiplexers selecting functional data,
which destroys a captured response before it is unloaded (second review,
case 3). After ``scan_en`` rises, four ``test_clk`` cycles pass with no
gate enabled, so that the scan-enable tree has settled before group 0
takes its first pulse. Capture is made with ``clk`` in func.

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer in its own domain, and all other registers reset
synchronously, because ASAP7's scan flops have no asynchronous reset. In
test mode the synchronized resets are held inactive. A third synchronizer
brings the core reset into the APB domain for ``STATUS`` and ``EVENTS``.

Registers that load in few cycles are clocked through clock gates
(``ctd_clock_gate``, an integrated clock gate whose enable is latched
while the clock is low). Each gate serves one group of registers with
one enable, and the enable is a register or a short function of
registers, so that it meets setup at the gate's earlier clock. The
following table lists the gates of the core domain.

===================  =====  ======  =================================================
Unit                 Gates  Flops   Groups
===================  =====  ======  =================================================
``ctd_in``           12     844     lane data, fetched words, start registers,
                                    each slot's next-group registers, and the copy
                                    of a presented header beat
``ctd_lane``, each   2      205     table write registers, group identifiers
``ctd_bitrd``, each  12     612     each slot's two window words and arrival count
``ctd_ctx``, each    18     804     each slot's descriptor queue beats, block and
                                    count descriptors, count contexts, count writes
``ctd_coef``, each   6      1,382   handle tables, band claims, band map flags,
                                    drain entries, drain header, output store
``ctd_cdc``          1      112     core-side status snapshot
===================  =====  ======  =================================================

In all, 89 gates clock 6,962 of the 13,010 scan flops. In the layout
each gate is split into copies of at most 16 of its registers within
40 um (528 gate cells for the 89 gates in the release 1.4 layout), each
with the gate's clock, enable and test enable, so that every gate copy
sits at the leaf level of the clock tree where a leaf buffer would sit.
The token loop's
registers, the port registers, the counters and the clock-crossing
handshake registers are clocked without a gate. Every gate's test enable
is ``scan_en``, so in shift each gate is open and its registers shift on
their group's phase. A gate and all the registers behind it belong to
one shift group. Capture is made in func, where each gate follows its
functional enable, so a capture cycle can also write a register file.

The two clock pins of each 128x64 register file are gated in its wrapper,
``rclk`` by the read enable and ``wclk`` by the write enable. Both enables
are held inactive while ``test_mode`` is 1 and the test enable of these
gates is tied low, so the register files' clocks stop in shift. The
orders, context maps and distribution tables are read in almost every
cycle and keep free-running clocks.

7 Memories
==========

The block holds 13 SRAMs, all fakeram views of the ASAP7 platform, which
have typical timing only. Figures that depend on them are estimates. The
following table lists them.

=============================  =====  ========================  =============  ============
Role                           Count  Platform macro            Size (um)      Wrapper
=============================  =====  ========================  =============  ============
input buffer                   1      ``fakeregfile_128x64``    8.36 x 33.6    ``ctd_sram_128x64_2p``
distribution table, per lane   2      ``fakeram7_2048x39``      20.33 x 166.6  ``ctd_sram_2048x39``
context map, per lane          2      ``fakeram_256x128``       16.72 x 84.0   ``ctd_sram_256x128``
top row, per lane              2      ``fakeregfile_128x64``    8.36 x 33.6    ``ctd_sram_128x64_2p``
coefficient orders, per lane   2      ``fakeram_256x64``        16.72 x 42.0   ``ctd_sram_256x64``
assembly pool, two per lane    4      ``fakeregfile_128x64``    8.36 x 33.6    ``ctd_sram_128x64_2p``
=============================  =====  ========================  =============  ============

Every wrapper holds its SRAM's enables inactive while ``test_mode`` is 1, so
the SRAMs are idle in shift, and the register files' clocks are gated by
their port enables (Section 6). Read data is used only in the cycle after
its read. The platform's model of ``fakeregfile_128x64``
has the wrong ports, and its fakeram models OR each write into the old
word, so the project keeps its own models of all four macros in
``rtl/models``. A read gives its data in the next cycle. On the two-port
register file a read and a write of one address in the same cycle return
the old data.

The top-row memory holds two block rows of counts per slot and channel, 24
words per slot, so ``GROUPS`` can be at most 5 (design review, R12).

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.6:1 rectangle sized for 52% utilization, counting
standard cells, taps and macros over the core. Before RTL freeze the
floorplan script derived it from the synthesized netlist, with the flops
counted at the size of their scan twins and 6% added for taps, port
buffers and repair.

The RTL is frozen at ``GROUPS`` = 4, and the outline is fixed from the
measured placement of the frozen RTL (run ``place-6`` in ``runs/``), as
the following table gives.

=====================================  ==================
Item                                   Value
=====================================  ==================
standard cells, taps included          10,093 um2
macros (13)                            12,954 um2
core                                   266.112 x 166.320 um
die                                    269.568 x 168.480 um
utilization after placement            52.1%
=====================================  ==================

Later RTL changes need a reason from a report, a review or a failing
test, and keep this outline.

The core is 166.3 um high, shorter than the 166.6 um distribution table, so
both tables lie on their side and the lanes are stacked.

8.2 Rows
--------

The lanes are stacked in bands across the full width, each with its loop
between its distribution table and the row of its other memories, as the
following table gives from north to south.

=====  =====================================================================
Row    Contents
=====  =====================================================================
1      lane 0 distribution table on its side, pins facing south, centred
2      lane 0 loop logic
3      lane 0 orders and context map on their side, pins facing north,
       top-row and assembly register files upright at the ends
4      lane 1 distribution table on its side, pins facing south, centred
5      lane 1 loop logic
6      lane 1 memories as row 3
--     south channel: input buffer upright at the centre, input unit, pins
=====  =====================================================================

The symbol select and the multiply-add sit under the table's read-data
pins and the context formation under its address pins, so most of one
loop cycle covers the 90 um between them. The rows fix the macros only.
In run ``full-2`` the placer put much of lane 1's rANS and context logic
at the east end, north of its own distribution table, and timing was met
there. The distribution tables leave a
strip at each end. The lane 0 coefficient unit drains down the west strip
to ``coef0_*``, and lane 0's section data climbs the east strip. The APB
and test logic sit at the west edge. Macros are placed by instance query
on the site and row grid, with 2 um halos, and every macro's M4 power pins
are crossed by M5 and M6 straps.

8.3 Pins and layers
-------------------

The section stream, the chunk request and both coefficient ports leave on
the south edge in the dequantizer's port order, which
``constraints/pin_order.cfg`` gives once for the floorplan script. The
APB and test ports leave on the west edge. Signals route on M1 to M7, and
M8 and M9 carry only the power grid, which is fed from bumps on a 50 um
pitch.

8.4 Power grid
--------------

The grid is sized for the static IR limit of Section 10.4. At about
1.8 W/mm2 of cell and macro power, each rail has one bump per 5,000 um2,
so current spreads over tens of microns of M9 and M8 before it reaches the
cells. The straps are given in the following table, as width and pitch
of each VDD and VSS pair.

=====  =====================  ==========  ========  ===========================
Layer  Direction              Width       Pitch     Purpose
=====  =====================  ==========  ========  ===========================
M1     east-west              0.018 um    0.54 um   cell rails
M2     east-west              0.018 um    0.54 um   cell rails
M5     north-south            0.120 um    2.70 um   rail taps
M6     east-west              0.288 um    5.40 um   local spread
M7     north-south            0.544 um    10.80 um  local spread
M8     east-west              1.600 um    6.40 um   spread from the bumps
M9     north-south            1.600 um    6.40 um   bump landing
=====  =====================  ==========  ========  ===========================

A probe of the placed design at 59 mW, with the stock pitches of 5.4 um
on M5, 21.6 um on M7 and 12.5 um on M8 and M9, gave 3.7% of drop on
VDD. Taking each tier's resistance out in turn showed the M1 and M2
rails, the M5 to M7 straps and the M8 and M9 straps each carrying over a
third of it. The pitches above gave 1.5% on the same placement. Each
macro's M4 supply stripes are crossed by M5 straps at 2.16 um where the
macro stands upright and by M6 straps at 2.7 um where it lies on its
side.

9 Scan
======

Scan is full, apart from the reset synchronizers and the phase generator,
which clock or reset the chains themselves. The synthesis at
``GROUPS`` = 4 has 13,010 flops to scan, more than 32 chains of 200 can
hold, so the block has 72 chains: 18 in each of the four shift groups,
of 180 or 181 flops in the release 1.4 layout. Each chain lies inside one group, so no chain
crosses between phase groups and none needs a lockup latch. Each chain
ends on a core flop that no APB register reads, because ``scan_out`` is
timed against ``core_clk`` in func.

The scan step swaps each flop for its scan twin after the floorplan, puts
flops into groups of equal count and stitches each chain by location after
global placement. The registers behind one clock gate go to one group
together, and the gate's clock pin moves to that group's clock. ASAP7's scan flop has only an inverting output, so
chains invert, and the chain description records each chain's length and
inversion. In shift the functional paths are cut by ``scan_en``, the SRAMs
are idle and every chain toggles.

10 Timing and power budgets
===========================

10.1 Clocks and corners
-----------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
derates early and late on cells and nets. The fakeram views have typical
timing only and carry a 10% derate, which turns a 218 ps read into about
240 ps. Uncertainty is 38 ps for setup on ``core_clk``, 300 ps on
``apb_clk``, ``test_clk`` and the shift clocks, and 10 ps for hold.

The token loop gives each of its four cycles one job (Section 5.1). At
1.25 ns less 38 ps of uncertainty, 5% derate and about 40 ps of flop
overhead, a cycle holds about 1.1 ns of logic and wire, or an SRAM read
and about 850 ps. The 9 x 23-bit multiply-add of cycle 3 is the longest
piece of logic in the loop and stands alone in its cycle.

10.2 Ports
----------

Every port budget counts from the mean clock arrival at the registers, as
the following table gives. Every port is registered at a flop near its
pin, and the coefficient ports drive from an output register with a
two-entry store, so no ready signal crosses the die. The marker and kind
of the presented section beat also reach the ``sec_ready`` register
through a short compare (Section 5.5).

==================================================  ===========  ============
Ports                                               Input delay  Output delay
==================================================  ===========  ============
``sec_valid``, ``sec_data``, ``sec_req_ready``      500 ps       --
``sec_ready``, ``sec_req_*``                        --           500 ps
``coefN_ready``                                     560 ps       --
``coefN_valid``, ``coefN_hdr``, ``coefN_last``,     --           560 ps
``coefN_data``
``apb_*``                                           5.5 ns       5.5 ns
``scan_in``, ``scan_out``                           5 ns         5 ns
==================================================  ===========  ============

The scan ports are timed against their own group's shift clock, at half
of its 10 ns period.

10.3 Crossings
--------------

Only the configuration handshake and the status snapshot cross between
``core_clk`` and ``apb_clk``. Each multi-bit value is held stable and
qualified by a synchronized toggle or level, and the data paths are
bounded by a maximum delay of one period of the receiving clock, with
hold checks removed. The raw resets reach only their synchronizers.

A core reset leaves the snapshot's held words unchanged from its first
``clk`` edge, and the core starts a new snapshot only after the reset
and once the APB side has returned its acknowledge to zero. The APB side
of the snapshot handshake resets from ``core_in_reset`` after its two
``apb_clk`` stages, before a request change made in reset can reach a
capture. No capture can therefore meet a change of the held words.

10.4 Power and IR drop
----------------------

The static IR limit is 3% of the supply per rail at 1.25 times the power
of the sustained workload. Static drop is linear in current, so the
sign-off command, which analyses at 1.0 times the workload power, is held
to 3% / 1.25 = 2.4%. In shift the project's own analysis applies 1.25 times
the power of a pattern that toggles half the scan flops each shift cycle,
with each macro at 0.1 mW, and holds the drop to 3%.

The fakeram Liberty views carry a read energy on the clock pin and a
leakage figure. The sign-off configuration charges each macro, on top of
those, the specification's estimate for a read every cycle: 3.0 mW for
each distribution table and 1.0 mW for each other macro. The macros are
therefore charged at least the estimate.

11 Verification
===============

The reference model (``model/ctd_model.py``) decodes the section stream as
Sections 4 and 5 and the interface specification give, and its encoder
builds the test cases. Its self-test encodes random groups of every size
and channel and decodes them back. ``tests/gen_cases.py`` writes the cases
in ``tests/cases`` with the expected output of the decoder model.

The self-checking testbench (``tb/nosean_ctd_tb.sv``) plays the producer,
answers requests, drives APB and back-pressure, and compares every beat of
both coefficient ports with the expected output by slot. Its runs are
given in the following table.

================  =============================================================
Run               Purpose
================  =============================================================
``smoke``         short pass over both lanes with mixed varblock sizes
``workload``      sustained full-rate decode, all coefficients coded, an
                  all-16x16 stretch, ``FIGURE tokens_per_kcycle``
``bitrates``      slots at about 1 and about 14 bits per token (R1)
``sparse``        zero-count and count-2 blocks after dense ones (R3); then
                  the ``counts`` case: counts spread from 0 to 63 per block
                  over three rows, with a context map that gives each pair of
                  count contexts its own cluster, so that a count context
                  formed from a wrong neighbour count changes the distribution
``endings``       sections ending on a chunk boundary, with 1 to 30 bits of
                  padding, and truncated (R5)
``core_reset``    core reset in mid-table-record, then a full pass (R6);
                  reads that meet the fall of ``rst_n``; core resets that meet
                  a load of the status copies
``bad_header``    corrupted header, abandon and a new pass (R6, S2)
``group_error``   each group-error cause, then the slot's next group (S2)
``starved``       one slot per lane starved of data, the others go on (R8)
``order_change``  pass change with new orders under back-pressure (R10, S5)
``apb``           register map, halt, events, APB reset alone, first-cycle
                  accesses after each reset
``backpressure``  long stretches of ``coefN_ready`` low on each port
================  =============================================================

The design is flat, so it has no hierarchy of hardened levels and needs
no separate flat-timing step.

The project's own scripts check what the sign-off command does not
measure, as the following table gives. ``make own-checks`` runs them and
``make own-checks-negative`` shows each failing on a bad input.

======================================  ==================================================
Script                                  Check
======================================  ==================================================
``tests/scan_shift/run_scan_shift.py``  shift through every chain of the final netlist,
                                        from X with ``scan_en`` low first: no group
                                        clocked, then group 0 first and one group a cycle
``tests/xcheck/run_xcheck.py``          four-state simulation (Icarus): no control output
                                        unknown after reset, on RTL and netlist; in a
                                        netlist, a flop left unknown in reset is set only
                                        where an exact evaluation of its next state over
                                        every value of its cone's unknowns gives one
                                        constant
``tests/metrics/metrics.tcl``           SLVT share, hold-cell area, utilization, clock
                                        skew, scan groups and chains in the database
``tests/ir_shift/run_ir_shift.py``      static IR in shift at 1.25 times the power of
                                        half the scan flops toggling, against 3%
``flow/check_floorplan.tcl``            outline, utilization, macro legality, halos and
                                        orientation, pin sides, routing layers
======================================  ==================================================
