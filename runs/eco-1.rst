==============================================
eco-1: hold and slew repair on the routed design
==============================================

The ECO stage ran on the ``route-2`` database, first in func and then in
shift, each step on parasitics extracted from its input in a session of
its own. The func step raised the four shift phase gates from ICGx1 to
ICGx3, for the slew miss of ``full-1``, and repaired setup and hold at SS
and FF. The shift step repaired hold.

The first three func runs stopped in detailed routing on one pin that the
repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane1.u_coef.in_coef_k\[3\]$_DFF_P_/SE does not have access point

Neither rerouting the nets of every cell within 1 um of a changed one,
nor one site of padding beside each new cell, cleared it. The database
before the ECO held a preferred access point on every one of its 268,700
signal pins, this one included. The stage now reruns the step after such
a stop with that pin's net routed again from scratch, and keeps the pin
in a list in the build folder. With net ``net13785`` (the scan enable
leaf of that flop) routed again, the func step routed to zero violations.

.. code-block:: text

   eco func: setup 31.9 ps (TNS 0.0 ps), hold -5.1 ps before repair
   [INFO RSZ-0038] Inserted 7 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco func: 189 nets to route again
   eco shift: setup 270.8 ps (TNS 0.0 ps), hold -24.0 ps before repair
   eco shift: 139 nets to route again

The shift step routed to zero violations at the first attempt. The final
step then filled, extracted and streamed the database, and the sign-off
command judged the result with ``--only slack,electrical,clocks``. Both
failures of ``full-1`` are gone.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row nosean_ctd:electrical: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row nosean_ctd:slack: remove the row

The following table gives the worst slack that the sign-off run reported
in each mode and corner.

============  ====================  ====================
Mode, corner  full-1 setup / hold   eco-1 setup / hold
============  ====================  ====================
func, SS      +31.9 / +24.1 ps      +31.0 / +27.2 ps
func, TT      --                    +235.3 / +14.9 ps
func, FF      -- / -5.1 ps          +328.0 / +5.5 ps
shift, SS     -- / -27.9 ps         +270.9 / +6.5 ps
shift, TT     -- / -12.9 ps         +440.8 / +9.1 ps
shift, FF     -- / -5.1 ps          +536.6 / +6.1 ps
============  ====================  ====================

The worst slew is now 318.5 ps on a data pin against 320 ps, and the
phase gate nets no longer appear. The ECO added 7 repair buffers and 37
hold buffers. The scan shift simulation needed a model of the three-unit
gate, and then passed on the ECO netlist, as did the metrics script (hold
cells 3.91% of cell area). The other checks of the whole run were not
repeated on this layout: the next whole run, made with ``--record``,
judges it in full.
