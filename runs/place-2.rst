======================================
place-2: outline growth and tie fanout
======================================

With the multiply-add mapped to a Booth tree, setup passed (+5.9 ps), but
the placed utilization was 53.2%, above the 52% target, because taps, port
buffers and repair add cells after the outline is sized. The single tie
cell of each kind also drove hundreds of pins, with slews of 2.7 to 5.5 ns.

The floorplan script now sizes the core for the synthesized area plus 6%,
with flops counted at the size of their scan twins, and the placement
step runs ``repair_tie_fanout``.

=====================  =========  =========
Figure                 Before     After
=====================  =========  =========
utilization            53.2%      52.0%
worst tie slew         5.5 ns     within limits
WNS                    +5.9 ps    -10.7 ps
=====================  =========  =========
