=================================================
full-3: chain ends and clock leaves
=================================================

``make signoff`` ran from a clean build folder in a fresh checkout of
commit ``fe75ce4``. It was the first whole run with the two fixes for the
open items of ``full-2``: the stitcher ends every chain on a core flop
that no other domain reads (``4b643f6``), and a step after the tree
builder gives every register on a branch net its own leaf buffer
(``fe75ce4``). The pending rows of both items were still in place, so
the sign-off command failed both items only to ask for their rows to go.

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, equiv, grid, lvs,
         parasitics, electrical, corners, slack, power, macros, gatesim, ir, drc,
         mutants, routing, constrained, exceptions, sdc, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   FAIL  crossings    7 of 8 items passed
         fail pending/*: nothing fails under the pending row nosean_ctd:crossings: remove the row
   FAIL  clocks       22 of 23 items passed
         fail pending/*: nothing fails under the pending row nosean_ctd:clocks: remove the row
   OPEN  rtl          4 of 6 items passed
         fail registers: 1287 of 12941 registers' next states differ from the RTL
   SIGNOFF FAIL nosean_ctd (not signed off): 25 passed; failed: crossings, clocks;
         open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

1 Chain ends
============

No chain ended on an APB register or a synchroniser source, so the
crossing check found no unlisted crossing and the synchroniser item
passed.

.. code-block:: text

   unlisted/func | 0 crossings with no [[crossing]] entry
   synchroniser/u_cdc.apb_control_request | 5 crossings

2 Clock leaves
==============

The tree builder again hung two registers directly on level-4 branch
nets (``u_in.lane_data_q[7]`` and ``u_lane1.u_ctx.blocks_to_take[3][4]``),
and the new step moved each to a BUFx4 beside its clock pin. The worst
register clock pin slew fell from 105.3 ps to 32.8 ps at TT. Because
the moved registers now have the same buffer depth as their neighbours,
the skew of the core port registers fell too.

=============================================  ==============  ==============
Figure                                         ``full-2``      ``full-3``
=============================================  ==============  ==============
worst clock pin slew, TT (limit 60 ps)         105.3 ps        32.8 ps
registers given a leaf buffer                  --              2
port register skew, core_clk SS (62.5 ps)      44.0 ps         30.1 ps
setup, func SS                                 +12.0 ps        +14.5 ps
hold, func SS / FF                             +28.3 / +5.1    +19.5 / +4.8
hold, shift SS / FF                            +5.6 / +6.3     +5.8 / +7.7
worst data slew, SS (limit 320 ps)             296.0 ps        298.7 ps
static IR in func, VDD / VSS (limit 2.4%)      1.39% / 1.43%   1.40% / 1.43%
cell area                                      10,633 um2      10,615 um2
=============================================  ==============  ==============

3 Register match
================

The ``rtl`` item gave 1,287 differing next states, as on the floorplan
database of the same RTL. Its cause was found in ``rtl-2`` meanwhile,
and the fix was taken through the whole flow in ``full-4``, which was
started before this run finished. The own scripts ran on this build
after the sign-off command and passed: the scan shift simulation through
72 chains, the four-state checks, the metrics (hold cells 4.12% of cell
area) and the shift IR (1.66% VDD, 1.68% VSS). The views step was
stopped, since ``full-4`` replaced this build.
