==========================================
full-6: whole run of the changed ECO stage
==========================================

``make signoff`` ran from an empty build folder in a fresh checkout of
commit ``07f61f9``, which changes the ECO stage as described in
``eco-4`` (no retry, no neighbour rip-up, nets joined away from their
access points routed again) and adds the stage fingerprints. RTL,
constraints and the outline are those of ``v1.0``. It ran at the pinned
eight threads on this machine, beside the ``eco-4`` runs for its first
three hours.

============================================  ===============
Step                                          Time (minutes)
============================================  ===============
synthesis                                     2
floorplan, global placement, scan, placement  12
clock tree and shift hold                     15
global route                                  8
detailed route                                54
ECO func, shift                               67
final database, GDS, chains, feed points      8
fingerprints                                  7
sign-off command                              38
own scripts, views, picture                   47
============================================  ===============

Both ECO steps routed at the first attempt, with no violation at the
router's last count:

.. code-block:: text

   eco func: setup 27.5 ps (TNS 0.0 ps), hold -5.6 ps before repair
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco func: 50 nets on changed cells, 1697 of 1699 nets with a pin joined away from its access points (9 rounds), 1747 to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco shift: setup 224.7 ps (TNS 0.0 ps), hold 2.3 ps before repair
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco shift: 16 nets on changed cells, 1609 of 1611 nets with a pin joined away from its access points (17 rounds), 1625 to route again
   [INFO DRT-0199]   Number of violations = 0.

1 Fingerprints
==============

``make fingerprints`` wrote the following lines. Setup and hold are the
worst func slack over SS and FF, on the parasitics named in parentheses;
the floorplan's figures come from an unplaced design with ideal clocks.

.. code-block:: text

   tools   openroad 26Q2 , Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), threads 8
   1_synth        cells  60583  netlist 8a303b596f0f
   2_floorplan    cells  65716  area   9676.6  hpwl    401565  wire         0  vias       0  setup -3231.3  hold  -18.3 (placement)  netlist c727337c01dc  def a33831f4d251
   3_1_global     cells  69659  area  10004.7  hpwl    397548  wire         0  vias       0  setup     7.4  hold  -15.0 (placement)  netlist ab323b1424c6  def ad5e747d623f
   3_2_scan       cells  69659  area  10006.8  hpwl    443125  wire         0  vias       0  setup     2.1  hold  -13.7 (placement)  netlist 03ae72a14e5f  def 88859364f5fc
   3_place        cells  70105  area  10128.2  hpwl    456487  wire         0  vias       0  setup    -1.3  hold  -13.8 (placement)  netlist 48bfcde8c18c  def d230e9f51100
   4_1_cts        cells  76909  area  10755.0  hpwl    492796  wire         0  vias       0  setup    23.8  hold    1.9 (placement)  netlist 18485c472328  def fdaf0c3e5884
   4_cts          cells  77344  area  10787.4  hpwl    493034  wire         0  vias       0  setup    23.8  hold  -63.1 (placement)  netlist 1ad3f1149a89  def 6b81c1f74c12
   5_1_grt        cells  77771  area  10820.3  hpwl    493477  wire         0  vias       0  setup    10.7  hold    9.8 (global_route)  netlist 2e6b933bf566  def 9f7555c0672c
   5_route        cells  77771  area  10820.3  hpwl    493477  wire    592052  vias  847858  setup    27.5  hold   -5.6 (extracted)  netlist 2e6b933bf566  def 7cb0fb327da4
   5_3_eco_func   cells  77790  area  10821.8  hpwl    493497  wire    591968  vias  847099  setup    27.5  hold    5.1 (extracted)  netlist 2b8f47780b32  def 98b7bed6ad2d
   5_4_eco        cells  77798  area  10822.4  hpwl    493503  wire    591977  vias  847125  setup    27.4  hold    5.0 (extracted)  netlist b598b6814b1f  def 2e25925b5d8d
   6_final        cells 660824  area  27405.3  hpwl    493503  wire    591977  vias  847125  setup    27.4  hold    5.0 (extracted)  netlist 4d9c43eb9228  def 9620c562a036

The synthesized netlist is that of layouts A and B of ``eco-4``. The
floorplan differs from A's, although both ran the same floorplan script
at eight threads: lane 0's two assembly register files stand the other
way round (``eco-4``, Section 5). From there on the layout is a third
one, C. The final stage's cell count includes fill and decap cells.

2 Verdict
=========

The sign-off command with ``--record`` took 38 minutes at eight threads:

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, crossings, equiv, coverage, lvs,
         grid, parasitics, electrical, slack, corners, rtl, gatesim, power, macros, ir, drc,
         mutants, routing, constrained, exceptions, clocks, sdc, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record (reasons as in full-5)
   figures: bench_tokens_per_kcycle=1981 synth_cells=60570 die_area_um2=45417 core_area_um2=44260
            cell_area_um2=10672 wire_length_um=5.9198e+05 power_mw=91.02 period_ns=1.25
            setup_slack_ns=0.027374 hold_slack_ns=0.00503 timed_endpoints=41963 exceptions=18
            excepted_endpoints=582 max_delays_ns=18.75 die_aspect=1.6
   SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` and the chain description ``handoff/nosean_ctd.scan``
are this run's files.

3 Own scripts and views
=======================

Every own script passed on this build in the same run:

.. code-block:: text

   check_floorplan: PASS
   scan_shift: PASS (72 chains, 12868 flops, 362 shifts per group)
   xcheck netlist: PASS (6095 core and 759 APB cycles without an unknown control output, 997 coefficient beats)
   PASS slvt_share       0.2 % of 72652 cells are SLVT (at most 35 %)
   PASS hold_area        6461 hold cells, 471.0 um2, 4.41 % of 10672.3 um2 cell area (under 10 %)
   metrics: PASS on /var/cache/nosean_rel/nosean_ctd/6_final.odb
   ir_shift: PASS (VDD 1.545 % of 0.700 V, 10.81 mV at FILLER_497_1570; VSS 1.512 % of 0.700 V, 10.58 mV at FILLER_498_1564; ... analysed at 1.25 times (16.929 mW))

The hand-off views were written and read back; the timing readback
agrees with sign-off within 0.4 ps:

.. code-block:: text

   timing func ss: setup WNS 27.4 ps (sign-off 27.4), TNS 0.0, 0 violators; hold WNS 21.3 ps (sign-off 21.3), TNS 0.0, 0 violators
   timing func ff: setup WNS 329.8 ps (sign-off 330.0), TNS 0.0, 0 violators; hold WNS 5.0 ps (sign-off 5.0), TNS 0.0, 0 violators

The picture ``runs/layout.png`` is this run's. The following table
compares the worst slack with ``full-5``.

============  ====================  ====================
Mode, corner  full-5 setup / hold   full-6 setup / hold
============  ====================  ====================
func, SS      +40.6 / +29.4 ps      +27.4 / +21.3 ps
func, TT      +223.1 / +16.3 ps     +256.8 / +10.7 ps
func, FF      +294.6 / +4.3 ps      +330.0 / +5.0 ps
shift, SS     +229.7 / +5.4 ps      +224.7 / +5.4 ps
shift, TT     +424.0 / +16.8 ps     +400.2 / +15.0 ps
shift, FF     +534.5 / +5.8 ps      +498.9 / +6.8 ps
============  ====================  ====================

Setup at SS is 13 ps lower than in ``full-5``, on a different layout:
the func step's input already read +27.5 ps, against +40.1 ps there.
