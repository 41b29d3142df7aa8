============================================
gatesim-1: bench on the synthesized netlist
============================================

The sign-off gate simulation ran every bench run on the synthesized
netlist (``build/nosean_ctd/1_synth.v``), from three random starts and from
all ones. The first attempt failed the endings and group_error runs on
TOKENS1 by one token, the miscount that ``mutants-2`` records, and passed
every other run. After the fix in ``ctd_lane``:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 134 s
         error final/build: files.odb: there is no file build/nosean_ctd/6_final.odb
   PASS  size         2 of 2 items passed, 24 s
   figures: synth_cells=60512

All twelve runs pass on the synthesized netlist from every start,
including the first block from an all-ones start (finding R3). The final
netlist does not exist yet, so its half of the check could not run.
