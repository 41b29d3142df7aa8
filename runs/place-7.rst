=====================================================
place-7: the frozen netlist at 1,111 ps, by path class
=====================================================

The frozen netlist (hash ``8a303b596f0f``, as in ``full-6``) was placed
with the core clock at 1,111 ps, the period of the 900 MHz grade, and
carried through the clock tree and global routing with the flow of
commit ``858af7e`` at eight threads. Nothing else in the flow changed
from ``full-6``. ``flow/loop_paths.tcl`` read the setup paths at SS after
each stage: the worst 30 endpoints, and the worst path of each class.
Placement has ideal clocks and placement parasitics, the clock tree
stage propagated clocks after its repair, and global routing the
estimate from the stored routes in a fresh session.

1 Placement
===========

The project's report (``flow/report.tcl``) gives:

.. code-block:: text

   setup WNS       -71.3 ps
   setup TNS      -508.1 ps
   cells           65525 (taps 5146 apart)
   flops           12879 (scan 12868)
   Vt share              LVT 99.2 %, RVT 0.8 %, SLVT 0.0 % (at most 35)
   cell area     10180.0 um2 (taps included)
   utilization      52.3 %

Of the worst 30 endpoints, 15 miss and all of them are the multiply-add
of cycle 3 (``s4_product``), from ``s3_state_high``. The rest are the
context unit's prediction engine (+17.9 ps), the input unit's chunk
counters (+27.9 ps) and the status counters in the crossing unit
(+32.8 ps). No other class is within 45 ps.

2 Classes
=========

The following table gives the worst slack of each class in ps, and the
number of cells on that path from the launch flop on (clock tree left
out), after each stage. A lane number follows where the path lies in
one lane. The tree stage and global routing show slack after their
repair, whose margins are 20 ps and 10 ps.

================  ===============  ===============  ===============
Class             Placement        Clock tree       Global route
================  ===============  ===============  ===============
ports, lane 0     +79.2 (9)        +11.9 (9)        -2.1 (9)
ports, lane 1     +91.0 (8)        +5.1 (9)         -6.5 (9)
crossings         +32.8 (21)       +24.8 (22)       +9.5 (22)
multiply-add 0    -71.3 (28)       +14.8 (29)       +9.7 (28)
multiply-add 1    -46.2 (26)       +20.1 (30)       +10.3 (29)
next context 0    +131.7 (16)      +97.2 (16)       +58.3 (16)
next context 1    +88.9 (16)       +45.2 (16)       +64.6 (16)
symbol select 0   +410.6 (11)      +313.9 (13)      +227.1 (13)
symbol select 1   +255.3 (12)      +255.6 (12)      +238.8 (12)
context map 0     +80.4 (22)       +20.5 (22)       +13.9 (23)
context map 1     +91.7 (20)       +29.0 (20)       +11.3 (20)
SRAMs, lane 0     +389.1 (13)      +320.5 (14)      +295.8 (14)
SRAMs, lane 1     +106.0 (21)      +244.6 (14)      +229.4 (14)
scheduler 0       +77.5 (23)       +38.5 (13)       +13.0 (24)
scheduler 1       +45.5 (21)       +33.6 (21)       +11.5 (24)
input unit        +27.9 (25)       +25.0 (25)       +10.3 (25)
context unit 0    +27.3 (26)       +22.4 (25)       +11.6 (26)
context unit 1    +17.9 (25)       +24.0 (25)       +12.1 (25)
bit reader 0      +177.4 (18)      +151.4 (24)      +109.5 (24)
coefficient 0     +235.6 (18)      +201.8 (18)      +130.6 (23)
coefficient 1     +168.1 (16)      +133.9 (22)      +93.6 (22)
APB               no core path     no core path     no core path
================  ===============  ===============  ===============

The APB registers are on ``apb_clk`` and keep more than 3.6 ns. Scan
links, which are timed in func with the scan enable at 0, keep more
than 700 ps. The global-route stage itself read +9.5 ps of setup after
its repair in its own session; the fresh session above reads the
stored routes and gives -6.5 ps on the ``coef1_ready`` port paths.

3 Findings
==========

The multiply-add is the only class that misses before repair. Its worst
path runs 28 cells after the launch flop: a Booth partial product, seven
levels of XNOR2 and MAJ compressors, and the Kogge-Stone carry of the
final adder, whose AND4 and AND5 chain alone takes about 300 ps. Its data
arrival at SS is 1,121.3 ps at placement (94.5 ps of clock to output).

- SLVT. With the 28 cells of that one path in SLVT, the endpoint's worst
  path improves by only 36 ps (-35.2 ps), since the neighbouring paths
  of the cone stay LVT. With all 1,439 logic cells of the lane 0 product
  cone in SLVT (2% of the cells), it reads +122.3 ps, a gain of 194 ps.
  After the tree, whose repair had already swapped 348 cells to SLVT,
  the whole cone gains another 90 ps (+105.2 ps).
- Moving work. The final adder's carry (about 350 ps) cannot move into
  cycle 4, whose next-context paths start at ``s4_product`` and already
  take up to 961 ps at placement. The frequency is not on the worst
  path, so Booth encoding in cycle 2 gains nothing there. The state is
  known a cycle early, so cycle 2, which has 227 ps or more to spare,
  could form three times the state for a radix-8 multiplier and save
  one compressor level (about 80 ps). SLVT alone gains more, so no RTL
  change is made.
- Clock skew. After the tree, the worst multiply-add path launches at
  440.4 ps and captures at 375.9 ps: 64.5 ps of skew against it, part
  of the 81.9 ps spread of the four core group trees at SS.
- Lane 1's loop. Before repair lane 1 is 30 to 40 ps worse than lane 0
  on symbol select, next context and the scheduler, the cost of its
  context map lying at the south-west. No lane 1 class is the block's
  worst, and after repair at global route both lanes' loop classes are
  within 3 ps of each other. Regions or fences for the loops are not
  justified by these paths.
- Ports. The coefficient ready inputs enable 198 output registers each.
  ``coef1_ready`` enters at x = 202.4 um, and lane 1's output registers
  lie at x = 242 to 262 um beside its assembly files, so the port path
  has nine cells and the fixed 560 ps input budget. It is the block's
  worst class after the tree (+5.1 ps).

The repairs hold every class to their margins. The tree's repair made
391 changes on 95 endpoints (348 to SLVT, 43 larger, 87 buffers), and
the global-route repair 151 (127 to SLVT). At the clock tree the SRAMs arrive 31.0 to 58.7 ps before the core
register mean at SS and 17.3 to 34.7 ps at FF. ``cts-1`` read 64.1 ps at
SS and 37.2 ps at FF on the lane 0 distribution table, which now reads
45.7 ps and 28.5 ps. The taps are set at FF, where their worst error was
13.9 ps.

4 Next run
==========

The paths need no change to the floorplan or the RTL: repair closes
every class at the tree and at global routing. The flow is carried on
unchanged at 1,111 ps through detailed routing and the ECO stage, at
eight threads (``full-7``) and at four threads (``full-7t4``).
