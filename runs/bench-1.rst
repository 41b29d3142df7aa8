==============================
bench-1: first full bench pass
==============================

All twelve runs of the testbench passed on the RTL under the sign-off
command's Verilator build, and the workload run measured the sustained
throughput over a window of 21,768 core cycles:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 32 s
   figures: bench_tokens_per_kcycle=1981

The goal is at least 1,900, so both lanes fill 99% of their issue slots
in the fully coded workload, including its all-16x16 stretch. The same
runs also pass on the RTL as Yosys reads it, which the mutant check
simulates.
