=========================================================
full-7: first attempt at 900 MHz, the flow unchanged
=========================================================

The first attempt carries the layout of ``place-7`` on with the flow
unchanged at 1,111 ps: commit ``858af7e`` through global routing, and the
route stage with its routing check as in commit ``094a243``, at eight
threads in the main build folder. It was built stage by stage, not by
``make signoff``, so that the paths could be read at each stage.

1 Detailed routing
==================

Detailed routing took 65 min and ended with no violation at the
router's count (26,116, 3,710, 2,212, 44, 4, 4 and 0 after its passes),
593,839 um of wire and 845,628 vias. The route stage's check then found
no violation:

.. code-block:: text

   route_check route: 349 markers on the 570 nm gcell grid
   route_check route: 342 markers on the 600 nm gcell grid
   route_check route: 137 markers on the 540 nm gcell grid
   route_check route: 0 violations reported on every grid

2 Paths after routing
=====================

``flow/loop_paths.tcl`` on the routed database with its extracted SPEF
gives +8.7 ps of setup at SS. The following table gives the worst slack
of the main classes in ps, with the number of cells on the path.

=================  ============  ============
Class              Lane 0        Lane 1
=================  ============  ============
scheduler          +29.3 (24)    +8.7 (24)
context map        +34.1 (23)    +12.0 (19)
ports              +15.9 (9)     +15.6 (9)
multiply-add       +35.8 (27)    +30.5 (30)
next context       +85.1 (16)    +95.6 (16)
symbol select      +224.2 (13)   +250.2 (12)
context unit       +22.1 (21)    +25.8 (20)
=================  ============  ============

The crossings read +36.8 ps and the input unit +37.8 ps. Routing gave the
multiply-add 20 ps more than global routing's estimate, and the two worst
classes are now lane 1's. Both start at one register of lane 1's bit
reader, ``u_lane1.u_bitrd.bits_to_arrive[1][20]`` at (114.7, 41.0) um,
and end at ``u_lane1.band_used[4]`` at (228.5, 52.4) um and at lane 1's
context map, whose pins lie at x = 51.5 um. Lane 1's units spread over
the block's width: the context map at the west, the bit reader's median
cell at x = 164.5 um, rANS at 203.6 um and the context unit at 225.3 um.
Lane 0's units lie between x = 47 and 147 um, and the same two classes
there keep +29.3 and +34.1 ps. The cost of lane 1's spread, about 20 ps
after routing, is the first thing a second attempt would address.

3 ECO stage
===========

The ECO stage's func step read the routed database's SPEF at both
corners:

.. code-block:: text

   eco func: setup 8.7 ps (TNS 0.0 ps), hold -3.1 ps before repair
   eco func: 32 nets on changed cells, 1720 of 1720 nets with a pin joined away from its access points (6 rounds), 1752 to route again

Its first run was killed by the kernel's out-of-memory handler during
its detailed route (18.7 GB), while the four-thread build's detailed
route and the rerun of ``route-3`` held another 30 GB. The four-thread
build was stopped and the step was run again.

The machine stopped while the second run of the step was in its
detailed route, and its database and logs were lost with the build
folder. The attempt is carried on by ``full-8``, a whole run of the same
flow from an empty build folder.

4 Not run
=========

The sign-off command has not been run on this layout, nor the own
scripts or the views. The four-thread build of the same attempt matched
this one through global routing (``repeat-1``, Section 3) and was stopped
in its detailed route.
