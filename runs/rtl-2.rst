=================================================
rtl-2: merged equal registers
=================================================

After ``rtl-1`` the sign-off check ``rtl`` still found 1,286 of 12,943
next states that differ from the RTL in ``full-2``. Its ``points.txt``
gave 790 unmatched registers, 496 that differ and 92 registers only in
the final netlist, mostly in lane 0 (the context unit's descriptors, the
lane's ``blocks_left``, the coefficient queue entries of both lanes).

Synthesis was run again with Yosys's ``debug`` on, which prints the
messages that ``opt_merge`` otherwise keeps quiet. They list 43 register
bits that were merged into an equal register, each inside one lane or
inside the input unit, none across lanes.

.. code-block:: text

   Redirecting output \Q: \u_in.read_code_q [0] = \u_in.read_address_q [3]
   Redirecting output \Q: \u_in.read_address_q [6] = \u_in.read_code_q [3]
   Redirecting output \Q: \u_lane0.u_coef.in_open_slot = \u_lane0.u_coef.in_cut_slot
   Redirecting output \Q: \u_lane0.u_ctx.s4_context_after [11] = \u_lane0.u_ctx.s4_descriptor_q [16]
   Redirecting output \Q: \u_lane1.u_ctx.s4_descriptor_q [16] = \u_lane1.u_ctx.s4_context_after [11]

The check pairs flops with RTL registers by name, so a merged copy had
no partner, and the registers that read it were dropped from the
pairing too, although a flop of exactly their name was in the netlist.
In the run without ``[[retimed]]`` the check printed, for example:

.. code-block:: text

   differs registers u_in.fetch_code_q
   only in the final netlist: u_in.fetch_code_q[0]
   only in the RTL: u_in.fetch_code_q[1]
   only in the final netlist: u_lane0.round_robin[0]
   only in the RTL: u_lane0.round_robin[0]

Every register that those feed then counted as unmatched or different.
The 44 constant bits that synthesis removes (such as bit 2 of a slot
number at ``GROUPS`` = 4) were no problem, since the check proves them
constant.

Synthesis now sets ``keep`` on every register before generic synthesis,
so equal registers stay apart, and the ``[[retimed]]`` table is removed
because its reason no longer holds. The constant bits are still removed.
Each step was judged by ``signoff run --only rtl`` on the floorplan
database of the synthesized netlist, as in ``rtl-1``.

=====================================  =====================================  =====================
Synthesis and configuration            Next states                            Macro inputs differ
=====================================  =====================================  =====================
``full-2`` (final netlist)             1,286 of 12,943 differ                 28 of 1,556
``[[retimed]]`` removed                2,409 of 12,928 differ                 38 of 1,556
registers kept, ``[[retimed]]`` gone   12,944 of 12,998 proved, 54 random     0 of 1,556
=====================================  =====================================  =====================

The 54 next states left to the check's random runs are the Booth-encoded
multiply-add bits of the rANS units (``s4_product``), and the random runs
found no difference. With the table put back the check passed as well.

The following table gives the cost, from the synthesized netlist.

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
flops                   12,830      12,873
synthesized cells       60,397      60,570
cell area               21,328 um2  21,350 um2
======================  ==========  ==========

The extra flops are exactly the 43 merged bits, each an RTL register
that something reads. On the new synthesized netlist the sign-off bench
(17 of 17 items, 1,981 tokens per 1,000 cycles), ``equiv`` (6 of 6) and
``gatesim`` (24 of 24) passed. The ``structure`` check on a floorplan
database fails on its 72 unconnected scan ports both before and after
the change, because scan chains are stitched after global placement.
The change was then taken through the whole flow in ``full-4``, where
the check passed on the final netlist with the same 54 points on random
runs.
