=====================================================
cts-3: a leaf level of gate copies and leaf buffers
=====================================================

``cts-2`` left the gated tree about 190 ps deeper at SS than release
1.1's. This record gives the trials that found why and the tree step
that replaced it, judged at the tree step and at global route. The
trials ran in scratch builds from one placement of the gated RTL; the
last section is the build of commit ``84678d4``, which went on to
routing (``full-10``). Latencies are register clock latencies, midway
between early and late, with placement parasitics, right after the
tree was built.

1 What the tree builder does with a gate
========================================

The builder splits each clock net into a register tree and a macro tree,
and takes every clock gate for a macro sink with the latency of its own
branch below as an insertion delay. It then delays the register tree to
meet the macro tree. In a first trial each register gate was split at
placement into copies of at most 16 registers (462 gate cells), so that
each copy's branch is a single net; the builder still buffered the
free registers to 14 to 15 levels. Its options were tried on that
placement:

======================================  ===============  ===============  ======================
Builder options (other flags as in      free registers   gated registers  buffer levels to a
``cts-2``)                              FF / SS (ps)     FF / SS (ps)     free register
======================================  ===============  ===============  ======================
as in ``cts-2``                         345.1 / 569.9    313.8 / 520.8    14 to 15
``-no_insertion_delay``                 240.2 / 396.6    282.4 / 469.2    5 to 6
``-delay_buffer_derate 0``              354.6 / 585.3    324.1 / 538.6    14 to 17
macro clustering 16 within 25 um        350.5 / 579.0    322.8 / 539.9    11 to 16
``-balance_levels``                     354.6 / 585.3    324.1 / 538.6    14 to 17
======================================  ===============  ===============  ======================

Macro clustering with ``-no_insertion_delay``, and ``-balance_levels``
with it, gave exactly the ``-no_insertion_delay`` row. That row builds
the gates a macro tree of their own (1,534 BUFx12f and 448 BUFx8 in
all, against 1,004 buffers in ``full-9``), which clocks the gated
registers 42 ps after the free ones at FF and 73 ps at SS. No option
makes the builder treat a gate as it treats a leaf buffer.

2 Gates tapped by hand
======================

With every gate held off the nets, the builder built the free
registers a tree like release 1.1's (236.7 ps at FF, 389.8 ps at SS,
538 buffers, 5 to 6 levels). Each gate copy was then tapped into that
tree at the point whose arrival plus the gate's delay met the free
registers' mean. Two faults showed:

- The tree has no nets where only gated registers lie, such as lane 1's
  coefficient bands: 41 copies chose the same leaf net and arrived
  212 ps late. With at most eight gates a net they reached nets up to
  145 um away.
- The taps loaded the tree unevenly: the free registers' mean moved from
  238.4 to 272.3 ps at FF, and the gated registers spread from 222 to
  359 ps. 8,467 endpoints came within the 15 ps hold margin at FF.

3 The leaf level built by the flow
==================================

The tree step now builds the leaf level itself and lets the builder
build only the tree above it:

- Placement splits each register gate into copies of at most 16
  registers whose box is at most 50 um in half perimeter (88 gates into
  497 gate cells). A copy has the gate's clock, enable and test enable
  inputs, and takes the four-unit gate.
- The tree step clusters the free registers of each group alike and
  gives each cluster a leaf buffer (412 BUFx4).
- Each leaf cell, gate copy or leaf buffer, is held off its group net
  while the builder runs, and one of its registers, the one nearest to
  it, stands in for it on the net. The builder so clusters and balances
  the leaf cells as registers. Afterwards each leaf cell takes its
  stand-in's place.
- Each SRAM clock pin gets a leaf cell as well: its clock gate (the
  register files' read and write gates) or a tap buffer. It borrows the
  nearest register of its group as a stand-in, and then moves up at
  most two levels of the tree towards its advance.

On the first placement, the tree step's trial gave:

=================================  ================  ================
Figure (placement parasitics)      free registers    gated registers
=================================  ================  ================
mean at FF                         267.7 ps          267.9 ps
mean at SS                         442.0 ps          442.5 ps
buffer levels, leaf cell included  5                 4 and a gate
=================================  ================  ================

with 412 leaf buffers, 169 BUFx8 and 73 BUFx12f on the core trees and
7,089 endpoints within the hold margin at FF ahead of repair. The SRAM
taps of ``cts-2``, tried on this tree before the SRAM leaf cells, missed
their target by up to 94.7 ps: the tree above the leaf cells has few
nets near an SRAM pin. With SRAM leaf cells every pin lies within 32 ps
of its target at FF, and the advance steps are one tree level, about
30 ps at FF.

4 The tree step of commit ``84678d4``
=====================================

The same steps in the flow's own build (``make gds``, eight threads)
gave the following figures at the tree step and at global route. The
tree step's clock report (``build/.../reports/clock_cts.rpt``,
placement parasitics):

==================================  ================  =================  ================
Figure                              full-9 (final)    cts-2 (tree)       84678d4 (tree)
==================================  ================  =================  ================
core register latency, SS mean      415.0 ps          606.4 ps            447.8 ps
core register latency, FF mean      254.2 ps          360.4 ps            271.3 ps
spread within a group, SS           42 to 54 ps       48 to 67 ps         87 to 107 ps
buffers on the group trees          1,004             1,747               662
gate cells on the group trees       --                102                 511
buffer levels to a free register    6                 12 to 17            4 to 5
buffer levels to a gated register   --                8 to 18, a gate     3 to 4, a gate
hold buffers of the tree step       5,305             9,708               6,029
==================================  ================  =================  ================

The 662 buffers are 439 BUFx4 (412 leaf buffers and 27 of the
builder's), 171 BUFx8 and 52 BUFx12f. The spread within a group is
wider than release 1.1's, since a leaf cell holds from 1 to 16 registers
over up to 50 um and the builder's clusters of stand-ins hold fewer
sinks. The SRAM clock advance on the core register mean lies between
18.6 and 67.3 ps at FF (29.7 and 99.8 ps at SS): the register files
whose gate moved up two levels come earliest.

Global route overflowed nothing. Setup at SS read -63.4 ps and hold
-4.6 ps before its repair, +9.8 ps (TNS 0) and +10.0 ps after it, with
154 hold buffers. The worst path of each core-clock class at global
route (``flow/loop_paths.tcl``; the copies' enables counted with their
gates):

==================  ==============  ==============
Class               lane 0 (ps)     lane 1 (ps)
==================  ==============  ==============
gate enables        +227.4          +83.0
multiply-add        +9.8            +10.6
next context        +54.2           +10.6
context map         +12.9           +22.5
scheduler           +22.8           +10.9
context unit        +11.9           +20.2
input unit          +10.5           --
coefficient ports   +25.4           +30.3
crossings           +16.5           --
==================  ==============  ==============

The gate enables' worst path comes from the core reset synchronizer to
a gate copy of lane 1's bit reader, across the block; the input unit's
gate enables keep +183.1 ps. The scan_in to APB scan-input paths, which missed by 151.3 ps at global
route in ``cts-2``, kept +45.4 ps ahead of repair in the trial of
section 3, as the core register mean comes within 33 ps of release
1.1's at SS.
