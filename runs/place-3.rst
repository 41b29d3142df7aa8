===============================
place-3: register-file channels
===============================

The floorplan check failed on the lane memory rows. Two assembly register
files stood face to face one halo apart, so their pin edges had no room
for routing. Timing missed by 10.7 ps on the scheduler's slot select:

.. code-block:: text

   Startpoint: u_lane1.s1_slot[1]
   Endpoint:   u_lane1.u_ctx.block_descriptor / band_used
   slack (VIOLATED)                          -10.7

The register files now stand back to back in the end strips beyond the
orders memory, each pin edge facing a channel of at least 6 um. The
slot-select path shortened with the new layout.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
floorplan check        macro halo   pass
WNS                    -10.7 ps     +11.5 ps
TNS                    -107 ps      0
=====================  ===========  ===========
