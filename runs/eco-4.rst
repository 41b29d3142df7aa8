=============================================================
eco-4: the ECO stage's routing stop (DRT-1231), cause and fix
=============================================================

A rebuild of release 1.0 (``make signoff`` in a fresh clone of ``v1.0``
on another machine of the same kind, eight threads) stopped in the ECO
stage. Its func step stopped in detailed routing with DRT-1231 in each of
the three attempts of the retry script, each time on the scan enable pin
of another flop, and nothing was signed off. That run's layout had parted
from ``full-5`` by the end of detailed routing (its func step read setup
+23.0 ps and hold -0.6 ps before repair, against +40.1 ps and +0.8 ps).
``full-4`` and ``full-5`` had each needed one retry, on the same pin.

1 Layouts
=========

Two routed databases were built on this machine from commit ``85e94fe``
(``v1.0``), whose stages up to detailed routing are those of ``full-5``.
Layout A ran at the pinned eight threads, layout B at four. Neither
equals ``full-5``, whose database is not on this machine, and B's
placement already differs from A's.

======  =======  ====================  ================  ============================
Layout  Threads  HPWL after placement  Vias after route  ECO func input, setup / hold
======  =======  ====================  ================  ============================
full-5  8        --                    842,906           +40.1 / +0.8 ps
A       8        458,504.3 um          844,978           +42.4 / +0.6 ps
B       4        456,490.8 um          843,141           +24.3 / -0.8 ps
======  =======  ====================  ================  ============================

The ECO stage of ``v1.0`` on layout A stopped in its first attempt on the
pin of ``full-4`` and ``full-5``, and routed in the second:

.. code-block:: text

   eco func: setup 42.4 ps (TNS 0.0 ps), hold 0.6 ps before repair
   eco func: 114 nets to route again
   eco: attempt 1 stopped on u_lane0.u_coef.resolve_event\[20\]$_DFFE_PN_/SE
   eco func: net net13926 of u_lane0.u_coef.resolve_event\[20\]$_DFFE_PN_/SE is routed again
   [INFO DRT-0199]   Number of violations = 0.

The first attempt ran once more with its log kept, and stopped in the
router's first pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_lane0.u_coef.resolve_event\[20\]$_DFFE_PN_/SE does not have access point

2 Cause
=======

Pin access does not change. ``pin_access`` on layout A's routed database
gives every one of its 269,979 connected signal pins the preferred access
point that the router stored there. After the func step's repair and
legalization (four phase gates resized, ten buffers added), it gives the
same point to all 269,963 pins of unchanged cells, and no pin is left
without one. The stopped pin keeps its point at (1.215, 0.045) um of the
cell, on M1.

The stopped pin's net was not routed again, and no cell within 3 um of
it changed. Its cell and its wiring show what the router met:

.. code-block:: text

   SDFHx1_ASAP7_75t_L at (31.698 122.580) - (33.048 122.850) R0
   net net13926: 57 pins (scan enable leaf)
   preferred access point 1215 45 on M1
   pin shape M2 (0.211 0.036) - (1.229 0.054)   (the strap, cell coordinates)
   pin shape M1 (1.206 0.027) - (1.224 0.200)   (east end)
   pin shape M1 (0.216 0.027) - (0.234 0.144)   (west end)
   net wire M2 (31.104 122.616) - (31.929 122.634)

Each of the scan flop's D, SI and SE pins is two M1 ends joined by an
M2 strap. Detailed routing joined this pin by an M2 wire that runs onto
the strap's west end, 1.0 um from the access point at x = 32.913 um. The
router works in windows of seven gcells of 0.570 um, and one window edge
lies at x = 31.920 um, inside the joint. The window west of it holds
11 nm of the joint and no access point of the pin. The incremental
router reopens existing nets in the windows that it routes, to clear
the violations that new wires cause. It reopened net13926 in that
window, found the pin there without an access point and stopped. A net
routed from scratch is joined at access points, which is why the retry
cleared the pin.

Such joints are common. On layout A, 3,173 pins on 1,826 nets are joined
in a gcell that holds none of the pin's access points: 1,619 SE pins on
272 scan enable nets, 1,340 SI pins, 213 D pins and one RESETN pin.
Which of them stops the router depends on the windows that the ECO
routes, so a different layout stops on different pins. The neighbour
rip-up of ``v1.0`` widened those windows: it routed again every net of
each cell within 1 um of a change, scan enable and clock nets included,
and each retry added a whole scan enable net.

3 Fix
=====

Commit ``07f61f9`` changes the ECO stage as follows.

* Only the nets on new, resized or moved cells lose their wires. A
  clock or scan enable net is routed again only when a cell on it
  changed (in func, the four phase gates' nets) or when it has such a
  joint within reach.
* Every net with a pin joined in a gcell that holds no access point of
  that pin loses its wires too, when the joint lies within eight gcells
  (one window and its margin) of the global routes of a net that is
  routed again. Each net added widens the reach, and the step repeats
  until no joint is left within it.
* New and resized cells keep one site clear on each side, and unchanged
  cells stay locked through legalization.
* The retry script is removed. A DRT-1231 stop now fails the stage.

On both layouts the reach grew to take in nearly every such net, so each
step routes about 1,700 nets again, most of them scan-in links and scan
enable leaves.

4 Results
=========

The changed stage ran on both layouts with eight threads. The following
table gives each func step.

======  ==================  =============================  ==================  ===============  ==========
Layout  Repair              Nets routed again              Router time         Violations       Retries
======  ==================  =============================  ==================  ===============  ==========
A       5 buffers in 3      31 on changed cells, 1,826     27 min              0                none
        nets, 5 hold        joined (6 rounds), 1,857
B       4 buffers in 3      41 on changed cells, 1,734     26 min              0                none
        nets, 10 hold       of 1,736 joined (6 rounds),
                            1,775
======  ==================  =============================  ==================  ===============  ==========

Layout B then ran the shift step, the final step and the GDS. The shift
step found hold at -27.3 ps before repair, since the func step had routed
many scan-in links again, added 21 hold buffers, routed 1,674 nets again
(41 on changed cells, 1,633 of 1,635 joined, 16 rounds) in 23 minutes
and ended with no violation and no retry. The sign-off command then ran
``--only slack,electrical,routing`` on layout B:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 573 s
   PASS  slack        42 of 42 items passed, 576 s
   FAIL  routing      5 of 6 items passed, 1300 s
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net13846 and net19369 at 33.651 124.299 um

The following table gives layout B's sign-off figures.

=====  ==========  ==========  ==========
Mode   Corner      Setup       Hold
=====  ==========  ==========  ==========
func   SS          +24.7 ps    +14.5 ps
func   FF          +339.6 ps   +5.0 ps
shift  SS          +263.3 ps   +3.5 ps
shift  FF          +539.6 ps   +5.0 ps
=====  ==========  ==========  ==========

The worst data slew is 300.8 ps at SS against 320 ps, and the worst
capacitance 15.91 fF against 23.04 fF. The one routing violation is not
the ECO's. ``drt::check_drc`` finds the same corner spacing marker
between net13846 and net19369 on layout B's database after detailed
routing, before the ECO stage, although the router's own last count
there was zero. The ECO stage routes neither net. This is open for
layout B, and is listed with the release.

Layout A's func step gives setup +42.6 ps and hold +4.4 ps in func on
its extracted parasitics (both corners, stage fingerprint). Its shift
step was stopped, to leave memory for ``full-6``.

5 Repeatability
===============

The stage fingerprints show where the layouts part. Synthesis gives the
same netlist in A, B and ``full-6`` (hash ``8a303b596f0f``). The
floorplan already differs: each lane's two assembly register files are
taken in the order of their object handles, which follows memory
addresses, so the two files swap places from run to run. Layouts A and
B differ in lane 1, A and ``full-6`` in lane 0, although A and
``full-6`` ran the same commit's floorplan at the same thread count.
From global placement on, A and B also differ by thread count. ``full-4``
and ``full-5`` repeated each other, but with this ordering that was not
assured.
