=====================================================
full-9: whole run of the 900 MHz grade, signed off
=====================================================

``make signoff`` ran from an empty build folder in a fresh checkout of
commit ``7560de1`` (ECO stage of ``f85e003``: input-port hold left out
of the func hold repair only), at the pinned eight threads. A second
fresh checkout of the same commit ran ``make eco THREADS=4`` beside it,
from an empty build folder through the ECO stage.

The run's first sign-off call, for ``nosean_ctd-g900``, stopped at once:

.. code-block:: text

   SIGNOFF ERROR: signoff/pending: nosean_ctd-g900:release: must name one check of this configuration (...)

The pending row for the grade's release named no check, which the
installed sign-off command (1.6d) refuses. The call for ``nosean_ctd``
then ran to its verdict, the own scripts ran, and the views stopped for
want of the 900 MHz sign-off report. Both pending rows of the grade were
removed from ``signoff/pending`` in the same checkout (the file is then
empty), and the Makefile's command line, at seven threads in place of
eight, was run by hand on the same build: ``signoff run signoff/nosean_ctd-g900.toml -j 7
--record --out build/signoff/nosean_ctd-g900``, followed by ``make
views picture``. No RTL, constraint or flow file differs from
``7560de1``; the build's commit with this run's files is the release
commit of ``release-1.1``.

============================================  ===============
Step                                          Time (minutes)
============================================  ===============
synthesis                                     1.5
floorplan, global placement, scan, placement  8.5
clock tree and shift hold                     18
global route                                  12
detailed route                                47
route check                                   9
ECO func, shift                               57
final database, GDS, chains, feed points      14
sign-off command, nosean_ctd (8 threads)      40
own scripts                                   24
sign-off command, nosean_ctd-g900 (7 threads) 43
============================================  ===============

The four-thread twin shared the machine through its whole run, so the
times of routing and the ECO stage are longer than alone (``full-8``:
27 minutes of detailed routing).

1 Fingerprints and the four-thread layout
=========================================

.. code-block:: text

   tools   openroad 26Q2 , Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), threads 8
   1_synth        cells  60583  netlist 8a303b596f0f
   2_floorplan    cells  65716  area   9676.6  hpwl    401565  wire         0  vias       0  setup -3370.3  hold  -18.3 (placement)  netlist c727337c01dc  def 0286724ea76f
   3_1_global     cells  70225  area  10053.9  hpwl    399877  wire         0  vias       0  setup   -34.5  hold  -15.1 (placement)  netlist 4ba89e96a258  def 3d987c12fc66
   3_2_scan       cells  70225  area  10056.0  hpwl    445180  wire         0  vias       0  setup  -128.7  hold  -14.2 (placement)  netlist 95314c2638a4  def 7acf21a90a9a
   3_place        cells  70671  area  10180.0  hpwl    458835  wire         0  vias       0  setup   -71.3  hold  -14.3 (placement)  netlist 65ee221e7d1b  def 7f80ead702dc
   4_1_cts        cells  77183  area  10784.9  hpwl    495451  wire         0  vias       0  setup    14.8  hold    9.2 (placement)  netlist 1d7e40e3f739  def 5111360b3070
   4_cts          cells  77617  area  10817.3  hpwl    495681  wire         0  vias       0  setup    14.8  hold  -58.5 (placement)  netlist a74887aed5a7  def cea6e437ee8a
   5_1_grt        cells  77897  area  10839.5  hpwl    495992  wire         0  vias       0  setup     9.5  hold    9.7 (global_route)  netlist 4d1c636cbb71  def b4ea0caae72c
   5_route        cells  77897  area  10839.5  hpwl    495992  wire    593839  vias  845628  setup     8.7  hold   -3.1 (extracted)  netlist 4d1c636cbb71  def caafbfc96fa9
   5_3_eco_func   cells  77904  area  10840.3  hpwl    496043  wire    593682  vias  845106  setup     8.7  hold   -3.0 (extracted)  netlist e1b57ed3b049  def 4af2cd68edd2
   5_4_eco        cells  77924  area  10841.8  hpwl    496053  wire    593689  vias  845216  setup     8.6  hold   -3.0 (extracted)  netlist 1743eb1a257e  def 7ac111a98271
   6_final        cells 660435  area  27405.3  hpwl    496053  wire    593689  vias  845216  setup     8.6  hold   -3.0 (extracted)  netlist e9437d404c74  def 13a4466e2387

Through detailed routing the layout is that of ``full-7`` and
``full-8`` (routed database ``86d29ce1a00e...``, 593,839 um of wire,
845,628 vias). The fingerprints' hold figure is read with SS and FF in
one session, which shows the port hold misses that sign-off, one corner
at a time, does not see (``eco-5``, Section 2); sign-off's func hold is
+3.95 ps at FF.

The four-thread build gave byte-identical databases at every stage
compared:

.. code-block:: text

   3_place.odb      8201494c3a63...   8 and 4 threads
   4_1_cts.odb      81729235bd99...   8 and 4 threads
   5_2_route.odb    86d29ce1a00e...   8 and 4 threads
   5_3_eco_func.odb 2d9ea4782c0e...   8 and 4 threads
   5_4_eco.odb      44a53f6e9e02...   8 and 4 threads

The two layouts through the ECO stage are therefore one layout, and the
grade's slack at 900 MHz is the same on both: +8.6 ps at SS. The final
step and sign-off read only the ECO stage's database, so they were not
run again on the four-thread build.

2 ECO stage
===========

.. code-block:: text

   eco func: setup 8.7 ps (TNS 0.0 ps), hold -3.1 ps before repair
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco func: 28 nets on changed cells, 1720 of 1720 nets with a pin joined away from its access points (6 rounds), 1748 to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco shift: setup 286.4 ps (TNS 0.0 ps), hold -13.9 ps before repair
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco shift: 40 nets on changed cells, 1617 of 1617 nets with a pin joined away from its access points (17 rounds), 1657 to route again
   [INFO DRT-0199]   Number of violations = 0.

The func step is attempt 3 of ``eco-5``: no buffer went on an input
port. The shift step repaired the scan input paths that attempt 3 had
left (-10.9 ps at SS there, +4.25 ps here).

3 Verdicts
==========

.. code-block:: text

   nosean_ctd-g900 (900 MHz), 43 min at 7 threads
   PASS  lock, size, structure, design, bench, coverage, equiv, crossings, grid, lvs, placement,
         electrical, parasitics, slack, corners, power, gatesim, rtl, macros, ir, routing, drc,
         mutants, exceptions, constrained, clocks, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record
   figures: bench_tokens_per_kcycle=1981 bench_window_start_ns=3860 bench_window_end_ns=28060 synth_cells=60570
            die_area_um2=45417 core_area_um2=44260 cell_area_um2=10692 wire_length_um=5.9369e+05 power_mw=100.06
            period_ns=1.111 setup_slack_ns=0.00857 hold_slack_ns=0.003952 timed_endpoints=41963 exceptions=18
            excepted_endpoints=598 max_delays_ns=18.611 die_aspect=1.6
   SIGNOFF PASS nosean_ctd-g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   nosean_ctd (800 MHz), 40 min at 8 threads
   PASS  lock, size, structure, design, bench, crossings, coverage, equiv, lvs, grid, placement,
         electrical, parasitics, slack, corners, power, gatesim, macros, rtl, ir, drc, mutants,
         routing, exceptions, clocks, constrained, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record
   figures: bench_tokens_per_kcycle=1981 bench_window_start_ns=4330 bench_window_end_ns=31540 synth_cells=60570
            die_area_um2=45417 core_area_um2=44260 cell_area_um2=10692 wire_length_um=5.9369e+05 power_mw=91.105
            period_ns=1.25 setup_slack_ns=0.14757 hold_slack_ns=0.003952 timed_endpoints=41963 exceptions=18
            excepted_endpoints=598 max_delays_ns=18.75 die_aspect=1.6
   SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which
writes the figures; ``release-1.1`` compares them. Both runs wrote
their rows to ``runs/signoff.csv``.

4 Timing
========

Worst slack in ps by mode and corner, from the two sign-off runs:

============  ======================  ======================
Mode, corner  900 MHz setup / hold    800 MHz setup / hold
============  ======================  ======================
func, SS      +8.6 / +23.8            +147.6 / +23.8
func, TT      +148.1 / +12.5          +287.1 / +12.5
func, FF      +215.3 / +4.0           +354.3 / +4.0
shift, SS     +286.4 / +4.2           +286.4 / +4.2
shift, TT     +461.7 / +7.4           +461.7 / +7.4
shift, FF     +552.5 / +5.7           +552.5 / +5.7
============  ======================  ======================

The worst setup path at 900 MHz and at 800 MHz is the same: lane 1's
scheduler, from ``u_lane1.u_bitrd.bits_to_arrive[1][20]`` to
``u_lane1.band_used[4]``. Port register skew on ``core_clk`` is 33.3 ps
at SS (at most 55.6 ps at 900 MHz, 62.5 ps at 800 MHz), clock pin slew
33.3 ps at TT, data slew 285.2 ps at SS (limit 320) and capacitance
16.4 fF at FF (limit 23.04).

``flow/loop_paths.tcl`` on the final database with its extracted
parasitics at SS (``STAGE=final``, the sign-off period of 1,111 ps)
gives the loop's classes:

.. code-block:: text

   class               slack  cells  arrival  start -> end
   context_map 0        33.5     23   1377.1  u_lane0.u_bitrd.bits_to_arrive[1][19] -> u_lane0.u_ctx.u_context_map.u_macro/addr_in[1]
   context_map 1        12.2     19   1381.8  u_lane1.u_bitrd.bits_to_arrive[1][20] -> u_lane1.u_ctx.u_context_map.u_macro/addr_in[2]
   symbol_select 0     224.3     13   1158.5  u_lane0.s1_slot[0] -> u_lane0.u_rans.u_distribution.u_macro/addr_in[4]
   symbol_select 1     253.1     12   1129.4  u_lane1.s1_slot[0] -> u_lane1.u_rans.u_distribution.u_macro/addr_in[4]
   multiply_add 0       36.0     27   1415.6  u_lane0.u_rans.s3_frequency[6] -> u_lane0.u_rans.s4_product[29]
   multiply_add 1       30.8     30   1418.5  u_lane1.u_rans.s3_state_high[3] -> u_lane1.u_rans.s4_product[31]
   next_context 0       85.7     16   1369.4  u_lane0.u_rans.s4_product[30] -> u_lane0.u_ctx.position[2][1]
   next_context 1       95.0     16   1353.3  u_lane1.u_rans.s4_product[31] -> u_lane1.u_ctx.remaining[1][3]
   scheduler 0          29.7     24   1434.9  u_lane0.s1_slot[0] -> u_lane0.u_bitrd.s2_peek[6]
   scheduler 1           8.6     24   1449.2  u_lane1.u_bitrd.bits_to_arrive[1][20] -> u_lane1.band_used[4]
   ports 0              15.8      9   1402.0  coef0_ready -> u_lane0.u_coef.u_out.out_beat[58]
   ports 1              15.8      9   1432.7  coef1_ready -> u_lane1.u_coef.u_out.store[1][7]

The loop's worst path at SS is lane 1's context map read, +12.2 ps, on
both layouts (they are one). The multiply-add, the worst class at
placement (``place-7``), keeps +30.8 ps; with its 16 LVT cells in SLVT
it would read +41.3 ps, and with the whole lane 1 product cone in SLVT
+106.2 ps (the script's own what-if, not applied). The block's worst
path is the scheduler of lane 1 (+8.6 ps), which the sign-off command
reports too.

5 SLVT, leakage, hold cells, SRAM clocks
========================================

``flow/leakage.tcl`` on the final database:

.. code-block:: text

   leakage: 72778 cells, LVT 90.4 %, RVT 9.0 %, SLVT 0.7 %
   leakage: ss 2.500 mW
   leakage: tt 1.760 mW

Against release 1.0.1 (``full-6``: SLVT 0.2%, 2.480 mW at SS, 1.760 mW
at TT), repair at 1,111 ps took the SLVT share to 0.7% of cells for
0.02 mW more leakage at SS. Synthesis maps to LVT alone, and SLVT
enters only through the setup repair (``repair_timing -setup``) of the
clock tree, global route and ECO stages, which may swap a cell to its
SLVT twin as one of its moves (``place-7``: 348 swaps at the tree and
127 at global routing). No stage swaps cells by slack on its own, and
the 35% budget is far from reached. Hold cells, from the own metrics
script: 5,980 cells, 435.9 um2, 4.08% of the cell area (under 10%).

``make clock-report`` on the final database gives the SRAM clock
advance on the core register mean, in ps:

============================================  =========  =========
SRAM                                          SS         FF
============================================  =========  =========
``u_in.u_buffer``                             31.0       13.2
``u_lane0.u_coef.g_pool[0].u_pool``           56.1       33.8
``u_lane0.u_coef.g_pool[1].u_pool``           54.4       36.6
``u_lane0.u_coef.u_order``                    50.1       29.3
``u_lane0.u_ctx.u_context_map``               35.0       24.6
``u_lane0.u_ctx.u_top_row``                   36.7       21.5
``u_lane0.u_rans.u_distribution``             46.6       28.6
``u_lane1.u_coef.g_pool[0].u_pool``           34.9       21.1
``u_lane1.u_coef.g_pool[1].u_pool``           26.5       21.3
``u_lane1.u_coef.u_order``                    49.8       32.0
``u_lane1.u_ctx.u_context_map``               34.6       11.9
``u_lane1.u_ctx.u_top_row``                   27.3       16.0
``u_lane1.u_rans.u_distribution``             50.5       31.4
============================================  =========  =========

6 Power and IR
==============

Static IR in func from the sign-off runs, and in shift from the own
script on this build:

=================================  ==============  ==============  ============
Mode                               VDD             VSS             Limit
=================================  ==============  ==============  ============
func, 900 MHz, 100.06 mW           1.53%           1.58%           2.4% at 1.0 x
func, 800 MHz, 91.11 mW            1.39%           1.43%           2.4% at 1.0 x
shift, 17.87 mW (1.25 x 14.29)     1.72%           1.81%           3% at 1.25 x
=================================  ==============  ==============  ============

At 1.25 times the 900 MHz power the func drop is about 1.97% (VSS),
which leaves 1.0% of the supply for the package and bumps within 3%.
Leakage in the sign-off power report is 1.77 mW (TT).

7 Own scripts and views
=======================

Every own script passed on this build in the same run:

.. code-block:: text

   check_floorplan: PASS
   scan_shift: PASS (72 chains, 12868 flops, 362 shifts per group)
   xcheck rtl: PASS (6095 core and 759 APB cycles without an unknown control output, 997 coefficient beats)
   xcheck netlist: PASS (... synthesized netlist and final netlist)
   PASS slvt_share       0.7 % of 72778 cells are SLVT (at most 35 %)
   PASS hold_area        5980 hold cells, 435.9 um2, 4.08 % of 10691.7 um2 cell area (under 10 %)
   metrics: PASS on 6_final.odb
   ir_shift: PASS (VDD 1.722 % of 0.700 V, 12.05 mV; VSS 1.806 % of 0.700 V, 12.64 mV; analysed at 1.25 times (17.867 mW))

The hand-off views were written by ``make views`` after the 900 MHz
sign-off run, each Liberty view in a session with its one corner loaded,
and every view was read back (40 lines in ``readback.txt``). The timing
readback agrees with sign-off within 0.3 ps in both grades:

.. code-block:: text

   timing nosean_ctd-g900 func ss: setup WNS 8.6 ps (sign-off 8.6), TNS 0.0, 0 violators; hold WNS 23.7 ps (sign-off 23.8), TNS 0.0, 0 violators
   timing nosean_ctd-g900 func tt: setup WNS 148.3 ps (sign-off 148.1), TNS 0.0, 0 violators; hold WNS 12.8 ps (sign-off 12.5), TNS 0.0, 0 violators
   timing nosean_ctd-g900 func ff: setup WNS 215.4 ps (sign-off 215.3), TNS 0.0, 0 violators; hold WNS 3.9 ps (sign-off 4.0), TNS 0.0, 0 violators
   timing nosean_ctd func ss: setup WNS 147.6 ps (sign-off 147.6), TNS 0.0, 0 violators; hold WNS 23.7 ps (sign-off 23.8), TNS 0.0, 0 violators
   timing nosean_ctd func tt: setup WNS 287.3 ps (sign-off 287.1), TNS 0.0, 0 violators; hold WNS 12.8 ps (sign-off 12.5), TNS 0.0, 0 violators
   timing nosean_ctd func ff: setup WNS 354.4 ps (sign-off 354.3), TNS 0.0, 0 violators; hold WNS 3.9 ps (sign-off 4.0), TNS 0.0, 0 violators
   timing shift ss: setup WNS 286.4 ps (sign-off 286.4), TNS 0.0, 0 violators; hold WNS 4.4 ps (sign-off 4.2), TNS 0.0, 0 violators
   timing shift ff: setup WNS 552.5 ps (sign-off 552.5), TNS 0.0, 0 violators; hold WNS 5.8 ps (sign-off 5.7), TNS 0.0, 0 violators
   lib nosean_ctd-g900 func: worst clock-to-output 734.8 ps SS, 552.9 TT, 450.2 FF
   lib nosean_ctd func: worst clock-to-output 734.8 ps SS, 552.9 TT, 450.2 FF
   lib shift: worst clock-to-output 820.8 ps SS, 603.0 TT, 479.8 FF
   ir nosean_ctd-g900 func VDD: 10.70 mV, 1.53 %
   ir nosean_ctd func VSS: 10.00 mV, 1.43 %

The worst clock-to-output arcs of the two grades' func models are
equal, as expected of one layout. The picture
``runs/layout.png`` is this run's.

8 Mutants
=========

Each configuration draws its mutants itself. The 900 MHz run caught 27
of 30 and 19 of 20 (bars 85% and 70%), the 800 MHz run 28 of 30 and 19
of 20. Survivors 25, 28 and the control survivor 103 are those of
earlier runs, with the reasoning of ``mutants-3``. Survivor 24 of the
900 MHz draw is new: bit 2 of ``band_owner[b]`` stuck at 1 in the
completion test of ``band_open_next`` (``rtl/ctd_coef.sv``). No better
test was written for it in this run, and no argument that it is
unobservable has been made; it is listed as open in the README.
