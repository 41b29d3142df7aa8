=================================================
bench-2: Verilator's random start of registers
=================================================

With Verilator's random start of registers (``+verilator+rand+reset+2``),
the testbench stops at the first ``clk`` edge on one of the lane's
assertions in about half of the seeds. The sign-off bench starts every
register at zero and does not meet it. This record gives the cause.

The bench was built from the RTL of release 1.4 with the sign-off
bench's Verilator options and ``--assert``, and the ``smoke`` run ran
with seeds 1 to 12:

.. code-block:: text

   seeds 1, 2, 3, 5, 11, 12   [1000] %Error: ctd_lane.sv:701: Assertion failed in nosean_ctd_tb.dut.u_lane0
                              (seed 1 at ctd_coef.sv:1037 order_write_alone, seed 11 at
                              ctd_coef.sv:1022 one_event_per_cycle)
   seeds 4, 6 to 10           BENCH PASS

Cause. ``rst_n`` is declared low from time 0 in the bench, so it never
falls. Verilator acts on the asynchronous reset of ``ctd_reset_sync``
only at a falling edge of ``rst_n`` or at a rising edge of its clock, so
until the first ``clk`` edge the synchronizer keeps its random start and
``core_rst_n`` is 1 in half of the seeds. At that edge the assertions,
which are disabled only while ``core_rst_n`` is 0, check registers that
have not been reset. A synchronizer alone with the same start showed
its output at 1 from time 0 to the first edge for seeds 1, 4 and 5. In
the layout the reset acts on its level, so ``core_rst_n`` is 0 from
power-up and this start does not occur.

Check. A copy of the bench in which ``rst_n`` starts at 1 and falls
after 1 ps, outside the repository, passed ``smoke`` with seeds 1 to 12
and all twelve runs with seeds 2 and 5, each with the random start.

The committed bench is unchanged, so a random start still stops it at
the first edge in about half of the seeds.
