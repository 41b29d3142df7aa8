=================================================
eco-2: ECO stage of the whole run full-2
=================================================

The ECO stage ran on the routed database of ``full-2``, first in func and
then in shift, each step on parasitics extracted from its input. With the
5% electrical margin of ``slew-1`` the func step buffered four nets for
slew, repaired the one setup miss at SS and ten hold misses, and the
shift step repaired 16 hold misses.

.. code-block:: text

   eco func: setup -13.2 ps (TNS -13.2 ps), hold 1.6 ps before repair
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco shift: setup 220.7 ps (TNS 0.0 ps), hold -41.8 ps before repair
   [INFO RSZ-0032] Inserted 18 hold buffers.

The first func attempt stopped in detailed routing on a pin that the ECO
had not touched, as in ``eco-1``:

.. code-block:: text

   eco: attempt 1 stopped on u_lane0.u_ctx.position\[0\]\[1\]$_SDFFCE_PN0P_/SI
   eco func: net _003049_ of u_lane0.u_ctx.position\[0\]\[1\]$_SDFFCE_PN0P_/SI is routed again
   [INFO DRT-0199]   Number of violations = 0.

The cell of that pin and every cell within 3 um of it sit in the same
place, with the same master, before and after the func step (both
databases compared), and the net of the pin was not among the changed
nets. The router lost the access point of an unchanged pin on the routed
database, which the incremental detailed router of this OpenROAD does on
nets it has not been asked to route. Routing that one net again from
scratch gave it an access point, and the step routed to zero violations.
The stage keeps its retry for this reason.

The slack that each step prints after routing comes from global-route
estimates of the new wires and is not a sign-off figure. The figures of
the finished layout are those of the sign-off run in ``full-2``.
