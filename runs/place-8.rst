=====================================================
place-8: loop fences between each table and its row
=====================================================

``full-7`` found lane 1's two worst classes after detailed routing
(scheduler +8.7 ps and context map +12.0 ps at 1,111 ps) on paths that
cross the block, because the placer had taken much of lane 1's rANS and
context logic north of its distribution table at the east end. This run
tried the guide that the specification's rows suggest: each lane's
loop fenced into the band between its distribution table and its memory
row for global placement only, and the fences removed before the
database is written, so that repair buffers and legalization are free.
It was built from commit ``90317c5`` with that change to
``flow/global_place.tcl``, through global routing, at three threads in a
folder of its own. The change was not committed.

1 The fences
============

A lane's loop is its flops outside the coefficient unit and the logic
that feeds only them and its three loop memories. Logic shared with any
other register, memory or port stays free. Each band spans the table's
length and 20 um beyond each end, between the halos:

.. code-block:: text

   guide u_lane0: 13949 cells, 2098.8 um2, in 31.5 to 238.1 x 122.1 to 144.9 um
   guide u_lane1: 14046 cells, 2104.0 um2, in 31.5 to 238.1 x 31.7 to 54.4 um
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.

The placer raised each fence's density to fit (0.61 with its padding).

2 Result
========

The fences held the loops, but each band is 22.8 um high and 207 um
long, so each loop was laid out along its band: lane 0's rANS at the
west end and its bit reader at the east end, and lane 1's the same way.
The input unit left lane 1's band for the channel between lane 0's
memory row and lane 1's table. The following table compares the worst
slack of the classes that moved most, at global routing, read in a
fresh session, with ``full-8`` (same flow without fences) in ps.

==================  ============  ============
Class               ``full-8``    ``place-8``
==================  ============  ============
scheduler 1         +11.5         -20.6
bit reader 1        +102.9        +3.7
reset 1             +89.5         +1.0
symbol select 1     +238.8        +79.7
next context 0      +58.3         +22.4
next context 1      +64.6         +18.1
context map 1       +11.3         +28.3
ports 1             -6.5          +11.9
==================  ============  ============

The stage's own figures give the same verdict:

.. code-block:: text

   full-8    global route: setup -32.4 ps, hold -57.8 ps before repair
             global route: setup 9.5 ps (TNS 0.0 ps), hold 9.7 ps after repair
   place-8   global route: setup -160.6 ps, hold -10.5 ps before repair
             global route: setup -20.6 ps (TNS -20.6 ps), hold 8.2 ps after repair

The tree stage's repair also started from 1,008 failing endpoints
against 95.

3 Conclusion
============

Fences of the rows' shape make the loops longer, not shorter, and the
guide is not taken into the flow. The loops need about 2,100 um2 each
in a compact block. The bands between the tables and the memory rows
are too narrow for that, and a compact fence beside a lane's table
would take the space of the input unit and the coefficient units, which
the fences here pushed into the channels. No other guide was tried.
