=====================================================
full-10: the first routed gated layout
=====================================================

``make gds`` ran on the flow of commit ``84678d4`` (the tree step of
``cts-3``), with the RTL, constraints and goals of release 1.2, at the
pinned eight threads, in a build folder whose synthesis was redone
because its inputs' content had changed. Its chain description, feed
points and fingerprints were then written, and the sign-off command ran
for both grades side by side at six threads each, beside the project's
own checks. The run is a trial, not the release build: release 1.2 needs
one ``make signoff`` from an empty build folder.

============================================  ===============
Step                                          Time (minutes)
============================================  ===============
synthesis                                     2
floorplan, global placement, scan, placement  9
clock tree and shift hold                     16
global route                                  8
detailed route                                53
route check                                   8
ECO func, shift                               58
final database, GDS                           7
============================================  ===============

1 Fingerprints
==============

.. code-block:: text

   tools   openroad 26Q2 , Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), threads 8
   1_synth        cells  55158  netlist 53de8790bd2a
   3_place        cells  65090  area   9670.8  hpwl    431440  setup   -67.4  hold  -12.2 (placement)  netlist de4ab7c5d03d
   4_1_cts        cells  75179  area  10465.7  hpwl    462313  setup   -21.2  hold   14.4 (placement)  netlist 3bbdf4ebeecc
   4_cts          cells  75498  area  10489.7  hpwl    462504  setup   -36.8  hold   -4.3 (placement)  netlist ddbbb6c8d8ff
   5_1_grt        cells  75689  area  10507.1  hpwl    462692  setup     9.8  hold   10.0 (global_route)  netlist 457fabf99615
   5_route        cells  75689  area  10507.1  wire   547860  vias  786443  setup  14.5  hold  -12.9 (extracted)  netlist 457fabf99615
   5_3_eco_func   cells  75771  area  10513.3  wire   547966  vias  786029  setup  17.2  hold   -3.0 (extracted)  netlist aacb6adf053e
   5_4_eco        cells  75779  area  10513.8  wire   547978  vias  786163  setup  16.2  hold   -2.9 (extracted)  netlist 711eb5594b82

(columns shortened from ``flow/fingerprint.sh``; the stage's slack is
the flow's own, func, with both corners loaded.) Against ``full-9``, the
synthesized netlist has 5,425 fewer cells (the registers' recirculating
multiplexers), the placed design 5,581 fewer, and the routed one 2,145
fewer (10,513.8 um2 of cell area against 10,841.8). Setup at the end of
the ECO stage reads +16.2 ps at SS against
+8.6 ps in ``full-9``.

2 Own checks
============

On the final database, before the fixes below: the floorplan check and
the metrics passed. Placement utilization is 51.12% of the core, inside
52 +/- 1%, so the open row ``floorplan_utilization`` of ``cts-2``'s
placement was removed. Hold cells are 9,693, 707.1 um2 or 6.82% of the
cell area (limit 10%; 4.08% in ``full-9``), SLVT 0.8%, the four shift
groups hold 3,217 flops each, and the 72 chains hold 178 or 179 flops.

Three checks could not run, and each failed as it should:

- the scan shift simulation and the four-state check on the final
  netlist had no model for ``ICGx4_ASAP7_75t_L``, the four-unit gate of
  the gate copies and of the register files' gates. The cell models of
  the shift simulation now hold it.
- the shift IR check found 6,034 of 12,868 scan flops on no group clock
  network: it traced the networks through buffers only. It now also
  traces through a register clock gate, which ``scan_en`` holds open in
  shift, but not through a phase gate or a register file's gate, whose
  test enable is tied low.

After the fixes, the scan shift simulation passed on the final netlist
(72 chains, 12,868 flops, 362 shifts a group) and the four-state check
passed on the RTL, the synthesized and the final netlist.

3 Clock tree
============

``make clock-report`` on the final database (extracted parasitics),
against ``full-9``'s:

==================================  ================  =================
Figure                              full-9 (final)    full-10 (final)
==================================  ================  =================
core register latency, SS mean      415.0 ps          430.9 ps
core register latency, FF mean      254.2 ps          264.7 ps
spread within a group, SS           42 to 54 ps       81 to 101 ps
spread within a group, FF           --                57 to 73 ps
buffers on the group trees          1,004             662
gate cells on the group trees       --                511
buffer levels to a register         6                 4 to 5 (free),
                                                      3 to 4 and a gate
==================================  ================  =================

The SRAM clock advance on the core register mean, in ps:

============================================  ==========  ==========
SRAM                                          SS          FF
============================================  ==========  ==========
``u_in.u_buffer``                             23.5        14.9
``u_lane0.u_coef.g_pool[0].u_pool``           68.2        39.1
``u_lane0.u_coef.g_pool[1].u_pool``           30.3        19.0
``u_lane0.u_coef.u_order``                    33.3        16.5
``u_lane0.u_ctx.u_context_map``               65.2        39.9
``u_lane0.u_ctx.u_top_row``                   93.5        63.3
``u_lane0.u_rans.u_distribution``             48.2        26.7
``u_lane1.u_coef.g_pool[0].u_pool``           70.8        42.4
``u_lane1.u_coef.g_pool[1].u_pool``           43.3        30.8
``u_lane1.u_coef.u_order``                    35.4        16.8
``u_lane1.u_ctx.u_context_map``               36.6        16.0
``u_lane1.u_ctx.u_top_row``                   93.4        64.9
``u_lane1.u_rans.u_distribution``             56.8        27.7
============================================  ==========  ==========

(write clock of each register file; its read clock lies within 1 ps.)
The register files' top rows come about 35 ps earlier than their target
at FF, since their gates moved up two tree levels, each about 30 ps at
FF; one level would have left them 31 to 37 ps late. The spread within a
group is wider than in ``full-9``: a leaf cell holds 1 to 16 registers
over up to 50 um.

4 Sign-off
==========

``signoff run signoff/NAME.toml -j 6 --out build/signoff/NAME`` for
both grades side by side, without ``--record``, on this build:

.. code-block:: text

   SIGNOFF FAIL nosean_ctd-g900 (not signed off): 25 passed; failed: rtl, slack, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nosean_ctd (not signed off): 25 passed; failed: rtl, slack, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

- ``slack``: hold in shift misses on 2 to 3 endpoints at each corner,
  paths from ``scan_in`` ports to APB scan inputs, worst ``scan_in[38]``
  to ``u_cdc.apb_snapshot_events[0]``: -16.3 ps at SS, -10.2 ps at TT,
  -3.1 ps at FF. The APB registers' shift clock runs through the shift
  step's delay chain and comes later than the core registers' mean, from
  which the port budget counts. The ECO stage repairs shift hold from
  the ports with both corners in one session, which picks another
  reference register than sign-off (the same fault as the func port
  misses of ``full-8``). Func setup and hold pass.
- ``rtl``: the register match of the final netlist against the RTL
  finds 1,873 of 12,955 next states different, 31 of 1,556 macro inputs
  different, and 26 registers on each side without a partner. All lie in
  lane 1 and in the input unit's slots 5 to 7; lane 0 matches. ``equiv``
  (final against synthesized netlist) passes, and so does ``gatesim``,
  the bench on the synthesized and the final netlist. The cause was not
  found in this run.
- ``goals``: every goal is met, and the check fails only because the
  three power rows still stood in ``signoff/pending``; they are removed.
- ``record``: the figures differ from release 1.1's in
  ``runs/signoff.csv``, as a run without ``--record`` must show.

Timing and power from the reports (``report.json``):

==============================  ========================  ========================
Figure                          900 MHz                   800 MHz
==============================  ========================  ========================
setup, func, SS                 +4.9 ps                   +143.9 ps
setup, func, TT / FF            +157.3 / +220.5 ps        +296.3 / +359.5 ps
hold, func, SS / TT / FF        +13.6 / +9.6 / +4.2 ps    +13.6 / +9.6 / +4.2 ps
setup, shift, SS                +287.0 ps                 +287.0 ps
hold, shift, SS / TT / FF       -16.3 / -10.2 / -3.1 ps   -16.3 / -10.2 / -3.1 ps
power                           60.82 mW                  56.21 mW
macro                           39.24 mW                  36.98 mW
sequential                      7.82 mW                   6.97 mW
clock network                   6.24 mW                   5.55 mW
clock + sequential              14.06 mW                  12.52 mW
combinational                   7.52 mW                   6.71 mW
leakage                         1.77 mW                   1.77 mW
IR drop, func                   0.78%                     0.73%
==============================  ========================  ========================

Against release 1.1 (100.06 mW and 91.11 mW), power falls by 39.2% at
900 MHz and 38.3% at 800 MHz; clock and sequential power at 900 MHz
falls from 25.06 to 14.06 mW. The macro figures rest on typical-only
fakeram views that charge every clock edge, and are estimates. The own
IR check in shift gives 1.793% on VDD and 1.880% on VSS of 0.700 V
(13.84 mW, analysed at 1.25 times). The 88 register gates of the RTL
(497 gate cells) clock 6,834 of the 12,868 scan flops (53.1%).

The hand-off views were not written for this trial.
