=====================================
grid-1: power grid pitches for IR
=====================================

The shift IR script had read 3.41% on VDD and 3.60% on VSS before
routing, against 3%, and the functional drop had not been measured. A
functional probe was run on the placed database of commit ``7139ecc``'s
flow, with the grid solver and feed points of ``tests/ir_shift``, typical
Liberty, placement parasitics, the timer's default activity (0.1 at the
inputs, propagated) at 800 MHz, and the macros at the specification's
3.0 mW and 1.0 mW. It found 59.0 mW in all, about 1.8 W/mm2 over the core,
and the following drop.

.. code-block:: text

   IR power: cells 42.019 mW, 13 macros, total 59.019 mW, analysed at 1.00 times
   IR FAIL VDD 3.677 % of 0.700 V, 25.74 mV at _061738_, fed at 60 points
   IR FAIL VSS 3.030 % of 0.700 V, 21.21 mV at _061732_, fed at 120 points

The probe was repeated with the resistance of one tier of the grid set
near zero each time, which gave the share of each tier.

=====================  ==========
Tier without loss      VDD drop
=====================  ==========
none                   3.68%
M1 and M2 rails        1.85%
M5, M6 and M7          1.69%
M8 and M9              2.35%
=====================  ==========

Every tier carries over a third of the drop, so all three were changed.
M5 straps went from 5.4 to 2.7 um, which shortens each rail run to the
nearest via stack. M7 pairs went from 21.6 to 10.8 um and the M8 and M9
pairs from 12.5 to 6.4 um. The denser M9 also puts both nets under every
pad, where VDD had found half as many feed points as VSS. The grid was
rebuilt on the same placement and probed again.

=====================================  ==========  ==========
Grid                                   VDD         VSS
=====================================  ==========  ==========
stock pitches                          3.68%       3.03%
M7, M8 and M9 denser, M5 at 5.4 um     2.38%       2.10%
all three tiers denser                 1.46%       1.45%
=====================================  ==========  ==========

The last grid is in ``flow/pdn.tcl``. The probe is an estimate: the clock
trees were not built, and its activity is not the workload's. The
sign-off IR check and the shift IR script on the routed design are the
measures. The denser M5 straps take about 17% of the M5 tracks, which
global routing must show it can spare.
