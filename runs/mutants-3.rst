=============================================
mutants-3: output timing checked in shift
=============================================

The ``mutants-2`` record held that the bench could not drive ``scan_en``,
since on a netlist that shifts the chains. That holds only for checks of
register contents. The interface specification (Section 7) also fixes
when outputs may move in shift: nothing is clocked in the first four
``test_clk`` edges after ``scan_en`` rises, and after that an output can
change only at a rising edge of its own group. This is true on the RTL and
on every netlist, so the ``apb`` run now checks it on all 247 output bits,
``scan_out`` included:

* a shift of 64 edges with both resets held and a beat offered on the
  section stream, followed by the normal reset sequence;
* up to 16 windows of four edges in mid-traffic, after which decoding
  resumes and is checked in full.

The run was made with ``signoff run --only mutants`` on the RTL of this
commit. The three phase-generator survivors are now caught.

.. code-block:: text

   17  phase_run inverted         sec_ready changed at shift edges of groups 1 and 3
   19  select inverter input at 1 sec_ready changed at shift edge 4 ... before any group is clocked
   21  gate 2 on inverted clock   sec_ready changed at the falling test_clk edge after shift edge 10

================  ==========  ==========
Figure            mutants-2   mutants-3
================  ==========  ==========
all modules       25 of 30    28 of 30
control logic     19 of 20    19 of 20
================  ==========  ==========

Both bars are met (85% and 70%). Every bench run still passes and the
workload figure stays at 1,981 tokens per 1,000 cycles.

Two survivors and the control survivor remain, and the reasoning of
``mutants-2`` stands for them: 25 (band 14 freed at an abort) differs only
while that band waits to drain, and no varblock can be opened before the
next pass record, which waits for every drain; 28 (a slot's
latest-varblock flag left set at a close) is always rewritten by the
slot's next open; 102 (table-memory select loaded only in cycles without
a write) always holds the right value at a write, since ``sec_ready``
rises only a cycle after the release. The new checks were also built
against a scan netlist written from the clock-tree database with the scan
shift script's cell models, where the ``apb`` run passed from three random
starts, all ones and all zeros. The sign-off gate simulation on the final
netlist is the measure.
