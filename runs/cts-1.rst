============================================
cts-1: group trees, SRAM taps and shift hold
============================================

After scan stitching (72 chains, groups of 3,209, 3,209, 3,208 and 3,208
flops), the clock script built the four core group trees, the APB trees and
the shift clocks, tapped each SRAM clock pin ahead of its tree's registers,
and repaired timing at both corners. The project's clock report gives, at
placement parasitics:

.. code-block:: text

   corner clock     tree    sinks      min     mean      max   spread
   ss     core_clk  all     12672    363.3    435.6    477.7    114.4
   ff     core_clk  all     12672    201.0    262.8    305.0    103.9
   SRAM u_lane0.u_rans.u_distribution   ss 371.4 (advance 64.1)   ff 225.6 (advance 37.2)

Most SRAMs arrive 24 to 37 ps before the register mean at FF, near the
29 ps that finding R9 set; the top-row memories arrive only 7 to 16 ps
early.

In shift, the hold check first failed by 519 ps on 754 endpoints: the APB
group trees are much shorter than the core ones (300 to 400 ps against
430 to 740 ps), so a chain link between domains of one group launched
early. The shift-hold step now delays each APB group clock to its core
group's latency and then repairs the rest.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
shift hold, worst      -519.4 ps   +15.0 ps
functional hold        --          +10.3 ps
hold buffers           --          5,342
=====================  ==========  ==========
