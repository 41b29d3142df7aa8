=================================================
full-14: five-unit gate copies, stopped in the tree
=================================================

``make signoff`` ran from an empty build folder in a fresh clone of
commit ``5463a64`` at the pinned eight threads. It carried the fixes of
``full-13``: the peek copy's gate enabled from ``sec_ready_q``, the gate
copies on the five-unit gate (``ICGx5``) against the clock slew miss,
and snapshots taken again in core reset. The tree step stopped in its
hold repair, 13 minutes into the run:

.. code-block:: text

   [INFO RSZ-0046] Found 7599 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -125.187 | -36471.633 | u_lane0.u_coef.table_desc[5][2]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10035 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The same step of ``full-13``, with the four-unit gate, found 7,025
endpoints at -104.0 ps (TNS -23.6 ns) and repaired them with 6,300
buffers. The five-unit gate is faster, so the 88 gated branches arrive
ahead of the free registers, and the paths from gated to free registers
lose hold. The tree builder does not balance gated against free
branches (``cts-3``).

The slew miss of ``full-13`` was then read on its final database, by
the worst clock slew at the loads of each of its 521 gate cells at SS
(TT reads about 0.8 times SS there, so the 60 ps TT limit is about 75 ps
at SS):

.. code-block:: text

   slew (ps)  loads  half-perimeter (um)  gate copy
   78.7       16     49.8                 u_lane0.u_bitrd.g_slot[3].u_low_gate.u_icg_leaf2
   70.9       16     42.9                 u_lane0.u_bitrd.g_slot[0].u_low_gate.u_icg_leaf1
   68.7       16     40.0                 u_lane0.u_bitrd.g_slot[3].u_low_gate.u_icg_leaf1
   65.0       16     39.6                 u_lane0.u_bitrd.g_slot[2].u_low_gate.u_icg_leaf1
   64.9        1      --                  u_lane1.u_ctx.u_top_row.u_read_gate.u_icg

Only one copy, the widest full cluster, was over the limit. The copies
go back to the four-unit gate, and placement holds each leaf cluster to
40 um in place of 50 (``flow/place.tcl``), which splits the widest
clusters and leaves the gate delay of the rest as in ``full-13``.
``full-15`` is the whole run of that change.
