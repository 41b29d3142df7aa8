=================================================
full-2: whole run from a clean build, recorded
=================================================

``make signoff`` ran from a clean build folder in a fresh checkout of
commit ``a3d705a``: synthesis, floorplan, placement, scan stitching,
clock trees, global and detailed routing, the ECO stage (``eco-2``), the
final step and the GDS, the chain description and the bump feed points,
then ``signoff run signoff/nosean_ctd.toml -j 8 --record`` and the
project's own scripts. Before the sign-off command started, the checkout
was brought to commit ``978e8e1``, which changes only the sign-off
configuration (``[[retimed]]``), the run records and the view scripts,
none of them an input of a flow stage. The flow took 3 h 2 min to the
GDS at 8 threads, a retry of the ECO's func step included, and the
sign-off command 38 min.

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, equiv, grid, placement, lvs,
         parasitics, electrical, slack, corners, gatesim, power, macros, ir, drc,
         routing, mutants, constrained, exceptions, sdc, goals
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   FAIL  crossings    5 of 8 items passed
         fail unlisted/func: 3 crossings with no [[crossing]] entry: u_cdc.apb_blocks[6] (apb_clk)
              to scan_out[19] (core_clk), u_cdc.apb_tokens0[31] (apb_clk) to scan_out[18] (core_clk), ...
         fail synchroniser/u_cdc.apb_control_request: u_cdc.apb_snapshot_ack reaches scan_out[54],
              which is no flip-flop
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 105.34 ps (at most 60), u_in.beat_q[9]$_DFFE_PP_/CLK; 1 of 12836 pins over
   OPEN  rtl          4 of 6 items passed
         fail registers: 1286 of 12943 registers' next states differ from the RTL
         fail macros: 28 of 1556 macro inputs differ from the RTL
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row nosean_ctd:record: remove the row
         note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nosean_ctd (not signed off): 25 passed; failed: crossings, clocks, record; open: rtl

The ``record`` failure only asks for its pending row to go, since the run
wrote ``runs/signoff.csv``. The row is removed and the file committed.

1 Crossings
===========

The crossing list named the APB registers that ended scan chains in
``full-1``. The netlist of this run stitched differently: three chains
ended on other APB registers, whose ``scan_out`` ports are timed against
``core_clk`` in func, and chain 54 ended on ``u_cdc.apb_snapshot_ack``,
the source of a synchronised handshake, which then reached a port as
well as its synchroniser. A list of chain ends cannot follow the stitch,
so the stitcher now moves to the end of each chain the nearest flop that
is clocked by ``core_clk``, is no synchroniser stage and feeds no flop of
the other domain (commit ``4b643f6``). Stitched on this run's placement,
no chain ends on an APB register or a synchroniser source, and the
``scan_out`` entry is removed from the list. The fix has not yet been run
through the whole flow.

2 Clock slew
============

One register, ``u_in.beat_q[9]``, was hung by the tree builder directly on
the level-4 branch net ``clknet_4_2__leaf_core_clk_group[0]``, which
drives twelve leaf buffers from a BUFx12f at (55, 40) um. The register
sits at (86, 4) um, so its clock pin sees 105.3 ps of slew at TT against
ASAP7's 60 ps. It is the same in the clock-tree database, so the tree
builder made it. A step that gives each register on a branch net its own
leaf buffer is next work. The pin's pulse width and every slack pass.

3 Register match
================

The ``rtl`` item is described in ``rtl-1``. On the final netlist the
check gave 1,286 differing next states, close to the 1,287 of the same
RTL on its floorplan database.

4 Figures
=========

The following table gives the worst slack of each mode and corner.

============  ==============  ==============
Mode, corner  Setup           Hold
============  ==============  ==============
func, SS      +12.0 ps        +28.3 ps
func, TT      +275.1 ps       +16.1 ps
func, FF      +338.0 ps       +5.1 ps
shift, SS     +220.6 ps       +5.6 ps
shift, TT     +412.6 ps       +12.3 ps
shift, FF     +522.6 ps       +6.3 ps
============  ==============  ==============

The following table gives the other main figures, from the sign-off
command unless the project's own scripts are named.

=============================================  ====================================
Figure                                         full-2
=============================================  ====================================
synthesized cells                              60,397
placed cells                                   72,244
cell area, taps aside (150 um2)                10,633 um2
utilization (cells, taps, macros over core)    53.6% after routing, 52.11% placed
die                                            269.568 x 168.480 um, 1.600:1
power at the workload (TT)                     90.8 mW, 62.0 mW of it in macros
static IR in func, VDD / VSS (limit 2.4%)      1.39% / 1.43%
static IR in shift, VDD / VSS (limit 3%)       1.82% / 1.64% at 16.8 mW (own script)
worst data slew, SS / FF (limit 320 ps)        296.0 ps / 302.2 ps
worst clock pin slew, TT (limit 60 ps)         105.3 ps, one pin
clock skew, port registers, core_clk SS        44.0 ps (limit 62.5 ps)
shift clock spread at the scan flops           59 to 102 ps by group and corner (own script)
SLVT share of cells                            0.2% of 72,244 cells (own script)
hold cells, share of cell area                 4.26%, 6,209 cells, 452.6 um2 (own script)
wire length, vias                              590,009 um, 840,724
router violations, DRC, LVS                    0, pass, pass
coverage, lines / branches                     99.8% / 99.7%
mutants caught                                 28 of 30, 19 of 20
tokens per 1,000 cycles                        1,981
=============================================  ====================================

5 Own scripts
=============

After the sign-off command, ``make signoff`` ran the project's own
scripts on the same build, and each passed.

.. code-block:: text

   check_floorplan: PASS
   scan_shift: PASS (72 chains, 12825 flops, 362 shifts per group)
   xcheck rtl: PASS (6095 core and 759 APB cycles without an unknown control output, 997 coefficient beats)
   xcheck netlist: PASS (synthesized netlist, the same figures)
   xcheck netlist: PASS (final netlist, the same figures)
   PASS hold_area        6209 hold cells, 452.6 um2, 4.26 % of 10633.0 um2 cell area (under 10 %)
   PASS scan_groups      flops by group 3207 3206 3206 3206, spread 1 (at most 1), 0 on no phase gate
   PASS clock_skew       scan flop clock spread in shift, extracted: ss shift_clk0 76 ps, ss shift_clk1 84 ps,
                         ss shift_clk2 102 ps, ss shift_clk3 78 ps, ff shift_clk0 59 ps, ff shift_clk1 70 ps, ...
   metrics: PASS
   ir_shift: PASS (VDD 1.821 % of 0.700 V, VSS 1.639 % of 0.700 V, total 13.456 mW,
             analysed at 1.25 times (16.820 mW))

The scan shift simulation ran on the final netlist with the chain
description that the run wrote from the final database.

6 Hand-off views
================

``make views`` then wrote the hand-off views of the same build and read
each back, and every readback passed. A few lines of ``readback.txt``
follow.

.. code-block:: text

   gds: top cell nosean_ctd, box 0.000 0.000 269.568 168.480 um as the die, 661792 instances as the
        DEF's components, 13 SRAMs, 160 cells, the stream that sign-off judged
   lef: 505 signal pins (west M4 230, south M5 275), each on its pin-order edge
   lef: 505 pins routed from the edges of a top with the block at 14.4 um, 0 violations
   lib func: 505 ports, clocks apb_pclk, clk; 228 setup, 225 hold, 246 clock-to-output arcs at each corner
   lib shift: 505 ports, clocks test_clk; 74 setup, 72 hold, 246 clock-to-output arcs at each corner
   timing func ss: setup WNS 12.0 ps (sign-off 12.0), TNS 0.0, 0 violators; hold WNS 28.3 ps (sign-off 28.3)
   timing func ff: setup WNS 338.5 ps (sign-off 338.0), TNS 0.0, 0 violators; hold WNS 5.1 ps (sign-off 5.1)
   timing shift ss: setup WNS 220.6 ps (sign-off 220.6), TNS 0.0, 0 violators; hold WNS 5.6 ps (sign-off 5.6)
   timing shift tt: setup WNS 412.5 ps (sign-off 412.5), TNS 0.0, 0 violators; hold WNS 12.6 ps (sign-off 12.3)

The largest difference from the sign-off figures is 0.5 ps, on setup at
TT and FF in func, whose worst paths start at ``coef1_ready``, where
sign-off takes the port budget's reference register at each corner.
``make signoff`` exits with an error because the sign-off command failed.
