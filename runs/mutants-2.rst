===========================================
mutants-2: bench extended for the survivors
===========================================

The bench was extended for each survivor of ``mutants-1`` with checks of
specified behaviour: TOKENS exactly in every run, the workload goal of
1,900 tokens per 1,000 cycles, an event after an EVENTS clear, test mode
with ``scan_en`` low (nothing clocked), tokens issued with under 31 section
bits left in every slot of both lanes, a descriptor error in every slot,
and all 16 bands of lane 0 in use right after an abort. The exact TOKENS
check found that a token issued after its group had ended in cycle 4 was
counted although cycle 1 drops it, and ``ctd_lane`` was corrected.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 54 s (lines 99.5%, branches 99.3%)
   OPEN  mutants      1 of 2 items passed, 262 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

The following table compares the two draws.

================  ==========  ==========
Figure            mutants-1   mutants-2
================  ==========  ==========
all modules       21 of 30    25 of 30
control logic     18 of 20    19 of 20
================  ==========  ==========

The five survivors of the 30 change nothing that a legal functional
stimulus can show, so this draw cannot reach 26:

* 17, 19 and 21 alter the shift phase generator and gates, which act only
  with ``scan_en`` at 1. The bench must not drive it, since on the final
  netlist it shifts the chains. The scan shift simulation checks this
  logic on the netlist.
* 25 frees band 14 early at an abort, but no band is claimed again until
  both lanes are idle, which waits for every drain.
* 28 leaves a slot's latest-varblock flag set after a close, and the next
  event of that slot is always an open, which rewrites it.

Control survivor 102 loads the table-memory select in cycles without a
write, and a cycle without a write always comes before the first payload
write of a table record. The item stays open in ``signoff/pending``.
