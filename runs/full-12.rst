=====================================================
full-12: whole run of release 1.2, signed off
=====================================================

``make signoff`` ran from an empty build folder in a fresh clone of
commit ``f813bbd``, with ``signoff/pending`` absent, at the pinned eight
threads, on a machine of the same kind as the one that ran ``full-11``,
which had been replaced. ``f813bbd`` carries the changes of ``full-11``'s
commit ``89cf250`` (synthesis without memory port widening, ``rtl-3``;
the ECO stage reads the SPEF before the SDC, ``eco-6``; the pending list
removed), which was lost with that machine. The run rebuilt the layout,
wrote its chain description, feed points and fingerprints, ran
``signoff run --record`` for ``nosean_ctd-g900`` and then ``nosean_ctd``,
the own scripts, the views and the picture, and ended with exit status
0. No file was changed during the run. Beside the run, after each
grade's sign-off run, the release bars ran for that grade on the same
build (``release-1.2``), and the flow's own loop, leakage and clock
reports were read on the final database.

The run repeats ``full-11`` exactly: every stage fingerprint below,
netlist and DEF hashes included, is ``full-11``'s; the sign-off runs
wrote ``runs/signoff.csv`` without a changed line; the chain description
``handoff/nosean_ctd.scan`` and the picture ``runs/layout.png`` are
byte-identical to ``full-11``'s; and every figure of the sections below
was read from this run's reports and equals the one ``full-11`` gave.

============================================  ===============
Step                                          Time (minutes)
============================================  ===============
synthesis                                     1
floorplan, global placement, scan, placement  4
clock tree and shift hold                     10
global route                                  4
detailed route                                24
route check                                   4
ECO func, shift (with extraction)             33
final database, GDS, chains, feed points      5
fingerprints                                  4
sign-off command, nosean_ctd-g900 (8 threads) 20
sign-off command, nosean_ctd (8 threads)      21
own scripts                                   12
views and picture                             21
============================================  ===============

The whole run took 2 h 43 min, against about 5 h 15 min for ``full-11``
on the machine before.

1 Fingerprints
==============

.. code-block:: text

   tools   openroad 26Q2 , Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), threads 8
   1_synth        cells  55149  netlist f03c2a6bc422
   2_floorplan    cells  60282  area   9080.5  hpwl    403446  setup -3158.6  hold  -19.5 (placement)  netlist 21d634e44f03  def b03fce799415
   3_1_global     cells  64436  area   9422.5  hpwl    373304  setup   -83.0  hold  -16.7 (placement)  netlist 7104fba66dde  def b636c88482de
   3_2_scan       cells  64436  area   9424.6  hpwl    415961  setup   -94.3  hold  -15.4 (placement)  netlist 659a6b3c6784  def b13a8b644c27
   3_place        cells  65295  area   9679.9  hpwl    435113  setup   -94.6  hold  -16.8 (placement)  netlist 5a7117336d4f  def 5af52320ebc1
   4_1_cts        cells  75559  area  10488.9  hpwl    466322  setup     3.6  hold    6.9 (placement)  netlist 9571a119412c  def 99936743ebdf
   4_cts          cells  75924  area  10516.3  hpwl    466551  setup    -5.5  hold   -8.5 (placement)  netlist 72bca79aff89  def 11b3062f3731
   5_1_grt        cells  76172  area  10539.0  hpwl    466870  setup     3.3  hold    9.2 (global_route)  netlist 0cacffa97307  def fa48ed6428bf
   5_route        cells  76172  area  10539.0  wire  550876  vias  790176  setup   7.1  hold   0.1 (extracted)  netlist 0cacffa97307  def a9d3fd066f58
   5_3_eco_func   cells  76184  area  10540.0  wire  550913  vias  789714  setup   8.9  hold   2.1 (extracted)  netlist 9636c4aef41e  def 776d85927b64
   5_4_eco        cells  76193  area  10540.7  wire  550904  vias  789698  setup   9.1  hold   2.2 (extracted)  netlist b4f00e11a65c  def cf21fd948555
   6_final        cells 668270  area  27405.3  wire  550904  vias  789698  setup   9.1  hold   2.2 (extracted)  netlist 8133f1b77d8d  def 2bb26cd701e7

(columns shortened from ``build/nosean_ctd-g900/fingerprints.txt``;
the slack is the flow's own, func, with both corners loaded; the
``6_final`` cell count and area include fill.) The ECO stages report,
with the SPEF read first:

.. code-block:: text

   eco func: setup 7.1 ps (TNS 0.0 ps), hold 0.1 ps before repair
   eco func: 37 nets on changed cells, 1697 of 1697 nets with a pin joined away from its access points (6 rounds), 1734 to route again
   eco shift: setup 298.1 ps (TNS 0.0 ps), hold -32.6 ps before repair
   eco shift: 18 nets on changed cells, 1583 of 1583 nets with a pin joined away from its access points (16 rounds), 1601 to route again

2 Sign-off
==========

.. code-block:: text

   nosean_ctd-g900 (900 MHz)
   PASS  lock, size, structure, design, bench, crossings, coverage, equiv, placement, lvs, grid,
         electrical, parasitics, corners, slack, power, gatesim, rtl, macros, ir, routing, drc,
         mutants, constrained, clocks, exceptions, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nosean_ctd-g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   nosean_ctd (800 MHz)
   PASS  lock, size, structure, design, bench, crossings, equiv, coverage, placement, grid, lvs,
         electrical, parasitics, corners, slack, power, rtl, gatesim, macros, ir, routing, drc,
         mutants, clocks, exceptions, constrained, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (``report.json`` of each run); hold and
shift do not depend on the core clock's period:

============  ======================  ======================
Mode, corner  900 MHz setup / hold    800 MHz setup / hold
============  ======================  ======================
func, SS      +3.6 / +22.7 ps         +142.6 / +22.7 ps
func, TT      +147.0 / +15.9 ps       +286.0 / +15.9 ps
func, FF      +205.4 / +5.3 ps        +344.4 / +5.3 ps
shift, SS     +298.1 / +14.0 ps       +298.1 / +14.0 ps
shift, TT     +470.1 / +7.7 ps        +470.1 / +7.7 ps
shift, FF     +569.1 / +4.3 ps        +569.1 / +4.3 ps
============  ======================  ======================

The worst func setup path at SS, in both grades, is a port budget path:
``scan_in[2]`` to ``u_apb.apb_prdata[16]`` (SI). The worst shift hold
paths are scan inputs to APB scan inputs (``scan_in[55]`` to
``u_cdc.apb_blocks[1]`` at SS, ``scan_in[0]`` to
``u_cdc.apb_tokens1[29]`` at FF), now with +14.0 and +4.3 ps, where
``full-10`` missed by 16.3 and 3.1 ps. Port register skew on
``core_clk`` is 43.8 ps at SS (limit 55.6 ps at 900 MHz, 62.5 ps at
800 MHz), clock pin slew 54.2 ps at TT (limit 60), data slew 270.4 ps at
SS (limit 320) and capacitance 15.7 fF at FF (limit 23.04). The register
match against the RTL (``rtl``) passes in both runs: 12,958 of 13,012
next states proved, the rest (bits of the rANS product registers) over
64 random runs without a difference.

3 Loop paths
============

``flow/loop_paths.tcl`` on the final database with its extracted
parasitics at SS (``STAGE=final``, 1,111 ps), worst path of each class
by lane:

.. code-block:: text

   class               slack  cells  arrival  start -> end
   gate_enables 0      161.0     11   1225.7  u_clkrst.u_core_reset_sync.stage2 -> u_lane0.u_bitrd.g_slot[1].u_arrive_gate.u_icg_leaf1/ENA
   gate_enables 1      182.2      9   1234.4  u_clkrst.u_core_reset_sync.stage2 -> u_lane1.u_coef.u_map_valid_gate.u_icg_leaf2/ENA
   ports 0              45.0      8   1388.8  coef0_ready -> u_lane0.u_coef.u_out.store[0][55]
   ports 1              23.5      8   1432.4  coef1_ready -> u_lane1.u_coef.u_out.store[1][62]
   crossings            33.4     21   1447.7  u_cdc.core_tokens0[0] -> u_cdc.core_tokens0[31]
   multiply_add 0       36.2     29   1436.8  u_lane0.u_rans.s3_frequency[4] -> u_lane0.u_rans.s4_product[29]
   multiply_add 1       32.9     28   1431.2  u_lane1.u_rans.s3_frequency[7] -> u_lane1.u_rans.s4_product[31]
   next_context 0      113.2     25   1370.2  u_lane0.u_ctx.s2_remaining[1] -> u_lane0.u_ctx.s3_nonzero_local[8]
   next_context 1       72.8     15   1373.6  u_lane1.u_rans.s4_product[21] -> u_lane1.u_ctx.write_count[1][3]
   symbol_select 0     263.1     13   1151.5  u_lane0.s1_slot[0] -> u_lane0.u_rans.u_distribution.u_macro/addr_in[4]
   symbol_select 1     253.7     13   1150.4  u_lane1.s1_slot[1] -> u_lane1.u_rans.u_distribution.u_macro/addr_in[2]
   context_map 0        48.3     21   1354.9  u_lane0.s1_slot[0] -> u_lane0.u_ctx.u_context_map.u_macro/addr_in[6]
   context_map 1         9.1     19   1407.7  u_lane1.u_bitrd.g_slot[0].arrival_count[12] -> u_lane1.u_ctx.u_context_map.u_macro/addr_in[2]
   scheduler 0          35.7     24   1433.0  u_lane0.s1_slot[0] -> u_lane0.u_bitrd.s2_peek[10]
   scheduler 1          18.5     22   1450.9  u_lane1.u_bitrd.g_slot[0].arrival_count[12] -> u_lane1.blocks_left[1][11]
   context_unit 0       19.4     23   1443.3  u_lane0.u_ctx.g_descriptor[1].blocks_left[3] -> u_lane0.u_ctx.engine_row[0]
   context_unit 1       39.5     23   1434.3  u_lane1.u_ctx.g_descriptor[3].blocks_left[1] -> u_lane1.u_ctx.engine_steps[3]

(flop name suffixes and pins dropped.) The loop's worst path at SS is
lane 1's context map read, +9.1 ps (``full-9``: +12.2 ps on the same
class). The script reads the SDC before the SPEF, so its port class
counts from other reference registers than sign-off; its internal
paths are not affected. The gate enables keep at least 161 ps.

4 Clock tree, cells, leakage
============================

``make clock-report`` on the final database (extracted parasitics):

==================================  ================  ================  =================
Figure                              full-9 (1.1)      full-10           full-12 (1.2)
==================================  ================  ================  =================
core register latency, SS mean      415.0 ps          430.9 ps          439.6 ps
core register latency, FF mean      254.2 ps          264.7 ps          267.5 ps
spread within a group, SS           42 to 54 ps       81 to 101 ps      71 to 116 ps
spread within a group, FF           --                57 to 73 ps       54 to 77 ps
buffers on the group trees          1,004             662               688
gate cells on the group trees       --                511               520
==================================  ================  ================  =================

Scan flops by the clock cells between their clock pin and the group
multiplexer: 6,773 behind 4 buffers and a gate, 61 behind 3 buffers and
a gate, 5,865 behind 4 or 5 buffers, and 169 behind 8 or 9. The SRAM clock advance on the
core register mean, in ps (write clock of each register file; its read
clock lies within 1 ps):

============================================  ==========  ==========
SRAM                                          SS          FF
============================================  ==========  ==========
``u_in.u_buffer``                             19.2        11.6
``u_lane0.u_coef.g_pool[0].u_pool``           69.2        40.2
``u_lane0.u_coef.g_pool[1].u_pool``           30.8        22.1
``u_lane0.u_coef.u_order``                    47.6        23.6
``u_lane0.u_ctx.u_context_map``               55.2        31.9
``u_lane0.u_ctx.u_top_row``                   24.0        12.6
``u_lane0.u_rans.u_distribution``             55.7        34.2
``u_lane1.u_coef.g_pool[0].u_pool``           71.0        42.9
``u_lane1.u_coef.g_pool[1].u_pool``           36.7        23.9
``u_lane1.u_coef.u_order``                    49.7        25.3
``u_lane1.u_ctx.u_context_map``               35.5        12.2
``u_lane1.u_ctx.u_top_row``                   35.8        23.6
``u_lane1.u_rans.u_distribution``             54.3        25.7
============================================  ==========  ==========

``flow/leakage.tcl`` on the final database:

.. code-block:: text

   leakage: 71047 cells, LVT 84.2 %, RVT 14.8 %, SLVT 1.0 %
   leakage: ss 2.480 mW
   leakage: tt 1.760 mW

5 Power and IR
==============

Power of the sign-off runs on the sustained workload (TT), against
release 1.1 (``full-9``):

==============================  ==========  ==========  ==========  ==========
Group (mW)                      1.1, 900    1.2, 900    1.1, 800    1.2, 800
==============================  ==========  ==========  ==========  ==========
total ``power_mw``              100.06      60.96       91.11       56.33
macro                           67.39       39.24       62.01       36.98
sequential                      14.91       7.82        13.27       6.96
clock network                   10.15       6.33        9.03        5.63
clock + sequential              25.06       14.14       22.30       12.60
combinational                   7.61        7.58        6.79        6.76
leakage (within the total)      1.77        1.77        1.77        1.77
==============================  ==========  ==========  ==========  ==========

Power falls by 39.1% at 900 MHz and by 38.2% at 800 MHz. The macro
figures rest on typical-only fakeram views that charge every clock
edge, and are estimates. The 88 register gates of the RTL clock 6,834 of the 12,868 scan flops
(53.1%); in the layout they are 506 gate cells (each gate's own cell and
418 copies). The 14 clock pins of the seven register files are gated by
their read and write enables, one gate cell each, so the trees hold 520
gate cells.

Static IR in func from the sign-off runs, and in shift from the own
script on this build:

=================================  ==============  ==============  ============
Mode                               VDD             VSS             Limit
=================================  ==============  ==============  ============
func, 900 MHz, 60.96 mW            0.73%           1.12%           2.4% at 1.0 x
func, 800 MHz, 56.33 mW            0.68%           1.01%           2.4% at 1.0 x
shift, 17.53 mW (1.25 x 14.02)     1.75%           1.72%           3% at 1.25 x
=================================  ==============  ==============  ============

The worst VSS point in func lies at a core clock leaf buffer
(``clkbuf_leaf_32_core_clk_group[0]``), the worst VDD point at lane 0's
first coefficient pool.

6 Own scripts and views
=======================

Every own script passed on this build in the same run:

.. code-block:: text

   check_floorplan: PASS
   scan_shift: PASS (72 chains, 12868 flops, 362 shifts per group)
   xcheck rtl: PASS (6095 core and 759 APB cycles without an unknown control output, 997 coefficient beats)
   xcheck netlist: PASS (the same, on the synthesized and on the final netlist)
   PASS slvt_share       1.0 % of 71047 cells are SLVT (at most 35 %)
   PASS hold_area        9854 hold cells, 718.5 um2, 6.92 % of 10390.6 um2 cell area (under 10 %)
   PASS utilization      51.14 % after placement (52 +/- 1 %), 3_place.odb
   PASS scan_groups      flops by group 3217 3217 3217 3217, spread 0 (at most 1), 0 on no phase gate
   PASS scan_chains      72 chains, 12868 flops chained, lengths 178 to 179 (at most 200)
   metrics: PASS on 6_final.odb
   ir_shift: PASS (VDD 1.752 % of 0.700 V, 12.26 mV; VSS 1.722 % of 0.700 V, 12.05 mV; analysed at 1.25 times (17.528 mW))

The hand-off views were written by ``make views`` after both sign-off
runs and the own scripts, each Liberty view in a session with its one
corner loaded, and every view was read back (40 lines in
``readback.txt``). The timing readback agrees with sign-off within
2 ps (the shift hold figures of the readback's session are 0.9 to
1.9 ps above sign-off's):

.. code-block:: text

   timing nosean_ctd-g900 func ss: setup WNS 4.6 ps (sign-off 3.6), TNS 0.0, 0 violators; hold WNS 22.7 ps (sign-off 22.7), TNS 0.0, 0 violators
   timing nosean_ctd-g900 func tt: setup WNS 148.3 ps (sign-off 147.0), TNS 0.0, 0 violators; hold WNS 15.9 ps (sign-off 15.9), TNS 0.0, 0 violators
   timing nosean_ctd-g900 func ff: setup WNS 205.9 ps (sign-off 205.4), TNS 0.0, 0 violators; hold WNS 5.3 ps (sign-off 5.3), TNS 0.0, 0 violators
   timing nosean_ctd func ss: setup WNS 143.6 ps (sign-off 142.6), TNS 0.0, 0 violators; hold WNS 22.7 ps (sign-off 22.7), TNS 0.0, 0 violators
   timing nosean_ctd func tt: setup WNS 287.3 ps (sign-off 286.0), TNS 0.0, 0 violators; hold WNS 15.9 ps (sign-off 15.9), TNS 0.0, 0 violators
   timing nosean_ctd func ff: setup WNS 344.9 ps (sign-off 344.4), TNS 0.0, 0 violators; hold WNS 5.3 ps (sign-off 5.3), TNS 0.0, 0 violators
   timing shift ss: setup WNS 298.1 ps (sign-off 298.1), TNS 0.0, 0 violators; hold WNS 14.9 ps (sign-off 14.0), TNS 0.0, 0 violators
   timing shift tt: setup WNS 470.1 ps (sign-off 470.1), TNS 0.0, 0 violators; hold WNS 9.6 ps (sign-off 7.7), TNS 0.0, 0 violators
   timing shift ff: setup WNS 569.1 ps (sign-off 569.1), TNS 0.0, 0 violators; hold WNS 5.2 ps (sign-off 4.3), TNS 0.0, 0 violators
   lib nosean_ctd-g900 func: worst clock-to-output 783.8 ps SS, 575.6 TT, 457.4 FF
   lib nosean_ctd func: worst clock-to-output 783.8 ps SS, 575.6 TT, 457.4 FF
   lib shift: worst clock-to-output 843.1 ps SS, 611.4 TT, 480.9 FF
   ir nosean_ctd-g900 func VSS: 7.84 mV, 1.12 %
   ir nosean_ctd func VSS: 7.06 mV, 1.01 %
   ir shift VDD: 12.30 mV, 1.75 %

``make signoff`` ended with exit status 0. The picture
``runs/layout.png`` is this run's (byte-identical to ``full-11``'s).

7 Mutants
=========

Each configuration draws its mutants itself. The 900 MHz run caught 27
of 30 (one more proved equivalent) and 19 of 20, the 800 MHz run 28 of
30 and 19 of 20 (bars 85% and 70%). The survivors are those of
``mutants-4`` on the same RTL (24, 25 and 28, and control survivor 101),
each with the argument given there; mutant 24 survives only in the
900 MHz draw.
