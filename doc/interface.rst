========================================
Nosean-CTD interface specification
========================================

1 Overview
==========

Nosean-CTD decodes the AC coefficient tokens of JPEG XL groups. A producer
sends a section stream of 128-bit records and answers chunk requests. Each of
the two decode lanes drains decoded varblocks on its own 64-bit coefficient
port. An APB slave on its own clock holds configuration and status.

This document gives what is seen at the ports and registers. The decoding
rules that turn a section into coefficients are in the specification
(Section 4 of the block specification), and the reference model in
``model/`` implements both documents.

Bit 0 of every bus is its least significant bit. ``GROUPS`` is the number of
group slots per lane, a parameter of the RTL (4 in this release).

2 Ports
=======

The ports are listed in the following table. Every functional port is
sampled or driven on the rising edge of its clock.

=================  ===  =====  ============  =============================================
Port               Dir  Width  Clock         Function
=================  ===  =====  ============  =============================================
``clk``            in   1      --            core clock, 800 MHz
``rst_n``          in   1      async         core reset, active low
``sec_valid``      in   1      ``clk``       section beat valid
``sec_ready``      out  1      ``clk``       section beat accepted when both high
``sec_data``       in   128    ``clk``       section beat
``sec_req_valid``  out  1      ``clk``       request valid
``sec_req_ready``  in   1      ``clk``       request accepted when both high
``sec_req_slot``   out  4      ``clk``       requesting slot, bit 3 the lane
``sec_req_desc``   out  1      ``clk``       1 for a descriptor beat, 0 for a data chunk
``coef0_valid``    out  1      ``clk``       lane 0 beat valid
``coef0_ready``    in   1      ``clk``       lane 0 beat accepted when both high
``coef0_hdr``      out  1      ``clk``       lane 0 header beat
``coef0_last``     out  1      ``clk``       lane 0 final beat of a block
``coef0_data``     out  64     ``clk``       lane 0 beat
``coef1_*``        --   --     ``clk``       lane 1, as lane 0
``apb_pclk``       in   1      --            APB clock, 100 MHz
``apb_presetn``    in   1      async         APB reset, active low
``apb_psel``       in   1      ``pclk``      APB select
``apb_penable``    in   1      ``pclk``      APB enable
``apb_pwrite``     in   1      ``pclk``      APB write
``apb_paddr``      in   12     ``pclk``      APB byte address
``apb_pwdata``     in   32     ``pclk``      APB write data
``apb_prdata``     out  32     ``pclk``      APB read data
``apb_pready``     out  1      ``pclk``      APB ready
``apb_pslverr``    out  1      ``pclk``      APB error
``test_clk``       in   1      --            test clock, 400 MHz, shift only
``test_mode``      in   1      static        1 in scan shift
``scan_en``        in   1      ``test_clk``  scan enable
``scan_in``        in   72     shift         scan chain inputs
``scan_out``       out  72     shift         scan chain outputs
=================  ===  =====  ============  =============================================

All three clocks are mutually asynchronous. Every output is driven from a
register. Every valid/ready pair follows the same rule: a transfer happens
in a cycle where both are high, and a source that has raised valid keeps
valid and its data unchanged until the transfer. The one exception is
``sec_req_valid``, which an abort withdraws (Section 3.6).

3 Section stream
================

3.1 Records
-----------

The section stream is a sequence of records. Each record is a header beat
followed by the number of payload beats that the header gives. The header
beat is laid out as follows.

=========  =========================================================
Bits       Field
=========  =========================================================
127:112    marker, ``16'hC7D5``
111:108    kind
107:96     payload beats
95:0       kind-specific fields, all other bits zero
=========  =========================================================

The record kinds are given in the following table. A lane field of ``2'b01``
selects lane 0, ``2'b10`` lane 1 and ``2'b11`` both. The slot field holds the
lane in bit 3 and the slot in bits 2:0.

====  ============  ===========  ============================================================
Kind  Record        Payload      Fields in bits 95:0
====  ============  ===========  ============================================================
1     pass          0            7:0 pass id, 15:8 table records that follow
2     distribution  1 to 1024    10:0 first word (even), 17:16 lanes
3     context map   1 to 256     7:0 first word, 17:16 lanes
4     order         1 to 128     7:0 first word (even), 17:16 lanes
5     group start   0            3:0 slot, 27:4 section length in bits (at least 32),
                                 39:28 varblocks (1 to 3072), 55:40 group id
6     group data    2            3:0 slot
7     descriptors   1            3:0 slot
====  ============  ===========  ============================================================

Distribution, context map and order records are the table records.

* A distribution payload beat carries two alias words, bits 38:0 for word
  ``first + 2i`` and bits 102:64 for word ``first + 2i + 1``.
* A context map payload beat carries one 128-bit word.
* An order payload beat carries two 64-bit words, bits 63:0 for word
  ``first + 2i`` and bits 127:64 for word ``first + 2i + 1``.
* A group data payload is one 256-bit chunk of a section. Section bit ``b``
  lies in chunk ``b / 256``, in that chunk's payload beat ``(b / 128) % 2``
  and at ``sec_data`` bit ``b % 128``. Bits past the section length in the
  last chunk are padding and are never decoded.
* A descriptor payload beat carries four 32-bit varblock descriptors, the
  first in bits 31:0. A group of ``n`` varblocks has ``ceil(n / 4)``
  descriptor beats, and the unused descriptors of the last beat are zero.

A header is valid when its marker, kind and payload length are as in the
tables above, every bit outside its fields is zero, its lane field is not
zero, its slot is below ``GROUPS``, its table words lie inside the memory
(2,048 distribution words, 256 context map words, 256 order words), and its
fields hold values in the ranges that the table gives.

3.2 Flow control and rate
-------------------------

A beat is written to the input buffer as two 64-bit words, so
``sec_ready`` is high in at most every other cycle. Before a header,
``sec_ready`` rises only for a beat already presented, in the cycle after
``sec_valid`` rises at the earliest. ``sec_ready`` is low while the core is
in reset. After ``rst_n`` rises, a beat is first accepted at the fifth
rising ``clk`` edge, and a pass record header, which waits for idle
(Section 3.5), at the ninth.

``sec_ready`` is high for a presented group start in the first cycle after
a pass record is applied, and in the second cycle after the last payload
beat of a table record is accepted.

3.3 Chunk and descriptor requests
---------------------------------

Group data and descriptors are pulled. For a slot's current group, the
input unit reserves buffer space for one chunk and then raises a request
with ``sec_req_desc`` at 0. It raises a request with ``sec_req_desc`` at 1
when the slot's descriptor queue has room for one more beat. The producer
answers each accepted request with exactly one record of that kind for that
slot. Answers may come in any order between slots and kinds, and for one
slot and kind they follow section order. Control records may be sent at any
time, under the rules below.

Each slot has at most two chunks and two descriptor beats requested or held
at once. A request is made only when the answer can be stored, so the
producer never has to wait for space. Requests are made only for a slot's current group, and every chunk
and descriptor beat of a group is requested, including those that follow a
group error.

3.4 Producer rules
------------------

The producer must keep the following rules. The decoder relies on them to
avoid deadlock.

1. A pass starts with a pass record, followed by exactly the number of table
   records that the pass record gives, and then the pass's group starts.
2. A pass record and a table record are sent only after every chunk and
   descriptor beat of the previous pass has been sent.
3. A slot's next group start is sent only after every chunk and descriptor
   beat of its current group has been sent.
4. After a core reset, the producer restarts at a pass record.
5. After a ``header_error`` event, the producer abandons the pass. It answers
   no request that is still outstanding and sends a pass record, which need
   not keep rule 2. Software learns of the event through ``EVENTS`` and
   tells the producer.

3.5 Ordering in the input unit
------------------------------

A pass record or table record is held at the head of the stream, with
``sec_ready`` low, until both lanes are idle. A lane is idle when no slot
holds a current or next group, no token is in flight, and every decoded
block has left the coefficient port. The tables and the pass id then change
between two groups, never inside one. A pass record is applied after it
is accepted and before the next beat is, and each table record's words are
written as its beats arrive.

A group start goes at once into its slot's one-deep next-group register,
and becomes current when the slot's previous group has ended and all of
that group's chunks and descriptor beats have been received.

A group start is refused, and discarded with the ``group_refused`` event,
when no pass record has been accepted since the core reset, or fewer table
records than that pass record gave have been loaded since.

3.6 Errors
----------

A header that is not valid sets the ``header_error`` event. Beats are then
discarded until a valid pass record header is presented, and headers met
while discarding set no event. That pass record header is held at the
port, with ``sec_ready`` low, while it aborts every slot: all current and
next groups are dropped, requests not yet made are cancelled, buffer space
is released, varblocks not yet complete are dropped, and complete
varblocks still drain. An abort withdraws a request that has not been
accepted, so ``sec_req_valid`` then falls without a transfer. The pass
record then waits for idle and is accepted and applied as usual, so no
request of an aborted group is accepted after it.

A request is outstanding from the cycle after its transfer. A group data or
descriptor record whose header is transferred while its slot has no such
request outstanding is discarded whole, and sets the ``orphan_record``
event. This happens to answers that arrive after an abort, and to a record
whose header is transferred in or before the cycle in which the request is
accepted.

A group error ends a group early and sets the lane's ``group_error`` event.
Its causes are listed in the block specification (Section 4.7). The slot
still requests and discards the rest of the group's chunks and descriptor
beats, so that producer rule 3 can be kept, and then takes its next group.

4 Coefficient ports
===================

Each lane drains one varblock at a time: a header beat with ``coefN_hdr``
high, then ``16 x covered`` data beats, the last with ``coefN_last`` high.
``covered`` is the number of 8x8 blocks in the varblock (1, 2 or 4). The
header beat is laid out as follows.

=======  ===========================================================
Bits     Field
=======  ===========================================================
4:0      column of the top-left 8x8 block in the group
9:5      row of the top-left 8x8 block in the group
11:10    size: 0 8x8, 1 16 wide by 8 tall, 2 8 wide by 16 tall, 3 16x16
13:12    channel
16:14    context set
25:17    nonzero count
28:26    slot
29       cut short by a group error
31:30    zero
47:32    group id
55:48    pass id
63:56    zero
=======  ===========================================================

Data beat ``j`` carries the coefficients at natural positions ``4j`` to
``4j + 3``, position ``4j + i`` in bits ``16i + 15:16i``, as signed 16-bit
values. Natural positions are row-major within the varblock, 8 or 16 wide.
Positions that were not decoded are zero. The low-frequency positions are
zero unless the order table places a coefficient on one (Section 4.6 of
the block specification).

Within one slot, blocks leave in decoding order, across that slot's groups
too. Between slots of one lane the order is free. A varblock that a group
error cuts short is drained with its decoded coefficients and header bit
29 set. Both ``coefN_valid`` are low while the core is in reset.

5 APB registers
===============

The APB slave has no wait states once out of reset. ``apb_pready`` is low
while the APB domain is in reset, and after it until the status copies
hold a snapshot taken since the reset (none is waited for while the core
is in reset), so an access that starts then is held until the slave is
ready. Counting rising ``apb_pclk`` edges from the rise of
``apb_presetn``, the first access is taken at edge 5 if ``rst_n`` is low
when ``apb_presetn`` rises, and otherwise by the latest of edges 8,
``5 + floor(4 x Tclk / Tpclk)`` and ``7 + floor(3 x Tclk / Tpclk)``,
where ``Tclk`` and ``Tpclk`` are the periods of ``clk`` and ``apb_pclk``.

An access to an address that is not in the following table, or a write to
a read-only register, completes with ``apb_pslverr`` high, reads zero and
changes nothing. Bits that the table does not list read as zero and ignore
writes.

=======  ===========  ====  ============  ========================================================
Offset   Register     Type  Reset         Fields
=======  ===========  ====  ============  ========================================================
0x000    ``ID``       RO    0x4E43_5401   block identifier and version
0x004    ``CONTROL``  RW    0x0000_0000   0 ``halt``: lanes issue no token while 1
0x008    ``STATUS``   RO    --            0 ``idle``, 1 ``tables_ready``, 2 ``core_in_reset``,
                                          15:8 ``pass_id``
0x00C    ``EVENTS``   W1C   --            0 ``header_error``, 1 ``group_error`` lane 0,
                                          2 ``group_error`` lane 1, 3 ``group_refused``,
                                          4 ``orphan_record``, 5 ``core_reset``
0x010    ``TOKENS0``  RO    --            tokens issued by lane 0, modulo 2^32
0x014    ``TOKENS1``  RO    --            tokens issued by lane 1, modulo 2^32
0x018    ``BLOCKS``   RO    --            varblocks drained by both lanes, modulo 2^32
0x01C    ``CONFIG``   RO    --            3:0 ``GROUPS``, 7:4 lanes (2)
=======  ===========  ====  ============  ========================================================

``STATUS``, ``EVENTS`` bits 4:0 and the counters are copies taken in the
core domain, one snapshot at least every ``3 x Tpclk + 3 x Tclk``. A read
returns a value that the core held at most ``5 x Tpclk + 5 x Tclk`` before
the read's setup phase. After a core reset this bound holds for a read
whose setup phase starts at or after rising ``apb_pclk`` edge
``10 + floor(3 x Tclk / Tpclk)``, counted from the rise of ``rst_n``. An
earlier read that returns ``core_in_reset`` as 0 may return the core's
state from its first cycle after the reset. ``TOKENS0`` and ``TOKENS1``
count every token issued, including a token that meets a group error. A
descriptor in error issues no token.

``STATUS.idle`` is 1 when both lanes are idle (Section 3.5) and the input
unit holds no record, request or buffer word in progress. It reads 0 while
a pass or table record is loading, from the transfer of its header until
the pass is applied or the record's last word is written. ``tables_ready``
is 1 once a pass record and all its table records have been loaded since
the last core reset or abort. ``pass_id`` reads 0 until the first pass
record after a core reset is applied.

``core_in_reset`` reaches the read data through two ``apb_pclk`` stages. A
read whose setup phase starts at or after the second rising ``apb_pclk``
edge after ``rst_n`` falls returns it as 1, with every core-domain field
as zero. An earlier read returns the last copies whole. ``core_in_reset``
reads 0 again from the fourth rising ``apb_pclk`` edge after ``rst_n``
rises.

Writing ``CONTROL`` sends its value to the core domain by a handshake. The
core applies it between two tokens, and tokens stop or resume within
``Tpclk + 4 x Tclk`` of the write's access phase. A write made while an
earlier one is still in its handshake waits for it, and is applied within
``6 x Tpclk + 10 x Tclk``. Only the last value stays. Writing 1 to an
``EVENTS`` bit clears it. An event that the core records after the clear
reaches it sets the bit again, and a clear and a new event in the same core
cycle leave the bit set. ``core_reset`` is set in the APB domain whenever
the core domain has been in reset.

6 Resets
========

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer. All other registers reset
synchronously.

A reset of the core domain alone empties both lanes and the input unit,
drops every reservation and request, clears the tables-ready state, the
counters and the core's ``EVENTS`` bits 4:0, holds ``sec_ready``,
``sec_req_valid`` and both ``coefN_valid`` low, and sets ``core_reset``.
The table memories keep their contents, so a table record cut by the reset
is left part-written. The core is not halted until it takes ``CONTROL``
again from the APB domain, within ``max(3 x Tpclk, 2 x Tclk) + 3 x Tclk``
of the rise of ``rst_n``. The producer then restarts at a pass record.

A reset of the APB domain alone returns ``CONTROL`` and ``EVENTS`` bit 5 to
zero. The core keeps its ``EVENTS`` bits, its last ``CONTROL`` value until
the next write, and the status and counter copies keep their values, so
``EVENTS`` shows the core's bits again after the reset, and decoding goes
on. A ``CONTROL`` write is lost if ``apb_presetn`` falls before the first
rising ``apb_pclk`` edge after its access phase, or while the write waits
behind an earlier one. A write whose request has been raised is applied
when ``Tclk`` is at most ``Tpclk``.

7 Scan
======

In shift mode (``test_mode`` and ``scan_en`` at 1) the flops form 72 chains
between ``scan_in`` and ``scan_out``. Chains 0 to 17 form shift group 0,
18 to 35 group 1, 36 to 53 group 2 and 54 to 71 group 3. Counting the
rising ``test_clk`` edges at which ``scan_en`` is 1, group ``g`` is clocked
by edge ``5 + g`` and by every fourth edge after it, so each group shifts
at a quarter of the test clock, 2.5 ns after the group before. No group is
clocked while ``scan_en`` is 0 in test mode. Capture uses ``clk`` with
``test_mode`` at 0. The chain description gives each chain's group,
length and inversion.
