=====================================================
eco-5: ECO stage attempts 2 and 3 at 900 MHz
=====================================================

``full-8`` missed 900 MHz by 19.8 ps at SS, on the ``coef0_ready`` port
paths, after its ECO stage put a hold buffer on that port. The stages
through routing repeat byte for byte (``full-8``, Section 1), so both
changes below were run on a copy of ``full-8``'s build folder, from its
routed database (``5_route.odb``) on, through the ECO stage, the final
step and the stream. The sign-off command was then run on each result.

1 Attempt 2: setup margin on hold repair
========================================

Commit ``fb33304`` gave the ECO stage's hold repair a setup margin of
50 ps (``repair_timing -hold -setup_margin 50``). The repair still
inserted eight buffers, and ``hold21378`` moved one level down, behind
the port's input buffer, where it drives the same setup paths:

.. code-block:: text

                              0.5600    1.0049 v input external delay
     1    6.4870    0.0421    0.0231    1.0280 v coef0_ready (in)
     3    5.3356    0.0300    0.0423    1.0703 v input23/Y (BUFx2_ASAP7_75t_L)
     2    4.1069    0.0289    0.0476    1.1178 v hold21378/Y (BUFx2_ASAP7_75t_R)
     ...
                                       -0.0017   slack (VIOLATED)

   FAIL  slack        41 of 42 items passed, 320 s
         fail setup/func/SS: -0.001672 ns (at least 0), coef0_ready to u_lane0.u_coef.u_out.store[1][53]$_DFFE_PP_/D; 3 of 27166 endpoints miss, by 0.003815 ns in all
   figures: period_ns=1.111 setup_slack_ns=-0.001672 hold_slack_ns=0.00441

The margin does not keep hold repair off paths with less setup slack,
so the cause stayed.

2 Why the port shows a hold miss
================================

Port budgets count from the register nearest the mean clock arrival.
Sign-off picks that register at each corner in a session of its own.
The ECO session holds SS and FF and picks one register for both
(``u_lane1.event_position[2]``). On ``full-8``'s routed database the
hold from ``coef0_ready`` to ``u_lane0.u_coef.u_out.out_valid`` reads:

.. code-block:: text

   SS and FF in one session (the ECO stage)   hold +3.4 ps   setup +29.4 ps
   FF alone, SS alone (as sign-off)           hold +9.9 ps   setup +15.9 ps

With a 5 ps hold margin, repair buffered the port's fan-out for a miss
that sign-off does not see. The same session also reads the port's
setup 13.5 ps better than sign-off, so the buffer looked affordable.

3 Attempt 3: port hold left to sign-off
=======================================

Commit ``cda962e`` excludes hold paths from the input ports in the ECO
session only (``set_false_path -hold -from [all_inputs -no_clocks]``
ahead of the hold repair). The exclusion is not in any SDC that
sign-off or the hand-off views read, so sign-off still times those
paths at each corner alone. Earlier stages had already buffered the
ports for hold (``hold16298`` on ``coef1_ready`` among them).

The func step inserted six hold buffers, none on a port, and both
whole sign-off runs were made on the result:

.. code-block:: text

   figures: setup_slack_func_SS_ns 0.008635   hold_slack_func_FF_ns 0.003931
            setup_slack_shift_SS_ns 0.286352  hold_slack_shift_SS_ns -0.010855
   FAIL  slack        39 of 42 items passed, 488 s
         fail hold/shift/SS: -0.010855 ns (at least 0), scan_in[0] to u_cdc.apb_control_request$_SDFFE_PP0P_/SI; 1 of 14293 endpoints miss, by 0.01086 ns in all
         fail hold/shift/TT: -0.001656 ns (at least 0), scan_in[21] to u_apb.apb_prdata[21]$_SDFF_PN0_/SI; 1 of 14293 endpoints miss, by 0.001656 ns in all
         fail hold/shift/FF: -0.000613 ns (at least 0), scan_in[21] to u_apb.apb_prdata[21]$_SDFF_PN0_/SI; 1 of 14293 endpoints miss, by 0.000613 ns in all
   SIGNOFF FAIL nosean_ctd-g900 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nosean_ctd (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at 900 MHz is met with +8.6 ps at SS, and func hold with +3.9 ps
at FF. The exclusion also applied in shift, where the scan inputs do
need the repair, and three scan input paths miss hold. The record check
fails because these runs were made without ``--record``. Every other
check passed in both configurations, and the own shift IR check passed
(1.72% VDD, 1.81% VSS at 1.25 times 14.3 mW).

Commit ``f85e003`` limits the exclusion to func. Its shift step was
started on attempt 3's func result and had not finished when this
record was written.

4 Not run
=========

The attempts were run on a copy of ``full-8``'s routed database, not
by ``make signoff`` from an empty build folder. The four-thread build
and the whole run of attempt 3 were started at ``cda962e`` and stopped
before routing, to land this work within the session.
