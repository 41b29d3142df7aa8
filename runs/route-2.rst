=============================================
route-2: detailed routing to zero violations
=============================================

The third routing attempt ran on the ``place-6`` global routes, with two
fixes for the stops of ``route-1``.

* The macros that lie on their side have every signal pin as a 24 nm
  square of M4 inside an M4 obstruction over the whole macro. M4 runs
  east-west, so on a macro turned by 90 degrees each pin can be reached
  only by a via from M5, whose M4 enclosure is wider than the pin. The
  flow reads copies of these LEFs in which each pin is a 216 x 94 nm M4
  stub that holds a whole via on an M5 track, with the obstruction and
  the supply stripes starting 264 nm in. The sign-off configuration names
  the same copies.
* The upright register files have their pins on every third M4 track.
  Placed on an arbitrary row, the pins of some lay between tracks, and the
  net between an SRAM clock tap and its register file found no path
  (DRT-0255 on ``sram_clock_tap_net_2``). The floorplan now moves each
  upright register file to the nearest row on which its pins lie on M4
  tracks.

Pin access passed, and the router converged in 57 minutes at 8 threads
(64 minutes for the step), with peak memory of 16.1 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25473.      (first pass)
   violations after each later pass: 3665, 2443, 70, 11, 11, 0
   Total wire length = 591248 um.
   Total number of vias = 838871.
   [INFO ANT-0002] Found 0 net violations.

=====================  ==========  ==========
Figure                 route-1     route-2
=====================  ==========  ==========
pin access             DRT-0073    passed
router violations      --          0
wire length            --          591,248 um
=====================  ==========  ==========

The ASAP7 technology LEF has no antenna rules, so the antenna check finds
nothing by construction. Timing, the ECO stage and the sign-off run on
this database are recorded separately.
