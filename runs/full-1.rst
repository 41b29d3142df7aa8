==================================================
full-1: first whole sign-off run on the routed GDS
==================================================

The ``route-2`` database was finished by the final step (fill, netlist,
parasitics) without the ECO stage, streamed to GDS and judged by the whole
sign-off run, ``signoff run signoff/nosean_ctd.toml -j 6``, at the flow of
commit ``b17fba5`` with the final step of ``d50c204``. The run took about
70 minutes. Its first verdicts on structure and crossings named items that
the configuration did not yet list, and both passed once they were listed
with their reasons (commit ``b5c1c92``, re-run with ``--only
structure,crossings``).

.. code-block:: text

   PASS  size, design, bench, equiv, coverage, lvs, placement, grid, power, ir,
         parasitics, corners, macros, gatesim, routing, drc, constrained,
         exceptions, clocks, sdc, mutants
   PASS  structure    7 of 7 items passed   (after the lists)
   PASS  crossings    8 of 8 items passed   (after the lists)
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_clkrst.u_core_mux0.u_mux/A1 0.3768 ns (at most 0.32)
   FAIL  slack        38 of 42 items passed
         fail hold/func/FF: -0.005064 ns, u_lane0.u_coef.u_out.store[1][50]$_DFFE_PP_/QN to u_in.beat_q[95]$_DFFE_PP_/SI; 4 of 26963 endpoints miss
         fail hold/shift/SS: -0.027902 ns, u_cdc.core_snapshot_tokens0[16]$_DFFE_PP_/QN to u_cdc.apb_tokens0[16]$_SDFFE_PN0P_/SI; 17 of 14259 endpoints miss
         fail hold/shift/TT: -0.012916 ns, 17 of 14259 endpoints miss
         fail hold/shift/FF: -0.005064 ns, 12 of 14259 endpoints miss

The last checks of the run gave two more failures.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4614 s
         fail registers: 2175 of 12931 registers' next states differ from the RTL
         fail macros: 55 of 1556 macro inputs differ from the RTL
         note: 95 registers of the RTL have no partner: u_lane1.s1_bands[1], u_lane1.round_robin[1], ...
         note: 41 registers of the final netlist have no partner: _105642_, _105643_, ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for nosean_ctd: run once with --record, and commit it
   SIGNOFF FAIL nosean_ctd (not signed off): 23 passed; failed: rtl, structure, crossings, slack, electrical, record

The ``equiv`` check proved the final netlist equal to the synthesized one,
and the bench passed on both netlists, so the ``rtl`` misses most likely
come from registers that synthesis left without a name or merged, which
leave their readers unmatched. That is not yet shown, and the synthesis
script must keep every register's name before the next run. The record
needs a whole run made with ``--record``.

The following table gives the main figures.

=====================================  ==============================
Figure                                 full-1
=====================================  ==============================
setup, func, SS                        +31.9 ps
hold, func, SS / FF                    +24.1 ps / -5.1 ps
hold, shift, SS / TT / FF              -27.9 / -12.9 / -5.1 ps
power at the workload (typical)        90.7 mW
static IR, VDD / VSS (limit 2.4%)      1.40% / 1.50%
router violations                      0
DRC and LVS                            pass (SRAMs as black boxes)
gate simulation                        24 of 24 (synthesized and final)
mutants                                28 of 30, 19 of 20
=====================================  ==============================

Every timing miss is a hold check on a scan link (QN to SI) or the slew of the
shift clock net. The slew is on phase gate 0, the RTL's one-unit ICG,
which drives its core and APB group multiplexers across the block at
367 ps of slew. The shift misses are chain links from a core register to
an APB register of the same group: routing added more to the APB trees'
latency than the 20 ps that the shift-hold step allows for. The func miss
is the hold check at SI of four chain links, which the timer keeps in
func with ``scan_en`` held at 0.

The ECO stage (``flow/eco.tcl``) repairs all three on extracted
parasitics: it raises the four phase gates to ICGx3, repairs hold at both
corners in func and then in shift, and routes only what it changed. Its
first two runs stopped in detailed routing on the scan enable pin of a
flop next to a new hold buffer (DRT-1231); new cells now keep one site
clear on each side.

The project's own checks ran on the same database and netlist.

.. code-block:: text

   scan_shift: PASS (72 chains, 12834 flops, 362 shifts per group)
   ir_shift: PASS (VDD 1.510 % of 0.700 V, VSS 1.722 %; total 13.481 mW, analysed at 1.25 times)
   PASS slvt_share       0.1 % of 71752 cells are SLVT (at most 35 %)
   PASS hold_area        5634 hold cells, 410.7 um2, 3.89 % of 10569.0 um2 cell area (under 10 %)
   PASS utilization      52.07 % after placement (52 +/- 1 %), 3_place.odb
   PASS scan_groups      flops by group 3209 3209 3208 3208, spread 1 (at most 1)
   PASS scan_chains      72 chains, 12834 flops chained, lengths 178 to 179 (at most 200)
   PASS clock_skew       scan flop clock spread in shift, extracted: ss 58 to 88 ps, ff 51 to 68 ps
   xcheck rtl: PASS; xcheck netlist: PASS (synthesized netlist)

The four-state check was run on the RTL and the synthesized netlist, not
yet on the final one. The static IR in shift was 3.41% and 3.60% on the
grid of ``cts-1`` before routing, and the denser grid of ``grid-1`` brought
it to 1.51% and 1.72% here.
