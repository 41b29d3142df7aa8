=====================================================
release-1.1: release bars on the build of full-9
=====================================================

The sign-off command ran with ``--release`` for both configurations on
the build folder of the whole run ``full-9``, in the same checkout of
commit ``7560de1``, with that run's ``runs/signoff.csv`` rows and chain
description and with ``signoff/pending`` empty (``full-9``, the opening
paragraphs). The release bars let no item stay open, and the ``record``
check compares each run's figures with that configuration's rows in
``runs/signoff.csv``. The two runs ran side by side at five threads
each, beside the views of ``full-9``.

.. code-block:: text

   nosean_ctd (800 MHz), 46 min
   PASS  lock, size, structure, design, crossings, equiv, lvs, placement, bench, coverage,
         electrical, parasitics, slack, corners, grid, rtl, power, ir, gatesim, routing,
         macros, exceptions, constrained, clocks, sdc, drc, mutants, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   nosean_ctd-g900 (900 MHz), 52 min
   PASS  lock, size, structure, design, equiv, crossings, bench, lvs, coverage, grid, placement,
         electrical, parasitics, slack, corners, power, rtl, macros, ir, gatesim, routing,
         exceptions, constrained, clocks, sdc, drc, mutants, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nosean_ctd-g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures compared by ``record``:

.. code-block:: text

   nosean_ctd-g900: bench_tokens_per_kcycle=1981 synth_cells=60570 die_area_um2=45417 core_area_um2=44260
            cell_area_um2=10692 wire_length_um=5.9369e+05 power_mw=100.06 period_ns=1.111
            setup_slack_ns=0.00857 hold_slack_ns=0.003952 timed_endpoints=41963 exceptions=18
            excepted_endpoints=598 max_delays_ns=18.611 die_aspect=1.6
   nosean_ctd:      bench_tokens_per_kcycle=1981 synth_cells=60570 die_area_um2=45417 core_area_um2=44260
            cell_area_um2=10692 wire_length_um=5.9369e+05 power_mw=91.105 period_ns=1.25
            setup_slack_ns=0.14757 hold_slack_ns=0.003952 timed_endpoints=41963 exceptions=18
            excepted_endpoints=598 max_delays_ns=18.75 die_aspect=1.6

Release 1.1 is the tag ``v1.1``. It differs from release 1.0.1 in the
layout, built with the core clock at 1,111 ps, in the per-grade func
SDC period, the route stage's whole-die check, the ECO stage's func
hold repair, the name-ordered floorplan and clock taps, and the per-grade
views; RTL, shift constraints, pins and the outline are those of 1.0.1.
The tagged commit adds this record, ``full-9``'s files and the documents
to the build's commit.

``make ci`` was not run in a fresh checkout of the tagged commit for
this release; the landing's CI runs the same command.
