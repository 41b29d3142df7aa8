=======================
cts-0: trial clock tree
=======================

A trial clock tree on the ``place-5`` database, with propagated clocks and
hold repair at both corners, gave +2.4 ps of setup slack and +10 ps of hold
slack, with 3,755 hold buffers (1.2% of cell area). Utilization rose to
54.0%.

The SRAM clock pins arrived between 250 and 669 ps, against about 460 ps at
the registers, so the tree did not give the planned advance of the SRAM
clocks (finding R9). An earlier trial failed only on the bound of
``rst_n``: its input delay counts from the mean clock arrival (about
640 ps), so a bound of one period could not hold, and the reset bounds
were raised to two periods with the reason written in the SDC.

Not run here: routing, the SRAM clock advance and the per-group trees.
