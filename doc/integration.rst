========================================
Nosean-CTD integration notes
========================================

1 Block in the chip
===================

Nosean-CTD sits between the producer, which parses the JPEG XL frame and
sends section records, and the dequantizer, which takes the decoded
varblocks. It is one flat hard block of 269.568 x 168.480 um with signal
pins on its south and west edges, routed on M1 to M7, with its power grid
on M8 and M9 fed from bumps over the block. These notes give what the
chip needs at the boundary. Behaviour at the ports is given by the
interface specification and the design by the specification.

2 Clocks
========

The three clocks are asynchronous to one another and need no phase
relation at the boundary, as the following table gives. Each release
from 1.1 is one layout signed off in two speed grades:
``nosean_ctd-g900`` allows a core clock of up to 900 MHz (1,111 ps) and ``nosean_ctd`` up to
800 MHz (1,250 ps), each with the port budgets of Section 4, which do
not scale with the period. The Liberty and SDC views of each grade are
in a folder of their own (Section 8).

==============  ===========  =============  ======  ==================================================
Port            SDC name     Frequency      Mode    Source and conditions
==============  ===========  =============  ======  ==================================================
``clk``         core_clk     up to 900 MHz  func    core clock; stopped, or held low, in shift
``apb_pclk``    apb_clk      up to 100 MHz  func    APB clock of the system bus; stopped in shift;
                                                    may stop in func when no access or ``CONTROL``
                                                    write is in progress, while decoding goes on
``test_clk``    test_clk     400 MHz        shift   tester clock; held low in func
==============  ===========  =============  ======  ==================================================

The four shift clocks ``shift_clk0`` to ``shift_clk3`` are made inside
the block from ``test_clk`` and need nothing at the boundary. Port
budgets count from the mean clock arrival at the block's registers, so
the chip's timing must add the block's insertion delay, which the
Liberty views carry, to its own clock latency at the pin.
``test_mode`` is static. It is changed only while every clock is
stopped.

The core clock is gated inside the block. Of the 13,010 scan flops,
6,962 are clocked through 89 clock gates by their load enables (528 gate
cells in the release 1.4 layout, each gate split into copies at the leaf
level of the tree), and the two clock pins of each 128x64 register file
through a gate by its read or write enable. The gates need nothing at the
boundary. ``scan_en`` is the test enable of every register gate, so in
shift all of them are open, and the register files' clocks stop while
``test_mode`` is 1. The Liberty views carry the clock arrival through the
gates.

3 Resets
========

Each reset may be asserted at any time and in any order, with or without
its clock running, and is released through a two-stage synchronizer in
its own domain. ``rst_n`` must be held low for at least two ``clk``
cycles and ``apb_presetn`` for at least two ``apb_pclk`` cycles with the
clock running, so that the synchronous resets behind the synchronizers
take effect. Each port holds off its first transfer with its ready low.
Counting rising edges of its own clock from the rise of its reset port,
the section port takes its first beat at edge 5 and a pass record header,
which producer rule 4 puts first, at edge 9 (interface specification,
Section 3.2). At the APB port the first access is taken at edge 5 if
``rst_n`` is low when ``apb_presetn`` rises, and otherwise by the latest
of edges 8, ``5 + floor(4 x Tclk / Tpclk)`` and
``7 + floor(3 x Tclk / Tpclk)``, where ``Tclk`` and ``Tpclk`` are the
periods of ``clk`` and ``apb_pclk`` (interface specification, Section 5).
At the planned clocks the bound is edge 8. After a core reset the
producer restarts at a pass record. A reset of one domain alone is
allowed (interface specification, Section 6).

At power-up, the following order is sufficient.

1. ``test_mode`` and ``scan_en`` at 0, ``test_clk`` low.
2. ``rst_n`` and ``apb_presetn`` low, then ``clk`` and ``apb_pclk``
   running for at least two cycles each.
3. Both resets high, in either order.
4. After two cycles of each clock, APB accesses and the section stream
   may start.

4 Port timing
=============

In func the ports are timed as the following table gives, each against
its own clock. Every port is registered at a flop near its pin, and the
budgets are the specification's.

==================================================  =========  ===========  ============
Ports                                               Clock      Input delay  Output delay
==================================================  =========  ===========  ============
``sec_valid``, ``sec_data``, ``sec_req_ready``      core_clk   500 ps       --
``sec_ready``, ``sec_req_valid``, ``sec_req_slot``  core_clk   --           500 ps
``sec_req_desc``                                    core_clk   --           500 ps
``coefN_ready``                                     core_clk   560 ps       --
``coefN_valid``, ``coefN_hdr``, ``coefN_last``,     core_clk   --           560 ps
``coefN_data``
``rst_n``                                           core_clk   500 ps       --
``apb_*`` inputs, ``apb_presetn``                   apb_clk    5.5 ns       --
``apb_prdata``, ``apb_pready``, ``apb_pslverr``     apb_clk    --           5.5 ns
==================================================  =========  ===========  ============

Hold is checked with a minimum delay of 0 at every port. The SDC views
assume a ``BUFx2`` driver at each input and 4 fF on each output.

In shift each ``scan_in`` bit is budgeted 5 ns of input delay and each
``scan_out`` bit 5 ns of output delay, against the shift clock of its
chain's group, which rises on every fourth ``test_clk`` edge.
``scan_en`` is taken at every rising ``test_clk`` edge by the phase
generator and the enables of the phase gates, and is budgeted half a
``test_clk`` period of input delay. The tester must therefore change it
only between a rising ``test_clk`` edge and the falling edge after it,
which gives the setup and hold in the following table. ``test_mode`` is
held by case analysis.

=========  =======  =========================================
Parameter  Value    Reference
=========  =======  =========================================
Setup      1.25 ns  before the rising ``test_clk`` edge
Hold       0 ns     after the rising ``test_clk`` edge
=========  =======  =========================================

5 Test sequence
===============

The scan chains are described in ``nosean_ctd.scan``. Chains 0 to 17
shift with group 0, 18 to 35 with group 1, 36 to 53 with group 2 and 54
to 71 with group 3. Every chain inverts, because ASAP7's scan flop has
only an inverting output. A pattern is applied as follows.

1. Stop ``clk`` and ``apb_pclk``, and set ``test_mode`` to 1 with
   ``scan_en`` at 0. The SRAMs are then idle and the resets inactive.
2. Run ``test_clk``. No group is clocked while ``scan_en`` is 0.
3. Raise ``scan_en`` between a rising ``test_clk`` edge and the falling
   edge after it (Section 4), with the first bit of every chain on
   ``scan_in``.
4. The first four rising ``test_clk`` edges clock no group, so that the
   scan-enable tree settles. Group 0 is clocked by the fifth edge, group
   1 by the sixth, group 2 by the seventh and group 3 by the eighth, and
   each group again on every fourth edge after that.
5. Present a chain's next bit after its group's edge and before the same
   group's next edge. The longest chain holds 181 flops, so loading every
   chain takes 4 + 4 x 181 = 728 ``test_clk`` cycles.
6. Lower ``scan_en`` in the same way. For capture, set ``test_mode`` to 0
   and give one or more ``clk`` pulses.
7. Unload as in steps 1 to 5. The bit at ``scan_out`` of a chain after
   its group's edge ``k`` is the complement of the bit that entered
   ``scan_in`` one chain length earlier, or, for the first ``length``
   edges, the complement of the captured state of the chain's flops from
   its last flop backwards.

The project's scan shift simulation runs exactly this sequence on the
final netlist through all 72 chains.

6 Supply, bumps and IR drop
===========================

The block has one supply, VDD at 0.7 V nominal and VSS, with no level
shifters or isolation. Its grid ends in M9 straps 1.6 um wide on a 6.4 um
pitch, and it is fed from bumps on a 50 um square pitch over the block,
VDD and VSS alternating in a checkerboard. The feed points that the IR
analysis assumes, on the M9 straps under each bump, are given in
``signoff/nosean_ctd.bumps.toml``. The chip's bump map must put a bump of
the same rail at each of those places.

The IR limit is 3% of the supply per rail at 1.25 times the power of
the sustained workload, and of a shift pattern toggling half the scan
flops. The block's own drop, from the bumps to the cells, is given in
the following table for run ``full-17``, the build of release 1.4 (func
from the sign-off runs of both grades, shift from the project's own
script on the same build).

======  ===================================  ======     ======     =============
Mode    Power                                VDD        VSS        Limit
======  ===================================  ======     ======     =============
func    61.1 mW, sustained workload,         0.75%      1.33%      2.4% at 1.0 x
        900 MHz
func    56.4 mW, sustained workload,         0.68%      1.19%      2.4% at 1.0 x
        800 MHz
shift   17.5 mW, 1.25 x half the flops       2.06%      1.91%      3% at 1.25 x
======  ===================================  ======     ======     =============

The analysis takes the bumps as ideal sources, so the drop of the
package and the bumps themselves is not included. At 1.25 times the
900 MHz workload power the block's own drop in func is about 1.66%
(VSS), which leaves 1.3% of the supply for the package and bumps within
the 3% limit, and in shift 2.06% (VDD), which leaves 0.9%. The chip must
keep its share within that.

The block's power on the sustained workload, at TT, from the sign-off
runs of ``full-17`` in both grades, is given in the following table.

==================  ===========  ===========
Group (mW)          900 MHz      800 MHz
==================  ===========  ===========
total               61.06        56.43
macro               39.22        36.96
sequential          7.96         7.09
clock network       6.48         5.77
combinational       7.41         6.61
leakage (within)    1.77         1.77
==================  ===========  ===========

Registers that load in few cycles and each register file's read and
write clocks stop in the cycles that do not use them (Section 2). The
macro figures rest on typical-only fakeram views that charge every
clock edge, so they, and every total, are estimates.

7 Pin order
===========

The pins are placed by the floorplan script from ``pin_order.cfg``, the
dequantizer's port order on the south edge, west to east, and the APB and
test order on the west edge, north to south. Buses run from bit 0. The
following table gives the pins as placed, with the position of the pin
centres along the edge, from the die's south-west corner.

======  ==================  =====  =====  ====================
Edge    Port                Bits   Layer  Position (um)
======  ==================  =====  =====  ====================
south   ``coef0_valid``     1      M5     2.748
south   ``coef0_ready``     1      M5     3.708
south   ``coef0_hdr``       1      M5     4.668
south   ``coef0_last``      1      M5     5.628
south   ``coef0_data``      64     M5     6.588 to 67.068
south   ``sec_valid``       1      M5     68.028
south   ``sec_ready``       1      M5     68.988
south   ``sec_data``        128    M5     69.948 to 191.868
south   ``sec_req_valid``   1      M5     192.828
south   ``sec_req_ready``   1      M5     193.788
south   ``sec_req_slot``    4      M5     194.748 to 197.628
south   ``sec_req_desc``    1      M5     198.588
south   ``clk``             1      M5     199.548
south   ``rst_n``           1      M5     200.508
south   ``coef1_valid``     1      M5     201.468
south   ``coef1_ready``     1      M5     202.428
south   ``coef1_hdr``       1      M5     203.388
south   ``coef1_last``      1      M5     204.348
south   ``coef1_data``      64     M5     205.308 to 265.788
west    ``apb_pclk``        1      M4     166.380
west    ``apb_presetn``     1      M4     165.708
west    ``apb_psel``        1      M4     165.036
west    ``apb_penable``     1      M4     164.364
west    ``apb_pwrite``      1      M4     163.692
west    ``apb_paddr``       12     M4     163.020 to 155.628
west    ``apb_pwdata``      32     M4     154.956 to 134.124
west    ``apb_prdata``      32     M4     133.452 to 112.620
west    ``apb_pready``      1      M4     111.948
west    ``apb_pslverr``     1      M4     111.276
west    ``test_clk``        1      M4     110.604
west    ``test_mode``       1      M4     109.932
west    ``scan_en``         1      M4     109.260
west    ``scan_in``         72     M4     108.588 to 60.876
west    ``scan_out``        72     M4     60.204 to 12.492
======  ==================  =====  =====  ====================

8 Views
=======

``make views`` builds the hand-off views from the final database into
``build/nosean_ctd-g900/handoff`` and reads each back once with the tool
that consumes it. The following table lists them. The views that depend
on the core clock (the func SDC, the func Liberty and timing reports,
and the func IR reports) are written for each grade, in the folders
``nosean_ctd-g900/`` (900 MHz) and ``nosean_ctd/`` (800 MHz) there, and
each is read back against that grade's sign-off run. Each Liberty view
is written in a session with its one corner loaded. Each view was made
and read back in run ``full-17``, the signed-off build of release 1.4.

===========================================  ==========================================================
File                                         Contents
===========================================  ==========================================================
``nosean_ctd.gds``                           the stream that sign-off judged
``nosean_ctd.lef``                           abstract with every pin on its edge and layer, M1 to M9
                                             obstructed over the outline, supply straps as M9 pins
``nosean_ctd_<mode>_<corner>.lib``           timing models of ``func`` and ``shift`` at SS, TT and FF
``nosean_ctd.v``                             final netlist, fill and taps included
``nosean_ctd_all_corners.spef``              parasitics of the final layout, one set for every corner
``nosean_ctd_<mode>.sdc``                    constraints of each mode as timed on the final layout
``nosean_ctd_<mode>_<corner>_timing.rpt``    worst paths, setup and hold summaries, clock skew and
                                             latency
``nosean_ctd_func_ir_VDD.log``, ``VSS``      static IR in func, from the sign-off run
``nosean_ctd_shift_ir.log``                  static IR in shift, from the project's own analysis
``nosean_ctd.scan``                          scan chain description
``pin_order.cfg``                            pin order
``readback.txt``                             a line from each readback
===========================================  ==========================================================

The LEF's pins lie on the block's M4 and M5 tracks. The block must
therefore be placed with its origin on a 2.88 um grid in both
directions. At other offsets the router found no access point on any pin.

The SDC views stand alone, without the scripts that the committed
constraints source. The timing models are written without the port
driving cells, which would otherwise count into every arc from a clock
port. The shift model is timed from ``test_clk``, since the model cannot
hold the four phase clocks. Each scan arc keeps its group's clock delay,
and the group's ``test_clk`` edge is given by Section 5.

The shift SDC view also sets case analysis 0 on the test
enable of each register clock gate and cuts the check on each gate's
enable. In shift ``scan_en`` holds every register gate open, and OpenSTA
passes no clock edge through a gate whose test enable is held at 1, so
the registers behind the gates would otherwise go untimed. The two
statements time each open gate as the clock path that it is.

9 Known limits
==============

The block has the following limits, each also open against the
requirements where it departs from them.

* The distribution precision is 9 bits, not JPEG XL's 12. A 12-bit alias
  entry needs 48 bits and the distribution memory holds 39, so each entry
  is 36 bits at 9-bit precision (design review, R11). A stream producer
  must therefore code every AC group with distributions quantized to 9
  bits, and cannot pass through the ANS streams of a JPEG XL file coded
  at 12 bits. Those must be decoded and coded again before they reach the
  block.
* ``GROUPS`` is at most 5, because the 128x64 top-row memory holds 24
  words for each slot (design review, R12). The block is built at 4.
* The SRAM views are typical-only fakeram models, so every timing and
  power figure that involves a macro is an estimate.
* The block has 55,548 cells after synthesis against the planned
  47,000, and 72 scan chains of 180 or 181 flops against the planned 32,
  since 13,010 scan flops do not fit 32 chains of 200.
* Hold slack inside the block is small: +4.3 ps in func at FF and
  +5.7 ps in shift at FF in run ``full-17``. That is all the margin the
  block leaves for a difference between its timing alone and the chip's
  flat timing of it.

10 Releases
===========

The following table lists the releases. Each was built by ``make
signoff`` from an empty build folder at the commit given, and passed the
sign-off command's release bars on that build.

=======  ==========  ===========  =======  ===================================================
Release  Tag         Built from   Run      Change from the release before
=======  ==========  ===========  =======  ===================================================
1.0      ``v1.0``    ``2f3e97b``  full-5   first release
1.0.1    ``v1.0.1``  ``07f61f9``  full-6   The ECO stage routes again only the nets on changed
                                           cells and the nets joined to a pin away from its
                                           access points near them, with no retry, so that a
                                           rebuild on another layout no longer stops on
                                           DRT-1231. RTL, constraints, pins and outline are
                                           unchanged.
1.1      ``v1.1``    ``7560de1``  full-9   A 900 MHz grade on one new layout, built with the
                                           core clock at 1,111 ps and signed off at 900 and
                                           800 MHz. The func SDC takes its period from each
                                           grade's configuration. The route stage fails on
                                           any violation of the router's own check on the
                                           whole die. The ECO stage's func hold repair leaves
                                           input-port hold to sign-off. The floorplan and
                                           the clock taps take the SRAMs in name order. The
                                           func views are written per grade. RTL, shift
                                           constraints, pins and outline are unchanged.
1.2      ``v1.2``    ``f813bbd``  full-12  Clock gating of the core registers and of the
                                           register files' clocks (Section 2): 39% less power
                                           at 900 MHz and 38% at 800 MHz. The tree step builds
                                           the leaf level of gate copies and leaf buffers
                                           itself. Synthesis keeps register arrays as words of
                                           their own, and the ECO stage reads the SPEF before
                                           the SDC. The shift SDC view opens the register
                                           gates. Function, shift constraints, pins and
                                           outline are unchanged.
1.3      ``v1.3``    ``7b6aff1``  full-15  Pass and table headers wait at the port until the
                                           lanes are idle, aborts wait for words in flight,
                                           orphan records are judged against accepted
                                           requests, status copies survive an APB reset and
                                           see the core reset two APB stages late, and
                                           ``scan_en`` is timed in shift.
1.4      ``v1.4``    ``fc2dbe5``  full-17  The status snapshot's held words keep their value
                                           through a core reset, and the APB side of its
                                           handshake resets from the synchronized core
                                           reset, so no capture meets a change. Pins and
                                           outline are unchanged.
=======  ==========  ===========  =======  ===================================================

Each release has a layout of its own. The views and figures of
Sections 2, 5, 6, 8 and 9 are those of release 1.4.

