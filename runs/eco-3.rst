=================================================
eco-3: ECO stage again on full-4, select net lifted
=================================================

The ECO stage of commit ``d25c2e9`` ran again on the routed database of
``full-4`` (its stages through detailed routing, built at ``51a7f43``),
and the rest of the ``signoff`` target followed in the same checkout,
brought to commit ``2f3e97b`` (records and an empty pending list only;
no flow file differs from ``d25c2e9``). It ran at 7 threads beside the
whole run ``full-5``. This run is not a clean build and is not the
sign-off of the block; it tells whether the ECO change closes the one
miss of ``full-4`` before ``full-5`` reaches the sign-off command.

The func step now repairs with the case analysis of ``scan_en`` and
``test_mode`` lifted, as placement does. It found one more slew net than
the ``full-4`` ECO did, the ``test_mode`` select net of the clock
multiplexers:

.. code-block:: text

   full-4:  [INFO RSZ-0034] Found 2 slew violations.
            [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   eco-3:   [INFO RSZ-0034] Found 3 slew violations.
            [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
            [INFO RSZ-0032] Inserted 5 hold buffers.
   eco-3:   eco func: net net13926 of u_lane0.u_coef.resolve_event\[20\]$_DFFE_PN_/SE is routed again
            eco shift: [INFO RSZ-0032] Inserted 6 hold buffers.

The func step needed the routing retry of ``eco-2`` once, on the same
pin as in ``full-4``.

The sign-off command on this build:

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, coverage, crossings, equiv,
         lvs, electrical, parasitics, slack, corners, power, grid, rtl, gatesim,
         macros, ir, routing, drc, mutants, exceptions, constrained, clocks, sdc, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record (reasons as in full-4)
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst _086078_/A2 0.3011 ns (at most 0.32)
         slew/shift/SS: 0 pins over; worst _086078_/A2 0.3011 ns (at most 0.32)
         capacitance/func/FF: 0 pins over; worst _082577_/Y 15.95 fF (at most 23.04)
   SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
         faults, record

The worst data slew fell from 321.7 ps to 301.1 ps at SS, 5.9% under
the limit, and no pin of the select net is the worst any more. Setup at
func SS stayed at +40.6 ps and hold at func FF was +4.3 ps (``full-4``:
+40.2 and +5.5 ps). The own scripts passed on this build (scan shift
through 72 chains, four-state check on the final netlist, metrics with hold cells at
4.08%, IR in shift 1.55% VDD and 1.60% VSS).

The verdict of the block comes from the clean whole run ``full-5``.
