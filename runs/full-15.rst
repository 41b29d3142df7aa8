=====================================================
full-15: whole run of release 1.3, signed off
=====================================================

``make signoff`` ran from an empty build folder in a fresh clone of
commit ``7b6aff1`` (the repairs of ``rtl-4`` with the fixes of
``full-13`` and ``full-14``), with ``signoff/pending`` absent, at the
pinned eight threads. It rebuilt the layout, wrote the chain
description, feed points and fingerprints, ran ``signoff run --record``
for both grades, the own scripts, the views and the picture. Beside the
run, after each grade's sign-off run, the release bars ran for that
grade on the same build (own ``--out`` each, four threads).

.. code-block:: text

   SIGNOFF PASS nosean_ctd-g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS nosean_ctd-g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (record 20 of 20)
   --release: SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1 Fingerprints
==============

.. code-block:: text

   1_synth        cells  55696  netlist 0ba6d7ab5fca
   3_place        cells  65932  area   9786.3  setup   -85.9  hold  -16.9 (placement)
   4_1_cts        cells  75427  area  10541.3  setup    12.3  hold   -8.7 (placement)
   5_1_grt        cells  76436  area  10620.0  setup     8.7  hold    9.2 (global_route)
   5_route        cells  76436  area  10620.0  wire 554576  vias 794910  setup  14.1  hold  -3.5 (extracted)
   5_4_eco        cells  76476  area  10623.1  wire 554546  vias 794545  setup  15.0  hold   1.5 (extracted)
   6_final        cells 665816  area  27405.3  setup    15.0  hold    1.5 (extracted)  netlist b952b9eb6fa8  def 196884a95ae6

The tree step found 7,234 hold endpoints and inserted 8,521 buffers
(``full-13``: 7,025 and 6,300). Placement split the 89 register gates
(the 88 of release 1.2 and the peek copy's gate) into 523 gate cells of
at most 16 registers within 40 um.

2 Sign-off figures
==================

==============================  ==================  ==================
Figure                          full-12 (1.2)       full-15
==============================  ==================  ==================
setup func SS, 900 / 800 MHz    +3.6 / +142.6 ps    +5.2 / +144.2 ps
hold func SS / FF               +22.7 / +5.3 ps     +19.3 / +2.8 ps
hold shift SS / FF              +14.0 / +4.3 ps     +4.3 / +6.5 ps
clock pin slew, TT              54.2 ps             49.0 ps
port register skew, core_clk    43.8 ps             45.1 ps (limit 55.6)
power, 900 / 800 MHz            60.96 / 56.33 mW    61.06 / 56.43 mW
clock + sequential, 900 MHz     14.14 mW            14.40 mW
IR func, 900 / 800 MHz (max)    1.12 / 1.01%        0.78 / 0.72%
throughput, 900 / 800 config    1,981 / 1,981       1,981 / 1,980
mutants, 900 draw / 800 draw    27+19 / 28+19       27+19 / 28+19
placed cells, hold cells        71,047, 6.92%       71,330, 6.59%
==============================  ==================  ==================

``make signoff`` ended with exit status 0; the views of both grades
were written and read back. Hold at FF in func (+2.8 ps)
and at SS in shift (+4.3 ps) are smaller than release 1.2's, and power
is 0.10 mW higher at both grades; every limit and goal is met. The worst
func hold at FF is an APB input port path, which the ECO stage leaves to
sign-off.

3 Own scripts
=============

.. code-block:: text

   check_floorplan: PASS
   scan_shift: PASS (72 chains, 13009 flops, 366 shifts per group)
   xcheck rtl: PASS (6309 core and 786 APB cycles without an unknown control output, 997 coefficient beats)
   xcheck netlist: PASS (the same, on the synthesized and on the final netlist)
   PASS slvt_share       1.0 % of 71330 cells are SLVT (at most 35 %)
   PASS hold_area        9466 hold cells, 690.2 um2, 6.59 % of 10473.1 um2 cell area (under 10 %)
   PASS utilization      51.38 % after placement (52 +/- 1 %), 3_place.odb
   PASS scan_chains      72 chains, 13009 flops chained, lengths 180 to 181 (at most 200)
   metrics: PASS on 6_final.odb
   ir_shift: PASS (VDD 1.489 %, VSS 1.498 % of 0.700 V, analysed at 1.25 times (17.38 mW))
