==============================================================
full-13: first layout of the repaired RTL, two sign-off misses
==============================================================

``make signoff`` ran from an empty build folder in a fresh clone of
commit ``9eed7f4`` (the repairs of ``rtl-4`` and the shift SDC that
times ``scan_en``, without the new testbench phases), at the pinned
eight threads. The flow reached the final database and GDS, both grades
ran the sign-off command, but sign-off failed in two checks in both
grades, the four-state check failed on the synthesized netlist, and the
views stopped at the shift timing readback. The run took 2 h 41 min.

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail hold/shift/SS: -0.085432 ns (at least 0), sec_valid to u_in.u_peek_gate.u_icg/ENA; 8 of 14041 endpoints miss
         fail hold/shift/TT: -0.077637 ns (at least 0), sec_valid to u_in.u_peek_gate.u_icg/ENA; 8 of 14041 endpoints miss
         fail hold/shift/FF: -0.077851 ns (at least 0), sec_valid to u_in.u_peek_gate.u_icg/ENA; 8 of 14041 endpoints miss
   FAIL  clocks       23 of 25 items passed
         fail slew/func/TT: 63.17 ps (at most 60), u_lane0.u_bitrd.g_slot[3].low_word[28]$_DFF_P_/CLK; 3 of 13022 pins over
         fail slew/shift/TT: 63.17 ps (at most 60), u_lane0.u_bitrd.g_slot[3].low_word[28]$_DFF_P_/CLK; 3 of 13022 pins over
   SIGNOFF FAIL nosean_ctd-g900 (not signed off): 26 passed; failed: slack, clocks
   SIGNOFF FAIL nosean_ctd (not signed off): 26 passed; failed: slack, clocks

   xcheck netlist: FAIL (38626 core cycles and 0 APB cycles with an unknown control output)
   readback: timing shift ss: hold WNS 22.7 ps against sign-off's -85.4 ps

1 Causes and fixes
==================

The peek copy's clock gate took ``sec_valid & ~sec_ready_q`` as its
enable, so the port drove the enables of its eight gate copies. In shift
the functional ports have a minimum input delay of 0 against
``test_clk``, and the copies' clock arrives through the tree, so the
path missed hold by up to 85 ps. Neither ECO step repairs a path from a
port. The copy now loads in every cycle without a transfer, enabled by
``sec_ready_q`` alone, which covers every cycle in which a beat stays
presented. The readback's shift hold figure differs from sign-off's on
this path only: the readback reads the kit's sequential Liberty, whose
clock gate enable check does not apply with the gate's SE pin held at 1,
where sign-off's copy checks it.

The register gates are split at placement into copies of at most 16
registers within 50 um, each a four-unit gate. One full cluster of lane
0's bit reader reached 63.2 ps of clock slew at TT, over the 60 ps limit
(release 1.2's worst was 54.2 ps). The copies were given the five-unit
gate, whose output transition at 25 fF is about 15% lower; that stopped
the next run in the tree step, and ``full-14`` gives the fix that
replaced it.

The four-state check of the synthesized netlist saw ``sec_req_valid``
unknown from 1.72 us on; the unknowns had begun in lane 0's token loop at
1.69 us, while the RTL passed the same check. Release 1.2's netlist and
one synthesized without the status crossing's changes passed. Variants
of the crossing were then synthesized and simulated one at a time: the
check failed with the snapshot load blocked while the core is in reset
(``core_rst_n`` in ``core_snapshot_take``, and also with a registered
copy of it), and passed with that term removed and every other change
kept. The unknowns were then traced in the failing netlist: lane 0's
``u_ctx.queue_index[0][0]`` (slot 0's descriptor queue index) never
leaves X, because synthesis built its next state around the flop's own
output, an inverter and an AO21 recombined by an OA21, whose other
inputs are 0 in reset. In logic the D input is then ``Q & ~Q``, always 0,
so the flop resets in silicon, but the cell models give X for an X
input. When slot 0 takes its first descriptor the X index reaches the
context map address and spreads through the loop. Forcing only that
flop to its reset value during reset made the failing netlist pass
with the passing netlist's counts (6,309 core and 786 APB cycles, 997
coefficient beats). The term in the status crossing changed only where
synthesis placed this structure: in the passing netlist it lies on
slots the case does not use first (lane 0 slots 1 and 2, lane 1 slot
3), so the check's pass there depends on the case as well. About 76
other reset flops stay X through reset in both netlists, most of them
data registers, and were not examined one by one. The failure was
therefore a false one of the gate-level simulation, but the check is
the project's, and the term is removed, which reopens the case it
guarded: a
core reset that asserts while a capture is in flight lets the core load
the reset values into the held word while the APB side may still be
capturing it, so a read in the next two ``apb_pclk`` cycles could return
a word that the core never held. A second run at ``1e15005`` (the first
two fixes) was stopped in detailed routing when its synthesized netlist
failed the same check.

2 Figures
=========

.. code-block:: text

   1_synth        cells  55602
   3_place        cells  65775  area   9769.8  setup   -96.6  hold  -11.7 (placement)
   4_cts          cells  76413  area  10604.3  setup   -20.2  hold    0.3 (placement)
   5_1_grt        cells  76555  area  10618.9  setup    10.1  hold    8.6 (global_route)
   5_route        cells  76555  area  10618.9  wire 551130  vias 792452  setup  -0.0  hold   0.3 (extracted)
   5_4_eco        cells  76581  area  10621.0  wire 551106  vias 792067  setup  18.6  hold   5.2 (extracted)

==============================  =================  =================
Figure                          full-12 (1.2)      full-13
==============================  =================  =================
setup func SS, 900 / 800 MHz    +3.6 / +142.6 ps   +18.6 / +157.6 ps
hold func SS / TT / FF          +22.7 / +15.9 /    +7.8 / +8.3 /
                                +5.3 ps            +5.0 ps
hold shift SS / FF              +14.0 / +4.3 ps    -85.4 / -77.9 ps
clock pin slew, TT              54.2 ps            63.2 ps
power, 900 / 800 MHz            60.96 / 56.33 mW   60.75 / 56.15 mW
clock + sequential, 900 MHz     14.14 mW           14.04 mW
IR shift VDD / VSS              1.75 / 1.72%       1.69 / 1.66%
placed cells                    71,047             71,435
hold cells                      6.92%              6.82%
==============================  =================  =================

Every other check passed in both grades, among them the bench (twelve
runs), coverage, mutants, crossings with the new reset stages, the
register match and gate-level simulation. The scan shift simulation,
the four-state check of the RTL, the metrics and the shift IR analysis
passed on this build (13,009 scan flops in 72 chains of 180 or 181).
