=====================================================
full-8: first 900 MHz attempt, whole run, missed
=====================================================

The first attempt at 900 MHz (``full-7``: the flow of 1.0.1 with the
core clock at 1,111 ps) was run whole by ``make signoff`` from an empty
build folder at commit ``764cf3f``, at eight threads, on a second
machine of the same kind as the one that built ``full-7``. A second
checkout of the same commit was built beside it at four threads. Both
were stopped during the 900 MHz sign-off run, so this run has no
verdict line of its own. The slack check was then run alone on its
database.

1 Repeat across machines and threads
====================================

The placed, clock tree and global-routed databases are identical byte
for byte to those of ``repeat-1`` and ``full-7`` on the first machine,
at both thread counts. The routed database (``5_2_route.odb``) of the
eight-thread and the four-thread build are also identical, and both
equal ``full-7`` in wire and vias:

.. code-block:: text

   3_place.odb     8201494c3a63...   full-7, full-8 (8 and 4 threads)
   4_cts.odb       6ad5f270d61d...   full-7, full-8 (8 and 4 threads)
   5_1_grt.odb     df8a243cc178...   full-7, full-8 (8 and 4 threads)
   5_2_route.odb   86d29ce1a00e...   full-8 (8 and 4 threads)
   5_route         wire 593839  vias 845628   full-7, full-8 (8 and 4 threads)
   route_check route: 349 markers on the 570 nm gcell grid
   route_check route: 342 markers on the 600 nm gcell grid
   route_check route: 137 markers on the 540 nm gcell grid
   route_check route: 0 violations reported on every grid

Detailed routing took 26 min 40 s here, against 65 min on the first
machine. A four-thread build therefore gives no second layout of the
same flow, and the slack of the grade rests on this one layout.

2 ECO stage
===========

The func step started from +8.7 ps of setup and -3.1 ps of hold, with
both corners loaded, as in ``full-7``. Its hold repair inserted eight
buffers, and one went on the ``coef0_ready`` port ahead of its input
buffer. The stage fingerprints give:

.. code-block:: text

   5_route        wire 593839  vias 845628  setup   8.7  hold  -3.1 (extracted)
   5_3_eco_func   wire 593696  vias 845145  setup -11.2  hold   5.1 (extracted)
   5_4_eco        wire 593698  vias 845221  setup -11.4  hold   5.0 (extracted)
   6_final        wire 593698  vias 845221  setup -11.4  hold   5.0 (extracted)

The sign-off command's slack check on the final database:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 283 s
         fail setup/func/SS: -0.019826 ns (at least 0), coef0_ready to u_lane0.u_coef.u_out.out_beat[58]$_SDFFE_PN0P_/D; 23 of 27166 endpoints miss, by 0.2005 ns in all
   figures: period_ns=1.111 setup_slack_ns=-0.019826 hold_slack_ns=0.004297

In the 900 MHz sign-off run before it was stopped, lock, size,
structure, bench, design, crossings, coverage, equiv, placement, lvs,
power, electrical, parasitics, grid and corners passed, and slack
failed on the same path.

3 Cause
=======

The worst path at SS, read alone on the final database, runs from
``coef0_ready`` through the new buffer:

.. code-block:: text

                      560.0 1010.7 ^ input external delay
     1    3.5   31.3   14.1 1024.7 ^ coef0_ready (in)
     1    5.8   51.1   49.1 1073.8 ^ hold21378/Y (BUFx2_ASAP7_75t_R)
     4    5.5   38.4   48.1 1121.9 ^ input23/Y (BUFx2_ASAP7_75t_L)
     ...
                            1443.6   data arrival time
                            1417.9   data required time
                             -25.7   slack (VIOLATED)

Before the ECO stage the same class read +15.9 ps. Read at FF alone on
the routed database, the hold paths from ``coef0_ready`` keep +9.9 ps
(to ``u_lane0.u_coef.u_out.out_valid``). Port budgets count from the
register nearest the mean clock arrival. Sign-off picks it at each
corner in a session of its own, but the ECO session holds both corners
and picks one register for both, which at FF arrives earlier than FF's
own choice. The hold repair therefore saw a miss on the port that
sign-off does not see. It also timed the new buffer's wires by wire load
(EST-0027), so it did not count the 49 ps that the buffer costs once
placed and routed, and the port paths lost 41.6 ps.

Every other class kept its routed slack. The following table gives the
worst slack of the main classes on the final database at SS in ps,
read alone.

=================  ============  ============
Class              Lane 0        Lane 1
=================  ============  ============
ports              -25.7 (10)    +15.8 (9)
scheduler          +29.7 (24)    +8.7 (24)
context map        +33.5 (23)    +12.2 (19)
multiply-add       +36.0 (27)    +30.8 (30)
next context       +85.8 (16)    +95.4 (16)
context unit       +22.5 (21)    +25.9 (20)
=================  ============  ============

4 Fix
=====

The ECO stage's hold repair keeps 50 ps of setup slack
(``repair_timing -hold -setup_margin 50``), the cost of that one buffer
after routing. Paths with less setup slack are left to sign-off's hold
check, which reads each corner alone. The second attempt (``full-9``)
carries this change and nothing else.

On a copy of this run's routed database, the changed stage put no
buffer on either ready port in its func step.

5 Not run
=========

The 800 MHz sign-off run, the own scripts and the views did not run on
this layout. The four-thread build was stopped in its ECO stage.
