=================================================
full-5: whole run, SIGNOFF PASS
=================================================

``make signoff THREADS=8`` ran from an empty build folder in a fresh
checkout of commit ``2f3e97b``, which adds to ``full-4`` the ECO change of
``d25c2e9`` (the func repair lifts the case analysis of ``scan_en`` and
``test_mode``) and starts with an empty pending list. Every command of
the ``signoff`` target ran in the one ``make`` process: every stage from
synthesis through the ECO stage and the GDS, the chain description and
the feed points, the sign-off command with ``--record`` on every check,
the own scripts, the views and the picture. It ran beside ``eco-3`` for
its first three hours.

============================================  ===============
Step                                          Time (minutes)
============================================  ===============
synthesis                                     2
floorplan, global placement, scan, placement  10
clock tree and shift hold                     17
global route                                  6
detailed route                                73
ECO func (with one routing retry), shift      79
final database, GDS, chains, feed points      8
sign-off command                              39
============================================  ===============

The stages up to detailed routing repeated ``full-4`` exactly at the
same thread count: the synthesized netlist is the same file, and the
routed database's extracted parasitics are the same past the SPEF
header's date. The final netlist is the same file as that of ``eco-3``. The ECO's
func step found the ``test_mode`` select net of the clock multiplexers
among its slew nets and buffered it, and needed the routing retry of
``eco-2`` once, on the same pin as in ``full-4``:

.. code-block:: text

   eco func: setup 40.1 ps (TNS 0.0 ps), hold 0.8 ps before repair
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: attempt 1 stopped on u_lane0.u_coef.resolve_event\[20\]$_DFFE_PN_/SE
   eco func: net net13926 of u_lane0.u_coef.resolve_event\[20\]$_DFFE_PN_/SE is routed again
   eco shift: setup 229.7 ps (TNS 0.0 ps), hold 1.3 ps before repair
   [INFO RSZ-0032] Inserted 6 hold buffers.

1 Verdict
=========

Every check's verdict line, in the order printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
         faults, record

The reasons for N/A are the command's own: no file is frozen; no view
is committed for comparison with a rebuilt one; ASAP7 has no antenna
rules; every macro is an SRAM with its model, not a hardened block;
the configuration lists no project fault; and a run with ``--record``
writes the figures rather than comparing them. ``runs/signoff.csv`` is
this run's file.

Items of note:

.. code-block:: text

   electrical slew/func/SS: 0 pins over; worst _086078_/A2 0.3011 ns (at most 0.32)
   electrical capacitance/func/FF: 0 pins over; worst _082577_/Y 15.95 fF (at most 23.04)
   rtl registers: 12944 of 12998 registers' next states proved equal to the RTL
   rtl macros: 1556 of 1556 macro inputs proved equal to the RTL
   rtl random: 0 differences from the RTL in 64 random runs of 20000 cycles
   clocks slew/func/TT: 35.033 ps (at most 60), 0 of 12879 pins over
   clocks port_skew/func/SS/core_clk: 0.037071 ns (at most 0.0625), 0 of 673 port registers over
   ir drop/VDD: 1.3937 % (at most 2.4), 9.76 mV at u_lane1.u_coef.g_pool[1].u_pool.u_macro
   ir drop/VSS: 1.4363 % (at most 2.4), 10.1 mV at u_lane1.u_coef.g_pool[0].u_pool.u_macro
   goals die_area_um2: 45417 (45400 to 45430); die_aspect: 1.6 (1.595 to 1.605)
   mutants all: 28 of 30 caught; control: 19 of 20 caught

The 54 register points that rest on random runs are the multiply-add
bits of the two rANS units, as in ``full-4``.

2 Figures
=========

The following table gives the worst slack of each mode and corner.

============  ==============  ==============
Mode, corner  Setup           Hold
============  ==============  ==============
func, SS      +40.6 ps        +29.4 ps
func, TT      +223.1 ps       +16.3 ps
func, FF      +294.6 ps       +4.3 ps
shift, SS     +229.7 ps       +5.4 ps
shift, TT     +424.0 ps       +16.8 ps
shift, FF     +534.5 ps       +5.8 ps
============  ==============  ==============

The worst hold is at func FF, +4.3 ps, from a register of lane 1 to the
write data of its context-map memory. The following table gives the
other main figures, from the sign-off command unless the project's own
scripts are named.

=============================================  ====================================
Figure                                         full-5
=============================================  ====================================
synthesized cells                              60,570
registers                                      12,879
placed cells                                   72,161
cell area, taps aside                          10,638 um2
utilization (cells, taps, macros over core)    52.16% placed, 53.6% after routing
die                                            269.568 x 168.480 um, 1.600:1
power at the workload (TT)                     91.1 mW, 62.0 mW of it in macros
static IR in func, VDD / VSS (limit 2.4%)      1.39% / 1.44%
worst data slew, SS (limit 320 ps)             301.1 ps
worst capacitance, FF (limit 23.04 fF)         15.95 fF
worst clock pin slew, TT (limit 60 ps)         35.0 ps
clock skew, port registers, core_clk SS        37.1 ps (limit 62.5 ps)
wire length, vias                              594,544 um, 845,207
router violations, DRC, LVS                    0, pass, pass
coverage, lines / branches                     99.8% / 99.7%
mutants caught                                 28 of 30, 19 of 20
tokens per 1,000 cycles                        1,981
=============================================  ====================================

3 Own scripts
=============

After the sign-off command the project's own scripts ran on the same
build, in the same ``make`` process.

.. code-block:: text

   check_floorplan: PASS
   scan_shift: PASS (72 chains, 12868 flops, 362 shifts per group)
   xcheck rtl: PASS (6095 core and 759 APB cycles without an unknown control output, 997 coefficient beats)
   xcheck netlist: PASS (synthesized netlist, the same figures)
   xcheck netlist: PASS (final netlist, the same figures)
   PASS slvt_share       0.2 % of 72161 cells are SLVT (at most 35 %)
   PASS hold_area        5947 hold cells, 433.5 um2, 4.08 % of 10638.0 um2 cell area (under 10 %)
   PASS scan_groups      flops by group 3217 3217 3217 3217, spread 0 (at most 1), 0 on no phase gate
   PASS clock_skew       scan flop clock spread in shift, extracted: ss shift_clk0 41 ps, ss shift_clk1 82 ps,
                         ss shift_clk2 63 ps, ss shift_clk3 72 ps, ff shift_clk0 64 ps, ff shift_clk1 69 ps,
                         ff shift_clk2 55 ps, ff shift_clk3 60 ps
   metrics: PASS
   ir_shift: PASS (VDD 1.549 % of 0.700 V, VSS 1.595 % of 0.700 V, total 13.535 mW,
             analysed at 1.25 times (16.918 mW))

The scan shift simulation ran through all 72 chains with the four
phases on the final netlist, with the chain description that the run
wrote from the final database; that description is the one committed in
``handoff/`` (unchanged from ``full-4``). The shift clock skew above is
the spread of scan flop clock arrivals within each shift clock, from
extracted parasitics. IR per rail in both modes:

======  ===================================  =========  =========  ============
Mode    Power                                VDD        VSS        Limit
======  ===================================  =========  =========  ============
func    91.1 mW, sustained workload          1.39%      1.44%      2.4% at 1.0 x
shift   16.9 mW, 1.25 x half the flops       1.55%      1.60%      3% at 1.25 x
======  ===================================  =========  =========  ============

4 Hand-off views
================

``make views`` then wrote the hand-off views of the same build and read
each back, and every readback passed. A few lines of ``readback.txt``
follow.

.. code-block:: text

   gds: top cell nosean_ctd, box 0.000 0.000 269.568 168.480 um as the die, 661717 instances as the
        DEF's components, 13 SRAMs, 155 cells, the stream that sign-off judged
   lef: 505 signal pins (west M4 230, south M5 275), each on its pin-order edge
   lef: 505 pins routed from the edges of a top with the block at 14.4 um, 0 violations
   lib func: worst clock-to-output 805.3 ps SS, 590.9 TT, 474.1 FF
   lib shift: worst clock-to-output 838.5 ps SS, 608.6 TT, 480.1 FF
   timing func ss: setup WNS 40.6 ps (sign-off 40.6), TNS 0.0, 0 violators; hold WNS 29.4 ps (sign-off 29.4)
   timing func ff: setup WNS 294.9 ps (sign-off 294.6), TNS 0.0, 0 violators; hold WNS 4.3 ps (sign-off 4.3)
   timing shift ss: setup WNS 229.7 ps (sign-off 229.7), TNS 0.0, 0 violators; hold WNS 5.4 ps (sign-off 5.4)
   ir shift VSS: 11.20 mV, 1.60 % (nosean_ctd_shift_ir.log)

The largest difference from the sign-off figures is 0.3 ps (func FF
setup). Each Liberty view was written in a session with one corner
loaded. The picture in the README, ``runs/layout.png``, was drawn from
this run's final database. The ``make`` process ended without an error.
