=====================================================
full-17: whole run of release 1.4, signed off
=====================================================

``make signoff`` ran from an empty build folder in a fresh clone of
commit ``fc2dbe5`` (the snapshot mend, its bench phase and the mended
four-state check of ``rtl-5``), with ``signoff/pending`` absent, at the
pinned eight threads. It rebuilt the layout, wrote the chain
description, feed points and fingerprints, ran ``signoff run --record``
for both grades, the own scripts, the views and the picture. Beside the
run, after each grade's sign-off run, the release bars ran for that
grade on the same build (own ``--out`` each, four threads). The run
took 2 h 9 min.

.. code-block:: text

   SIGNOFF PASS nosean_ctd-g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS nosean_ctd-g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (record 20 of 20)
   --release: SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (record 19 of 19)

``full-16`` was the same flow at commit ``33a1fac`` (the RTL mend alone,
before the bench phase and the check's mend) at four threads, started
two hours earlier to judge the layout. Its fingerprints equal those of
``full-17`` at every stage, netlist and DEF hashes included, and both
grades gave SIGNOFF PASS on it with the same figures; its four-state
check ran the check of release 1.3, which passed.

1 Fingerprints
==============

.. code-block:: text

   tools   openroad 26Q2 , Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), threads 8
   1_synth        cells  55548  netlist 102f67af37c9
   2_floorplan    cells  60681  area   9171.7  hpwl    403664  wire         0  vias       0  setup -3180.2  hold  -18.3 (placement)  netlist 97d719906fa2  def 6fd04da99cba
   3_1_global     cells  64772  area   9506.0  hpwl    369176  wire         0  vias       0  setup   -72.7  hold  -16.1 (placement)  netlist 3dfb4145393a  def 7938cb05c541
   3_2_scan       cells  64772  area   9508.1  hpwl    411695  wire         0  vias       0  setup   -93.4  hold  -16.1 (placement)  netlist 95799cf7fc02  def e1a07b74d64e
   3_place        cells  65655  area   9770.3  hpwl    430450  wire         0  vias       0  setup   -93.4  hold  -16.4 (placement)  netlist 4993c1364500  def fc27c7ce2111
   4_1_cts        cells  75585  area  10561.7  hpwl    462648  wire         0  vias       0  setup     6.7  hold  -21.4 (placement)  netlist a0bb98e4fc2c  def 4d24e0c7faf4
   4_cts          cells  76123  area  10601.7  hpwl    462964  wire         0  vias       0  setup   -19.6  hold  -12.9 (placement)  netlist 4a45b5e433f7  def 1c4c349f1a34
   5_1_grt        cells  76534  area  10634.8  hpwl    463458  wire         0  vias       0  setup     5.1  hold    8.3 (global_route)  netlist 426d02852069  def c5969227f852
   5_route        cells  76534  area  10634.8  hpwl    463458  wire    549046  vias  792606  setup    14.3  hold   -9.0 (extracted)  netlist 426d02852069  def fc6441ab7395
   5_3_eco_func   cells  76616  area  10641.1  hpwl    463622  wire    549185  vias  792580  setup    16.7  hold    4.2 (extracted)  netlist 7deefb3869c4  def f6e142162888
   5_4_eco        cells  76619  area  10641.3  hpwl    463623  wire    549198  vias  792572  setup    16.7  hold    4.2 (extracted)  netlist e3ea5dbce581  def 32d74546b951
   6_final        cells 665340  area  27405.3  hpwl    463623  wire    549198  vias  792572  setup    16.7  hold    4.2 (extracted)  netlist 0ea6db9bb393  def 5c27258e6c1d

Placement split the 89 register gates into 528 gate cells of at most 16
registers within 40 um. Global routing met setup by +5.1 ps and hold by
+8.3 ps after repair, with no overflow.

2 Sign-off figures
==================

The following table compares the figures with release 1.3's build.

==============================  ==================  ==================
Figure                          full-15 (1.3)       full-17
==============================  ==================  ==================
setup func SS, 900 / 800 MHz    +5.2 / +144.2 ps    +16.7 / +155.7 ps
hold func SS / FF               +19.3 / +2.8 ps     +14.7 / +4.3 ps
hold shift SS / FF              +4.3 / +6.5 ps      +9.5 / +5.7 ps
clock pin slew, TT              49.0 ps             54.3 ps
port register skew, core_clk    45.1 ps             45.2 ps (limit 55.6)
power, 900 / 800 MHz            61.06 / 56.43 mW    61.06 / 56.43 mW
clock + sequential, 900 MHz     14.40 mW            14.44 mW
IR func, 900 / 800 MHz (max)    0.78 / 0.72%        1.33 / 1.19%
IR shift VDD / VSS              1.49 / 1.50%        2.06 / 1.91%
throughput, 900 / 800 config    1,981 / 1,980       1,981 / 1,980
mutants, 900 draw / 800 draw    27+19 / 28+19       27+19 / 28+19
placed cells, hold cells        71,330, 6.59%       71,473, 6.90%
==============================  ==================  ==================

Every limit and goal is met. The layout is new, since the RTL changed,
so the margins moved both ways: setup and two hold margins grew, and
IR, clock slew and shift hold at FF lost some. The worst func setup path
at SS runs from the input unit's word slot register to an arrival count
of lane 0's bit reader. The mutant survivors are those of
``mutants-4``: 24 (900 MHz draw only), 25, 28 and control 101.

3 Own scripts
=============

.. code-block:: text

   check_floorplan: PASS
   scan_shift: PASS (72 chains, 13010 flops, 366 shifts per group)
   xcheck rtl: PASS (6309 core and 786 APB cycles without an unknown control output, 997 coefficient beats)
   xcheck netlist: PASS (the same, 52 flops set by exact evaluation of their next state; synthesized netlist)
   xcheck netlist: PASS (the same, 52 flops set by exact evaluation of their next state; final netlist)
   PASS slvt_share       0.8 % of 71473 cells are SLVT (at most 35 %)
   PASS hold_area        9930 hold cells, 723.9 um2, 6.90 % of 10491.2 um2 cell area (under 10 %)
   PASS utilization      51.34 % after placement (52 +/- 1 %), 3_place.odb
   PASS scan_groups      flops by group 3253 3253 3252 3252, spread 1 (at most 1), 0 on no phase gate
   PASS scan_chains      72 chains, 13010 flops chained, lengths 180 to 181 (at most 200)
   metrics: PASS on 6_final.odb
   ir_shift: PASS (VDD 2.055 %, VSS 1.910 % of 0.700 V, analysed at 1.25 times (17.499 mW))

Not run in this record: the negative runs of the own scripts
(``make own-checks-negative``), which ``rtl-5`` gives for the mended
four-state check.
