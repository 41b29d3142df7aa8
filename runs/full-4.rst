=================================================
full-4: register match closed, one slew miss
=================================================

``make signoff`` ran from a clean build folder in a fresh checkout of
commit ``51a7f43``, which adds to ``full-3`` the synthesis setting of
``rtl-2`` and starts with an empty pending list. It ran at 8 threads
beside ``full-3`` for its first three hours. During the ECO's shift
step the ``make`` process was stopped by mistake. The ECO step ran on
to its end, and the remaining commands of the ``signoff`` target (``make
gds scan-chains bumps``, ``signoff run signoff/nosean_ctd.toml -j 8
--record``, the own checks, ``make views picture``) were then run by
hand in the same checkout and build folder. The ECO's func step needed
its routing retry once (``eco-2``). The sign-off command took 55 min.

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, crossings, grid, lvs,
         placement, power, parasitics, slack, corners, gatesim, ir, rtl, macros, drc,
         mutants, routing, constrained, exceptions, clocks, sdc, goals
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst u_clkrst.u_core_mux3.u_select_inv/A 0.3217 ns
              (at most 0.32), u_clkrst.u_core_mux2.u_select_inv/A 0.3216 ns (at most 0.32)
         fail slew/shift/SS: the same 7 pins
   SIGNOFF FAIL nosean_ctd (not signed off): 27 passed; failed: electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

1 Register match
================

The ``rtl`` check passed on the final netlist. The 54 points that rest
on random runs are the multiply-add bits of the two rANS units.

.. code-block:: text

   PASS registers: 12944 of 12998 registers' next states proved equal to the RTL
   PASS macros: 1556 of 1556 macro inputs proved equal to the RTL
   PASS random: 0 differences from the RTL in 64 random runs of 20000 cycles

The crossings and clocks items closed in ``full-3`` passed again: no
unlisted crossing, and a worst register clock pin slew of 35.0 ps at TT.

2 Select net slew
=================

The seven pins over the limit are all on one net, the ``test_mode``
select of the clock multiplexers, driven by a BUFx16f at the west edge
near the test pins. The placement step repairs that net with its case
analysis lifted, since the net is constant in both modes. The tree step
then moves the four core multiplexers to the centroid of their sinks,
about 130 um east, and the later repairs at global route and in the
ECO stage run under case analysis, which makes the resizer skip the net
as constant. Its slew at SS rose to 321.7 ps against 320 ps. The net
passed in ``full-3`` with the same steps, so it was already near the
limit there.

The ECO stage's func repair now lifts the case analysis as placement
does (commit ``d25c2e9``), and the ECO stage was run again on this
run's routed database. OpenSTA at SS on the ECO's func database and its
extracted parasitics, read the same way for both, gave the following
slew at the worst pin. The new database has no max-slew violator there.

.. code-block:: text

   full-4 ECO:  u_clkrst.u_core_mux3.u_select_inv/A   320.00  321.28   -1.28 (VIOLATED)
   new ECO:     u_clkrst.u_core_mux3.u_select_inv/A ^ 243.98:259.14 v 231.16:244.69

That run had not reached the sign-off command when this record was
written, so the row stays in ``signoff/pending``.

3 Figures
=========

The following table gives the worst slack of each mode and corner.

============  ==============  ==============
Mode, corner  Setup           Hold
============  ==============  ==============
func, SS      +40.2 ps        +29.4 ps
func, TT      +225.3 ps       +16.3 ps
func, FF      +296.6 ps       +5.5 ps
shift, SS     +229.3 ps       +5.3 ps
shift, TT     +423.7 ps       +16.8 ps
shift, FF     +534.3 ps       +5.8 ps
============  ==============  ==============

The following table gives the other main figures, from the sign-off
command unless the project's own scripts are named.

=============================================  ====================================
Figure                                         full-4
=============================================  ====================================
synthesized cells                              60,570
registers                                      12,879
placed cells                                   72,163
cell area, taps aside                          10,638 um2
utilization (cells, taps, macros over core)    53.6% after routing
die                                            269.568 x 168.480 um, 1.600:1
power at the workload (TT)                     91.1 mW, 62.0 mW of it in macros
static IR in func, VDD / VSS (limit 2.4%)      1.39% / 1.44%
worst data slew, SS / FF (limit 320 ps)        321.7 ps (7 pins) / 315.5 ps
worst clock pin slew, TT (limit 60 ps)         35.0 ps
clock skew, port registers, core_clk SS        37.1 ps (limit 62.5 ps)
wire length, vias                              594,548 um, 845,265
router violations, DRC, LVS                    0, pass, pass
coverage, lines / branches                     99.8% / 99.7%
mutants caught                                 28 of 30, 19 of 20
tokens per 1,000 cycles                        1,981
=============================================  ====================================

4 Own scripts
=============

After the sign-off command the project's own scripts ran on the same
build.

.. code-block:: text

   check_floorplan: PASS
   scan_shift: PASS (72 chains, 12868 flops, 362 shifts per group)
   xcheck rtl: PASS (6095 core and 759 APB cycles without an unknown control output, 997 coefficient beats)
   xcheck netlist: PASS (synthesized netlist, the same figures)
   xcheck netlist: PASS (final netlist, the same figures)
   PASS hold_area        5950 hold cells, 433.8 um2, 4.08 % of 10638.1 um2 cell area (under 10 %)
   PASS scan_groups      flops by group 3217 3217 3217 3217, spread 0 (at most 1), 0 on no phase gate
   PASS clock_skew       scan flop clock spread in shift, extracted: ss shift_clk0 41 ps, ss shift_clk1 82 ps,
                         ss shift_clk2 63 ps, ss shift_clk3 73 ps, ff shift_clk0 65 ps, ff shift_clk1 69 ps, ...
   PASS slvt_share       0.2 % of 72163 cells are SLVT (at most 35 %)
   metrics: PASS
   ir_shift: PASS (VDD 1.549 % of 0.700 V, VSS 1.595 % of 0.700 V, total 13.535 mW,
             analysed at 1.25 times (16.919 mW))

The scan shift simulation ran on the final netlist with the chain
description that the run wrote from the final database, which is
committed in ``handoff/``.

5 Hand-off views
================

``make views`` then wrote the hand-off views of the same build and read
each back, and every readback passed. A few lines of ``readback.txt``
follow.

.. code-block:: text

   gds: top cell nosean_ctd, box 0.000 0.000 269.568 168.480 um as the die, 661716 instances as the
        DEF's components, 13 SRAMs, 155 cells, the stream that sign-off judged
   lef: 505 signal pins (west M4 230, south M5 275), each on its pin-order edge
   lef: 505 pins routed from the edges of a top with the block at 14.4 um, 0 violations
   lib func: worst clock-to-output 805.7 ps SS, 591.1 TT, 474.3 FF
   timing func ss: setup WNS 40.2 ps (sign-off 40.2), TNS 0.0, 0 violators; hold WNS 29.4 ps (sign-off 29.4)
   timing func ff: setup WNS 296.7 ps (sign-off 296.6), TNS 0.0, 0 violators; hold WNS 5.5 ps (sign-off 5.5)
   timing shift ss: setup WNS 229.3 ps (sign-off 229.3), TNS 0.0, 0 violators; hold WNS 5.3 ps (sign-off 5.3)
   ir shift VSS: 11.20 mV, 1.60 % (nosean_ctd_shift_ir.log)

The largest difference from the sign-off figures is 0.1 ps. The command
sequence exited with an error only because the sign-off command failed.
