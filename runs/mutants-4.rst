=============================================
mutants-4: a new draw on the gated RTL
=============================================

The clock gating of release 1.2 changes the RTL of ten modules, so the
mutants were drawn anew: ``signoff run signoff/nosean_ctd-g900.toml
--only lock,design,bench,coverage,mutants`` on the RTL of ``8f2b2eb``
(the 900 MHz configuration's draw), with the locked bench.

================  ==========  ==========
Figure            mutants-3   mutants-4
================  ==========  ==========
all modules       28 of 30    27 of 30
control logic     19 of 20    19 of 20
================  ==========  ==========

Both bars are met (90% against 85%, 95% against 70%). One mutant of the
new draw, 11, ties a register gate's test enable low, and the command
proved it equivalent in func. In shift it would close that gate and stop
its registers' chains. The scan shift simulation on the final netlist
checks every chain bit through every flop, but it was not run on this
mutant. Mutant 106 weakens the enable of a context-unit descriptor gate,
and the ``endings`` run catches it.

1 Survivors
===========

Four survivors remain. Three of them, and the control survivor, are the
mutants of the same lines that survived the release 1.1 draws.

* 24 sets bit 2 of ``band_owner[b]`` in the completion test of
  ``band_open_next``, so a band of a varblock whose handle has bit 2 at 0
  stays open after the varblock completes. ``band_open`` is read only
  at an abort, which then frees such a band while it still waits to
  drain. The band cannot be claimed before it drains. A claim needs a
  new varblock, an abort comes only from a pass record, and the input
  unit applies a pass record only when both lanes are idle. A lane is
  not idle while its coefficient unit holds an allocated handle, a drain
  entry or a drain in progress (``busy`` in ``ctd_coef``). After the
  drain, the band is free in both designs. No input can observe the
  mutant at the ports.
* 25 frees band 14 early at an abort. The same argument holds.
* 28 leaves a slot's latest-varblock flag set after a close, and the
  slot's next open always rewrites it (``mutants-2``).
* 101 (control) loads the table-memory select and address only in cycles
  without a table write. The reasoning of ``mutants-3``, where the mutant
  was numbered 102, stands: they always hold the right value at a write,
  since ``sec_ready`` rises only a cycle after the release.

No new case was added to ``tests/cases``, since every survivor has an
argument above.

2 Bench runs that exercise each gate
====================================

A gate whose enable misses a load shows in the bench as lost or stale
data only in a run that loads its registers. ``flow/enable_activity.py
--gates`` builds the generic netlist of the RTL (``e7d278a``, the gated
RTL of this record with a report change), runs each of the twelve bench
runs on it and counts, for each of the 88 register gates, the cycles
with its enable asserted and the cycles in which a register behind it
takes a new value, over the whole run with ``scan_en`` low. Every run
passed, and every gate is exercised in at least one run. No register
behind a gate changed in a cycle with its gate's enable low. The
following table gives the runs that exercise each kind of gate.

=================================================  ==========================================================
Gates                                              Runs that exercise them
=================================================  ==========================================================
status snapshot, lane data, start registers,       all twelve
fetched words; each lane's handle tables, band
claims, band map flags, drain entries, drain
header, count contexts, count writes, group
identifiers, table write registers
output stores of both lanes                        all but ``workload`` (which never stalls the output)
slot 0 of each lane and input slot 0               eleven, all but ``sparse`` (lane 1: ten, all but
(window words, arrival count, descriptors,         ``bitrates`` and ``sparse``)
queue beats)
slots 1 to 3 of each lane, input slots 1 to 7      four to ten runs each, every one of them in
                                                   ``workload``, ``endings`` or ``group_error`` and
                                                   ``starved``
=================================================  ==========================================================

The gate with the fewest runs is lane 1's queue beat 1 of slot 2
(``workload``, ``endings``, ``group_error``, ``starved``). The full
table is written by the command below and is not committed.

.. code-block:: text

   python3 flow/enable_activity.py --root . --build build/gates --gates --gate-table build/gates/gate_runs.tsv

Only the first seed was run. Gates whose enable includes the reset were
asserted in reset cycles of every run, in which their registers, already
at 0 under the simulator's reset of state, did not change.
