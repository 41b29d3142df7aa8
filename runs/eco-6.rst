=================================================
eco-6: port budgets with the SPEF read first
=================================================

In ``full-10`` two to three paths from ``scan_in`` ports to APB scan
inputs missed hold in shift at sign-off (worst ``scan_in[38]`` to
``u_cdc.apb_snapshot_events[0]``: -16.3 ps at SS, -10.2 ps at TT,
-3.1 ps at FF), although the ECO stage's shift hold repair had brought
them to its 5 ps margin. The shift SDC budgets each scan port from the
register nearest its group's mean clock arrival (the sign-off command's
``at_mean_arrival``), and picks that register at the moment it is read.
The ECO stage read the SDC before the SPEF.

The port's hold slack on ``full-10``'s final database was read in
OpenROAD sessions that differ only in the order of the two and in the
corners loaded:

==============================  ===============  ===============  ===============
Session                         SS               FF               reference of ``shift_clk2``
==============================  ===============  ===============  ===============
SS alone, SDC first             +5.9 ps          --               ``u_in.g_slot[5].u_slot.descs_left[3]``
SS alone, SPEF first            -14.1 ps         --               ``u_in.g_slot[4].u_slot.chunks_left[15]``
SS and FF, SDC first            +5.9 ps          +11.9 ps         as SS alone, SDC first
SS and FF, SPEF first           -14.3 ps         -1.9 ps          ``u_in.beats_left_q[8]``
==============================  ===============  ===============  ===============

Read before the parasitics, the SDC chose its reference registers by
clock arrival without wire delay. The two corners in one session moved
the figures by 0.2 ps at SS and 1.2 ps at FF only, so the cause is the
order, not the corners. Sessions of one corner each with the SPEF first
(the order of sign-off) gave -14.1 ps at SS, -7.7 ps at TT and -2.4 ps
at FF, 2.2, 2.5 and 0.7 ps short of sign-off's own figures on the same
database.

The ECO stage now reads the SPEF before the SDC (``flow/eco.tcl``). Its
shift run was repeated on ``full-10``'s database after the func ECO, at
four threads, and followed by the final stage, in a scratch build
folder:

.. code-block:: text

   eco shift: setup 287.0 ps (TNS 0.0 ps), hold -36.5 ps before repair
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.

(``full-10``: -27.8 ps, 3 endpoints, 8 buffers.) On the new final
database, in one-corner sessions with the SPEF first, the scan inputs'
worst hold slack is +11.8 ps at SS, +9.3 ps at TT and +9.0 ps at FF, and
the worst shift hold slack of the whole database +5.7 ps at FF. The
sign-off command was not run on this scratch database; the release build
``full-11`` carries the change and is signed off.

The func ECO reads its constraints in the same order. Hold from the
ports stays left to sign-off in func (a false path in that session), as
since ``full-8``.
