=====================================================
release-1.2: release bars on the build of full-12
=====================================================

The sign-off command ran with ``--release`` for both configurations on
the build folder of the whole run ``full-12``, in the same clone of
commit ``f813bbd``, with that run's ``runs/signoff.csv`` rows and chain
description and with ``signoff/pending`` absent. Each ran at four
threads with its own output folder (``build/signoff/release/NAME``),
after its grade's run of ``make signoff`` had written its record, beside
the rest of that run (the 800 MHz sign-off run, the own scripts and the
views). The release bars let no item stay open, and the ``record`` check
compares each run's figures with that configuration's rows in
``runs/signoff.csv``.

.. code-block:: text

   nosean_ctd-g900 (900 MHz), 36 min
   PASS  lock, size, structure, design, crossings, equiv, grid, placement, lvs, bench, coverage,
         power, electrical, parasitics, slack, corners, ir, macros, rtl, routing, gatesim,
         exceptions, constrained, clocks, sdc, drc, mutants, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   PASS  record       20 of 20 items passed
   SIGNOFF PASS nosean_ctd-g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   nosean_ctd (800 MHz), 39 min
   PASS  lock, size, structure, placement, design, crossings, grid, equiv, lvs, coverage,
         parasitics, electrical, slack, corners, bench, power, rtl, macros, ir, routing, gatesim,
         constrained, clocks, exceptions, sdc, drc, mutants, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures compared by ``record``:

.. code-block:: text

   nosean_ctd-g900: bench_tokens_per_kcycle=1981 synth_cells=55136 die_area_um2=45417 core_area_um2=44260
            cell_area_um2=10391 wire_length_um=5.509e+05 power_mw=60.955 period_ns=1.111
            setup_slack_ns=0.003568 hold_slack_ns=0.004259 timed_endpoints=42092 exceptions=18
            excepted_endpoints=490 max_delays_ns=18.611 die_aspect=1.6 clock_sequential_power_mw=14.143
   nosean_ctd:      bench_tokens_per_kcycle=1981 synth_cells=55136 die_area_um2=45417 core_area_um2=44260
            cell_area_um2=10391 wire_length_um=5.509e+05 power_mw=56.329 period_ns=1.25
            setup_slack_ns=0.14257 hold_slack_ns=0.004259 timed_endpoints=42092 exceptions=18
            excepted_endpoints=490 max_delays_ns=18.75 die_aspect=1.6

The same release bars, run in the same way on the build of ``full-11``
on the machine before (at commit ``89cf250``, which was lost with that
machine), gave the same two verdict lines and the same compared figures.

Release 1.2 is the tag ``v1.2``. It differs from release 1.1 in the
RTL's clock gating (function unchanged), the tree step's leaf level,
synthesis without memory port widening, the ECO stage's order of SPEF
and SDC, the power goals in both configurations and the shift SDC
view's open register gates; the outline, the pins and ``shift.sdc`` are
those of 1.1. The tagged commit adds to the build's commit ``f813bbd``
the run's own outputs (``runs/signoff.csv``, the chain description and
the picture, each byte-identical to ``full-11``'s), this record, the
records of ``full-11`` and ``full-12`` and the documents; the RTL,
constraints, flow, configurations and own scripts are those of
``f813bbd``.

``.ci/run`` ran in a fresh clone of ``f813bbd`` with an empty HOME:
``7 passed, 0 failed`` in 12 min. It was not run again on the tagged
commit, which changes no file that CI reads except ``runs/signoff.csv``
and the chain description, whose content the run rewrote unchanged.
