=================================================
slew-1: electrical margin in the repair stages
=================================================

After ``eco-1`` the electrical check passed, but the worst slew was
318.5 ps against the Liberty limit of 320 ps at SS, in both modes.

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   _079337_/B                              0.320000    0.318506    0.001494 (MET)

The pin is a load of net ``_011354_``, which the scan flop
``u_in.lane_data_q[66]`` (SDFHx1, the weakest flop drive) drives across
80 um of the input unit, from x = 83 um to x = 166 um, with five loads and
25.2 fF, of which 21.4 fF is wire. The flow's repair stages bar the other
scan flop sizes, so the resizer cannot upsize the driver and must buffer
the net instead. Placement repaired slew and capacitance with a 10%
margin, but global route and the ECO stage repaired them to the limit
itself (``repair_design`` with no margin), on estimated and on the flow's
own extracted parasitics. A net repaired to 319 ps there can pass or fail
at sign-off by the difference between two extractions.

The flow now repairs slew and capacitance 10% inside the limits on
estimated parasitics (placement and global route) and 5% inside them in
the ECO stage, where the parasitics are extracted (``flow/setup.tcl``,
repair margins). The clock trees are built with the tree builder's own
slew repair, and the shift phase gates take the three-unit gate in the
ECO stage.

==========================================  ==============  ==============
Figure                                      eco-1           full-2
==========================================  ==============  ==============
worst data slew at SS, func and shift       318.5 ps        296.0 ps
worst data slew at FF                       307.9 ps        302.2 ps
repair margin, placement / route / ECO      10 / 0 / 0 %    10 / 10 / 5 %
==========================================  ==============  ==============

The whole run ``full-2`` passed the electrical check in both modes at
every corner with at least 17.8 ps to spare. How the new run repaired the
driver of ``eco-1``'s worst net was not traced.
