==================================================
bench-3: a test for the count context's top count
==================================================

A fault of one line in ``rtl/ctd_ctx.sv`` passed every bench run: the
load condition of ``engine_top`` inverted, from
``if (engine_state == ENGINE_LEFT)`` to
``if (!(engine_state == ENGINE_LEFT))``. With the fault, ``engine_top``
does not take the top-row count that the ``ENGINE_TOP`` read returns.
It keeps the byte that it loaded at the end of ``ENGINE_TOP``, which
comes from the top-row memory's previous read, and the count context of
a varblock below row 0 is formed from that byte (specification, Section
4.6, nonzero-count token). This record gives why no run showed it, and the
case that now does.

1 Why every run passed
======================

The bench was built with the sign-off command's Verilator options from
the RTL of ``aa7ffc7`` and from a copy with the fault, each with a
monitor that prints every count context that the engine forms, and the
twelve runs ran on both at the 900 MHz configuration's period. The fault
changed the count context of many varblocks, but never its cluster:

================  ===============  ======================  ==================
Run               Count contexts   Count context changed   Cluster changed
                  below row 0      by the fault
================  ===============  ======================  ==================
``smoke``         3                2                       0
``workload``      157              5 (35 to 20)            0
``bitrates``      0                0                       0
``sparse``        14               2 (2 to 1)              0
``endings``       0                0                       0
``core_reset``    27               18                      0
``bad_header``    0                0                       0
``group_error``   5                4                       0
``starved``       6                6                       0
``order_change``  0                0                       0
``apb``           6                4                       0
``backpressure``  6                4                       0
================  ===============  ======================  ==================

Every case's context map gives the 36 count contexts of a context set
two clusters, one for contexts 0 to 17 and one for 18 to 35 (a predicted
count below 28 or not). The changed contexts stayed on their side of
context 18 in every run, so the count token was decoded with the same
distribution, and each run gave the same output. The cases are locked
and were not changed.

2 The counts case
=================

``tests/gen_cases.py`` writes a new case, ``counts``, and the ``sparse``
run plays it as its second phase, after a reset of both domains. The
case has one pass with context sets 2 and 5. Its context map gives each
pair of count contexts a cluster of its own (18 count clusters per set,
44 clusters in all), so that a count context that moves to another pair
decodes the count token with another distribution. Each of slots 0 and 2 of
lane 0 and slots 1 and 3 of lane 1 decodes a group of 3 rows by 10
columns of blocks, which crosses a column word of the top-row memory and
reuses a row of it, with mixed varblock sizes and nonzero counts drawn
from 0 to 63 per covered block. The case has 7,867 tokens in lane 0 and
8,826 in lane 1, and its count contexts reach 0 to 6 and 8 to 35.

3 Results
=========

On the RTL of ``938f6d5``, the ``sparse`` run passes at 1.111 ns and
at 1.25 ns. With the fault, it passes its first phase and fails in the
``counts`` phase at both periods, at the first beat that differs:

.. code-block:: text

   first phase passed at cycle 3993
   BENCH FAIL lane 0 slot 2 beat 329: got hdr 1 last 0 data 002cd80208768426, expected hdr 1 last 0 data 002cd80208368426

In the ``counts`` phase on the unchanged RTL, the engine forms 137
count contexts below row 0. A register loaded as the fault loads it
would have held another count for 131 of them, and another cluster for
117.

``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on
``938f6d5`` passed in both grades, with the figures of the release
unchanged: lines 99.8% and branches 99.7%; mutants 27 of 30 and 19 of 20
at 900 MHz (survivors 24, 25, 28 and 101) and 28 of 30 and 19 of 20 at
800 MHz (survivors 25, 28 and 101), the survivors of ``mutants-4``. The
twelve runs together took 1.9 s of simulation.

4 Not covered
=============

* The monitor and the copy with the fault are not in the repository.
* Only the first seed was run, as in every sign-off run.
* The fault was run on the RTL only. The ``counts`` phase itself passed
  in the gate simulation of both netlists in ``full-18``.
