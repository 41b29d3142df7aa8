========================================
Nosean-CTD integration notes
========================================

1 Placement in the chip
=======================

Nosean-CTD sits between the producer, which parses the JPEG XL frame and
sends section records, and the dequantizer, which takes the decoded
varblocks. The section stream, the chunk request port and both coefficient
ports leave on the south edge in the dequantizer's port order
(``constraints/pin_order.cfg``). The APB and test ports leave on the west
edge. The block is delivered as GDS, LEF, a timing view for each corner,
the netlist, parasitics, the SDC of both modes, the scan chain description
and the pin order.

2 Clocks and resets
===================

The three clocks are asynchronous to one another and need no phase
relation at the boundary. ``clk`` runs at 800 MHz and ``apb_pclk`` at up to
100 MHz. ``test_clk`` runs at 400 MHz in shift only and must be held low in
functional operation. ``test_mode`` is a static signal, changed only while
every clock is stopped.

Each reset may be asserted at any time, in any order. ``rst_n`` must be
held low for at least two ``clk`` cycles and ``apb_presetn`` for at least
two ``apb_pclk`` cycles, with their clocks running. Both ports accept their
first transfer two cycles after the reset ends, and hold it off until then
(``sec_ready`` low, ``apb_pready`` low).

3 Producer
==========

The producer must keep the rules of the interface specification, Section
3.4. In practice this means the following.

* Send a pass record, then the number of table records that it gives,
  then group starts. Distribution words are written two per beat, so a
  full table of 2,048 words is 1,024 beats and takes about 2,048 core
  cycles.
* Answer every request on ``sec_req_*`` with one record of the requested
  kind for the requested slot. Requests never wait for space, so the
  answer can be sent at any time. Keep each slot's answers in section
  order.
* Send a slot's next group start only after every chunk and descriptor
  beat of its current group has been sent, and the next pass only after
  every chunk and descriptor beat of the current pass.
* After a core reset, restart at a pass record. Requests made before the
  reset are void.
* After a ``header_error`` event, abandon the pass: answer no outstanding
  request, and send a pass record. The decoder aborts every slot when that
  record arrives.

A group error needs no action from the producer. The slot keeps
requesting the rest of the group, the producer answers as usual, and the
group's remaining blocks are not drained. The ``group_error`` events tell
software which lane saw it, and the block headers tell which group.

4 Dequantizer
=============

Each coefficient port sends one varblock at a time, as a header beat and
``16 x covered`` data beats (interface specification, Section 4). A
lane's blocks are in decoding order within each slot, and interleave
freely between slots, so the dequantizer must place each block by the
group id, channel and position in its header. The low-frequency
coefficients of every varblock are sent as zero and must be taken from
the LF path. A block with header bit 29 set belongs to a group that ended
in an error, and its coefficients after the error are zero.

Back-pressure on ``coefN_ready`` is allowed at any time and for any time.
A lane that cannot drain stops issuing once its assembly pool is full, and
the other lane is unaffected unless the producer's stream is blocked
behind a held table record.

5 Software
==========

At start-up software reads ``ID`` and ``CONFIG``. ``CONTROL.halt`` stops
both lanes between tokens, which freezes decoding without losing data.
``STATUS.idle`` reads 1 when both lanes and the input unit are empty, and
``TOKENS0``, ``TOKENS1`` and ``BLOCKS`` count the work done. Their values
are copies taken in the core domain, at most 16 APB cycles old. ``EVENTS``
gathers the errors, and each bit is cleared by writing 1 to it.

6 Test
======

Scan shift is entered with the functional clocks stopped, ``test_mode`` at
1 and ``scan_en`` at 0. ``test_clk`` then runs. No shift group is clocked
until ``scan_en`` rises, and four ``test_clk`` cycles after that group 0
takes the first pulse, followed by groups 1, 2 and 3 on the next three
cycles. A new bit therefore enters each chain every four ``test_clk``
cycles. Capture is made with ``test_mode`` at 0, ``scan_en`` at 0 and one
or more ``clk`` pulses. The SRAMs are idle while ``test_mode`` is 1. The
chain description gives each chain's group, length and inversion, because
ASAP7's scan flop has only an inverting output.
