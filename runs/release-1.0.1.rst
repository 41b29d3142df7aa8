=====================================================
release-1.0.1: release bars on the build of full-6
=====================================================

The sign-off command ran with ``--release`` on the build folder of the
whole run ``full-6``, from a fresh checkout of commit ``4d9f483`` (the
build's commit ``07f61f9`` with that run's ``runs/signoff.csv``, chain
description and records; no RTL, constraint or flow file differs). The
release bars let no item stay open, and the ``record`` check compares the
run's figures with ``runs/signoff.csv``. It ran at 7 threads beside the
run's own scripts and views, and took 46 min.

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, crossings, coverage, equiv, lvs,
         grid, electrical, parasitics, slack, corners, power, rtl, ir, gatesim, macros,
         routing, drc, mutants, constrained, exceptions, clocks, sdc, goals
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures compared by ``record``:

.. code-block:: text

   bench_tokens_per_kcycle=1981 synth_cells=60570 die_area_um2=45417 core_area_um2=44260
   cell_area_um2=10672 wire_length_um=5.9198e+05 power_mw=91.02 period_ns=1.25
   setup_slack_ns=0.027374 hold_slack_ns=0.00503 timed_endpoints=41963 exceptions=18
   excepted_endpoints=582 max_delays_ns=18.75 die_aspect=1.6

Release 1.0.1 is the tag ``v1.0.1``. It differs from release 1.0 in
the ECO stage (``eco-4``) and the stage fingerprints; RTL, constraints,
pins and the outline are those of 1.0. The tagged commit adds this
record and the documents to the released build's commit.

``make ci`` was not run in a fresh checkout for this release; the
landing's CI runs the same command.
