============================
mutants-1: first mutant draw
============================

With every bench run passing, the sign-off coverage and mutant checks were
run on the RTL. Coverage passed (98.4% of lines, 98.2% of branches). The
mutant check caught 21 of the 30 mutants drawn over all modules (at least
26 needed) and 18 of the 20 in control logic (at least 14):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 256 s
         fail all: 70 % (at least 85), 21 of 30 caught

The survivors and the behaviour that no run showed are given in the
following table.

======  ==================================================  ======================================
Mutant  Change                                              Behaviour not shown
======  ==================================================  ======================================
3       EVENTS clear request stuck on                       an event after a clear
8       one bit of the bits-still-to-arrive count stuck     a token issued with under 31 bits
                                                            left in that slot
17      phase generator run enable inverted                 test mode with ``scan_en`` at 0
19      phase-generator clock select stuck at test mode     none in functional use
21      one phase gate clocked on the falling edge          shift only
24, 25  band ownership bits stuck                           all 16 bands in use and reused
28, 29  close and error qualifiers stuck                    per-slot ordering after a close
102     table-memory select register enable inverted        none: beats are two cycles apart
106     count-writer reset condition stuck                  prediction across group starts
======  ==================================================  ======================================

The bench is being extended for each of these (run ``mutants-2``).
Mutants 19, 21 and 102 change nothing that a legal functional stimulus can
show. The phase timing that 19 and 21 concern is checked on the final
netlist by the scan shift simulation, not by the bench.
