============================================
route-1: first routing attempt
============================================

Global routing of the ``cts-1`` database finished with no overflow on any
layer (19% of the routing resource used, 727,620 um of wire), and timing
after repair at global-route parasitics was:

.. code-block:: text

   Total          5279687       1007171           19.08%             0 /  0 /  0
   global route: setup 14.0 ps (TNS 0.0 ps), hold 10.3 ps after repair

The first detailed routing stopped on pin access of the distribution
tables, which lie on their side:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lane1.u_rans.u_distribution.u_macro/rd_out[0] (fakeram7_2048x39).

On a macro lying on its side the power grid crosses the macro's M4
stripes with M6 straps through stacked vias, and the first strap pair
stood 0.5 um from the pin edge, so stacked vias landed beside the signal
pins and left them no access point. The first strap pair now stands 1 um
in from the macro's edge, and the flow was rebuilt from the floorplan. The second
detailed routing passed pin access and stopped at 20% of its first pass,
on a net between an SRAM clock tap and its macro:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_tap_net_2 in worker of routeBox ( 215460 143640 ) ( 219450 147630 ).

So there is no DRC count, no final database and no whole sign-off run
yet.
