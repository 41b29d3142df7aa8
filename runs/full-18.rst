=========================================================
full-18: the whole run with the counts phase of the bench
=========================================================

``make signoff`` ran from an empty build folder in a fresh clone of
``938f6d5``, the design of release 1.4 with the ``counts`` phase of the
``sparse`` run (``bench-3``), at eight threads. It exited with status 0
after 2 h 54 min; for its first 14 minutes CI ran beside it.

.. code-block:: text

   SIGNOFF PASS nosean_ctd-g900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nosean_ctd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay in a folder with no locked copy beside it, so the lock
check was not applicable in the run. It ran afterwards on the same clone
with the locked copy in place, each grade with its own ``--out``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s      (nosean_ctd-g900)
   PASS  lock         3 of 3 items passed, 0 s      (nosean_ctd)

The release bars (``--release``) were not run on this build.

1 Layout
========

The stage fingerprints equal those of ``full-17`` at every stage,
netlist and DEF hashes included, so the layout is release 1.4's, byte
for byte. ``--record`` wrote ``runs/signoff.csv`` unchanged, and the
picture is unchanged.

2 Figures
=========

Every figure of the sign-off runs equals ``full-17``'s: setup +16.7 and
+155.7 ps, func hold +4.3 ps at FF, power 61.06 and 56.43 mW, clock and
sequential power 14.44 mW, throughput 1,981 and 1,980 tokens per 1,000
cycles, lines 99.8% and branches 99.7%, mutants 27 of 30 and 28 of 30,
19 of 20 in control logic, with the survivors of ``mutants-4``.

The bench passed its twelve runs on the RTL, and gate simulation passed
them on the synthesized and the final netlist (24 of 24 items in each
grade), the ``sparse`` run with its ``counts`` phase included.

3 Own scripts
=============

Every own script passed, with the figures of ``full-17``: scan shift
through 72 chains of 13,010 flops, the four-state check on the RTL and
both netlists (52 flops set by exact evaluation in each netlist), SLVT
0.8%, hold cells 6.90%, utilization 51.34%, and static IR in shift
2.055% VDD and 1.910% VSS. Every view was written and read back, and
the picture was written.
