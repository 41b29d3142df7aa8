=================================================
route-3: a routing violation the router missed
=================================================

Layout B of ``eco-4`` was signed off with one routing failure, an M3
corner-spacing violation between ``net13846`` (a scan enable branch with
57 pins) and ``net19369`` (a hold buffer to a scan input), although the
router's last count in the route stage was zero:

.. code-block:: text

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 90% with 1 violations.
       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off's routing check found it five hours later:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1300 s
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net13846 and net19369 at 33.651 124.299 um

1 The violation
===============

The DEF of the routed database gives the two wires. ``net13846`` has an
M3 segment at x = 33.633 um from y = 124.155 to 124.281 um, ending in a
via; ``net19369`` has an M3 jog at x = 33.669 um from y = 124.317 to
124.623 um. The two line ends face each other on adjacent M3 tracks
(36 nm apart), 36 nm apart in y, which the corner spacing rule forbids.

.. code-block:: text

   net13846   NEW M3 ( 33633 124155 ) ( * 124281 )
   net19369   NEW M3 ( 33669 124317 ) ( * 124623 )

2 Why the count missed it
=========================

The cause was not found. Layout B's routed database came from a build
before the name-ordered floorplan, so it cannot be built again, and the
database itself was lost with the machine that held it. Before that, a
rerun of B's detailed route from its global-routed database, at four
threads and with a violation report after every pass, was started to
find the pass after which the two wires first stood so. Its first pass
ended with B's count (25,174 violations), but no later pass was seen
before the machine stopped, and no per-pass report had been written.

The one explanation at hand is untested. In its last passes the router
rebuilds and checks only the tiles that still hold markers, each with a
margin around it, so a wire that one of those tiles moves is checked
against what lies in that tile's box, and a corner formed with a wire
just outside it would not be counted. The two line ends lie 0.25 to
0.28 um from a tile edge of the 570 nm grid (x = 33.915 um). Nothing
here shows that this happened, so no change was made to the router's
settings, and the route stage does not rely on the router's count: the
check below decides it.

3 The router's check on the whole die
=====================================

``drt::check_drc`` on the whole routed database takes about 7 minutes a
run at four threads and 17.6 GB. It works in tiles of seven gcells
(3.99 um on the flow's 570 nm grid) and reports false markers where a
tile edge clips a wire. On layout B it reported 433 markers: 432 of them
lie within 50 nm of a tile edge (x or y = 1.995 + 3.99 k um), and the one
that does not is the corner-spacing violation. A box check on a 600 nm
gcell grid moved every tile-edge marker and kept the corner spacing.

``flow/route_check.tcl`` therefore runs the check three times, on gcell
grids of 570, 600 and 540 nm, and takes a marker as a violation when all
three report it. The gcell grid is changed only in its own session; the
routed database is copied on unchanged when no violation is found. On
layout B's routed database the check fails, as it must:

.. code-block:: text

   route_check route: 433 markers on the 570 nm gcell grid
   route_check route: 305 markers on the 600 nm gcell grid
   route_check route: 163 markers on the 540 nm gcell grid
   route_check route: 1 violations reported on every grid
   route_check route: violation Corner Spacing on M3 at (33.6420, 124.2950) - (33.6600, 124.3030): net:net13846 net:net19369

A first version took a marker seen on two of the three grids. It found
12 more on layout B, in two groups (x = 161.604 um and x = 10.325 um)
that lie on tile edges of the 570 nm grid and of one other. Box checks
on 630 and 510 nm grids report neither group, so they are false markers
and the rule became all three grids. On the routed ``gcd`` design of the
platform the check gives 5 markers on the 570 nm grid and none on the
others.

The check is the route stage's last step (``5_2_route.odb`` to
``5_route.odb``), with its own content checksum, so no later stage builds
on a database that it rejects. It is run by the whole runs from
``full-7`` on.

4 Not checked
=============

The check relies on the router's own rules, as the router does. The
ECO stage's detailed routes are not checked this way; sign-off's routing
check covers the final database.
