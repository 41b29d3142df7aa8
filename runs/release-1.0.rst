=================================================
release-1.0: release bars on the build of full-5
=================================================

The sign-off command ran with ``--release`` on the build folder of the
whole run ``full-5``, from a fresh checkout of commit ``505554a`` (the
build's commit ``2f3e97b`` with that run's ``runs/signoff.csv``; no
RTL, constraint or flow file differs). The release bars let no item
stay open, and the ``record`` check compares the run's figures with
``runs/signoff.csv``. It ran at 7 threads and took 51 min.

.. code-block:: text

   PASS  lock, size, structure, design, bench, crossings, equiv, coverage, lvs, placement,
         grid, electrical, parasitics, corners, slack, power, gatesim, rtl, ir, macros,
         routing, drc, mutants, exceptions, constrained, clocks, sdc, goals
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures compared by ``record``:

.. code-block:: text

   bench_tokens_per_kcycle=1981 synth_cells=60570 die_area_um2=45417 core_area_um2=44260
   cell_area_um2=10638 wire_length_um=5.9454e+05 power_mw=91.062 period_ns=1.25
   setup_slack_ns=0.040623 hold_slack_ns=0.004333 timed_endpoints=41963 exceptions=18
   excepted_endpoints=578 max_delays_ns=18.75 die_aspect=1.6

In a fresh checkout with an empty ``HOME``, with ``build`` linked to the
same build folder, ``make views`` found every view up to date and
exited without an error; it printed nothing, so the target now says
where the views are and that each was read back. ``make ci`` in a fresh
checkout of ``2f3e97b`` with an empty ``HOME`` and an empty build folder
gave ``6 passed, 0 failed`` in 25 min at 4 threads.

Release 1.0 is the tag ``v1.0``. The tagged commit adds this record,
the documents and the ``make views`` message to the released build's
commit; its RTL, constraints and flow stages are those of ``2f3e97b``.
