==========================================
place-5: clean rebuild with 72 scan chains
==========================================

The scan ports were widened to 72 bits (``synth-1``) and the flow was
rebuilt from a clean folder. The report of the placed database:

.. code-block:: text

   setup WNS        -0.5 ps
   setup TNS        -0.5 ps
   cells           64977 (taps 5145 apart)
   flops           12845 (scan 12834)
   Vt share         LVT 99.2 %, RVT 0.8 %, SLVT 0.0 % (at most 35)
   cell area     10107.9 um2 (taps included)
   macro area    12953.7 um2
   utilization      52.1 %

The worst path is still the multiply-add of cycle 3, now 0.5 ps short with
ideal clocks. The floorplan check passed all ten items, and the early
sign-off run passed every constraint and tap check in both modes. The core
is 266.112 x 166.320 um and the die 269.568 x 168.480 um.

Not run here: global routing, so there is no overflow figure.
