====================================================================
rtl-5: status snapshot across a core reset, netlist four-state check
====================================================================

Release 1.3 left one case of the interface specification, Section 5,
open: a core reset that meets a capture of the status snapshot could
change the held words under the capture. This record gives the mend,
the testbench check that shows it, and the mend of the four-state
check that had blocked the first attempt (``full-13``).

1 Fault and mend
================

At the first ``clk`` edge after ``rst_n`` fell, the core side reset
``core_snapshot_request`` and its synchronizer of ``apb_snapshot_ack``,
so ``core_snapshot_take`` became 1 and, at the second edge, the held
words reloaded from the core registers that the reset had just cleared.
The APB side took its snapshot reset from the unsynchronized
``apb_core_reset_async`` and could still load its copies at the next
``apb_pclk`` edge for the toggle made before the reset. In silicon the
copies could then take a word that was changing, each bit resolving on
its own.

The mend, in ``rtl/ctd_cdc.sv``:

* ``core_snapshot_run``, a register copy of ``core_rst_n``, gates
  ``core_snapshot_take``. It is 0 from the first edge in reset to the
  first edge after it, so the held words keep their last value while the
  core registers reset. Being a register, it changes the clock gate's
  enable only just after a rising edge.
* The core's copy of ``apb_snapshot_ack`` (``u_snapshot_ack_sync``) has
  no reset. After a reset the request is 0 and a new snapshot starts only
  when the acknowledge has returned to 0, which the APB side gives once
  its handshake has been reset.
* The APB side of the snapshot handshake (request synchronizer,
  acknowledge, ``apb_snapshot_seen`` and ``apb_snapshot_clear_ack``)
  resets from the synchronized ``apb_core_in_reset``. It is in reset from
  the second ``apb_pclk`` edge after the fall, before a request change
  made at the first ``clk`` edge in reset can reach a capture, and no
  asynchronous signal reaches these flops' data inputs.

The other crossings were read for the same fault. ``CONTROL`` and the
``EVENTS`` clear are APB-side words that the core samples only while out
of reset and only after their request has been raised with the word
loaded at the same edge, so a core reset does not change a word that the
core is sampling.

After a core reset the first capture now comes two ``apb_pclk`` edges
later than before. In a directed simulation of the crossing and the APB
slave alone (both clocks at their planned periods, 100 releases of
``rst_n`` at random phase for each edge), a ``TOKENS0`` read whose setup
phase starts at rising edge 4 to 9 after the rise returns 0, the core's
value in its first cycle after the reset, up to 86.0 ns old; from edge 10
every read is at most 47.5 ns old, within ``5 x Tpclk + 5 x Tclk``
(56.25 ns). The interface specification, Section 5, gives these edges.

2 Testbench
===========

The ``core_reset`` run has a third phase. It finds an ``apb_pclk`` edge
at which the copies load from back-to-back ``TOKENS0`` reads, then, in
mid-traffic with the counters counting, drops ``rst_n`` 2, 3, 4 ... 9 ns
ahead of such an edge, eight times. A read of ``STATUS``, ``TOKENS0``,
``TOKENS1``, ``BLOCKS`` or ``EVENTS`` whose setup phase starts at that
edge must return the value held before the fall, a ``STATUS`` read two
cycles later must show ``core_in_reset``, and the run's checks after a
core reset follow. The check uses the ports only, since the sign-off
bench rejects references into the design.

.. code-block:: text

   release 1.3   FAIL  bench  16 of 17 items passed
                 BENCH FAIL TOKENS0 read with its setup phase starting at the status capture 3 ns
                 after rst_n fell returned 0, where the core had counted 85. A register read returns
                 a value that the core held.
   mended        PASS  bench  17 of 17 items passed   (both grades)

Two-state simulation shows the reload cleanly, as a zero copy, rather
than as a torn word. On release 1.3 the check fails at leads of 3 to
9 ns at both core periods. At 2 ns it passes there, because the held
words reload only after the capture edge. A monitor inside the design,
tried outside the bench, compared the held words at each capture with
their value when the request toggled: it failed release 1.3 in
``core_reset`` and also in ``starved``, where an abort's core reset meets
a capture by chance. That second case is not seen by the port check.
All twelve runs together simulate in 2.35 s (2.22 s before).

3 Four-state check of netlists
==============================

In ``full-13`` the check failed on the synthesized netlist, falsely: lane
0's ``u_ctx.queue_index[0][0]`` stayed unknown through reset because its
next state is built around its own output (``Q & ~Q`` in logic), and the
cell models give X for it. The check now removes such unknowns only
where they are proven. In a netlist run it samples every flop output,
memory output and input port over the last 32 core cycles of each reset
hold, and ``tests/xcheck/next_state.py`` evaluates the next state of each
flop still unknown, scan multiplexer included, over every 0/1 value of
the unknown leaves of its cone, with the known leaves at their steady
values. A flop whose next state is one constant for every assignment,
and whose clock rose after its inputs settled, is set to it at the end
of that hold. Cones with more than 20 unknown leaves, an unparsed cell
function or a loop stay unknown. The verdict line gives the number of
flops set, and the work folder lists them and the reasons for the rest.

.. code-block:: text

   full-13's failing synthesized netlist   PASS  54 flops set, u_lane0.u_ctx.queue_index[0][0] among them
   same netlist, no core reset             FAIL  (negative run, as required)
   RTL, no core reset                      FAIL  (negative run, as required)
   same netlist, reset of u_lane1.u_coef.drain_active cut
                                           FAIL  39740 core cycles with an unknown control output
   synthesized netlist of this RTL         PASS  52 flops set
   RTL                                     PASS  unchanged

The evaluator agreed with the simulation on every known, clocked flop
(over 11,500 in each netlist tried), and the parsed Liberty functions
matched Yosys's models on every input of all 513 cell outputs. The check
covers control outputs only: a copy with ``drain_header_pending``'s reset
cut passes, since that flop reaches no control output in the case. A
netlist run takes about 2 minutes when it passes and about 11 when it
fails.
