==================
Nosean-CTD run log
==================

1 Runs
======

Each flow run that decided something is listed in the following table,
with its record beside it. Slack is setup at SS with the 5% derates and
38 ps of uncertainty. Placement runs use ideal clocks and placement
parasitics. Cell area includes taps, and utilization counts cells, taps
and macros over the core.

============  ============  =========  =========  ========  ========  =====  ==========  =====
Run           Stage         WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Cell area   Util
============  ============  =========  =========  ========  ========  =====  ==========  =====
``synth-1``   synthesis     --         --         --        --        --     --          --
``place-1``   placement     -211.7     -3,363     --        --        --     --          53.3%
``place-2``   placement     +5.9       0          --        --        --     --          53.2%
``place-3``   placement     -10.7      -107       --        --        --     10,079 um2  52.0%
``place-4``   placement     +11.5      0          --        --        --     --          52.1%
``place-5``   placement     -0.5       -0.5       --        --        --     10,108 um2  52.1%
``cts-0``     clock tree    +2.4       0          +10 ps    --        --     --          54.0%
``cts-1``     clock tree    --         --         +10.3 ps  --        --     --          --
``route-1``   global route  +14.0      0          +10.3 ps  0         --     --          --
``grid-1``    placement     --         --         --        --        --     --          --
``place-6``   placement     -16.2      -16.2      --        --        --     10,093 um2  52.1%
``place-6``   global route  +10.2      0          +10.0 ps  0         --     --          --
``route-2``   detail route  --         --         --        0         0      --          --
``full-1``    sign-off      +31.9      0          -27.9 ps  0         0      10,569 um2  53.5%
``eco-1``     ECO           +31.0      0          +5.5 ps   0         0      10,572 um2  53.5%
``full-2``    sign-off      +12.0      0          +5.1 ps   0         0      10,633 um2  53.6%
``full-3``    sign-off      +14.5      0          +4.8 ps   0         0      10,615 um2  53.6%
``full-4``    sign-off      +40.2      0          +5.3 ps   0         0      10,638 um2  53.6%
``eco-3``     sign-off      +40.6      0          +4.3 ps   0         0      10,638 um2  53.6%
``full-5``    sign-off      +40.6      0          +4.3 ps   0         0      10,638 um2  53.6%
``eco-4`` A   ECO func      +42.6      0          +4.4 ps   --        0      --          --
``eco-4`` B   sign-off      +24.7      0          +3.5 ps   --        1      --          --
``full-6``    sign-off      +27.4      0          +5.0 ps   0         0      10,672 um2  53.7%
``place-7``   placement     -71.3      -508       --        --        --     --          52.3%
``full-7``    detail route  +8.7       0          -3.1 ps   0         0      --          --
``place-8``   global route  -20.6      -20.6      +8.2 ps   --        --     --          --
``full-8``    sign-off      -19.8      --         +4.3 ps   0         0      10,842 um2  --
``eco-5`` 2   sign-off      -1.7       --         +4.4 ps   --        --     --          --
``eco-5`` 3   sign-off      +8.6       0          -10.9 ps  0         0      10,691 um2  --
``full-9``    sign-off      +8.6       0          +4.0 ps   0         0      10,692 um2  53.8%
``cts-2``     placement     -97.8      --         --        --        --     --          --
``cts-2``     clock tree    -56.0      --         --        --        --     --          --
``cts-2``     global route  -151.3     -857       +9.7 ps   0         --     --          --
``cts-3``     clock tree    +20.4      0          +15.0 ps  --        --     --          --
``cts-3``     global route  +9.8       0          +10.0 ps  0         --     --          --
``full-10``   sign-off      +4.9       0          -16.3 ps  0         0      10,364 um2  --
``full-11``   sign-off      +3.6       0          +4.3 ps   0         0      10,391 um2  53.1%
``full-12``   sign-off      +3.6       0          +4.3 ps   0         0      10,391 um2  53.1%
``full-13``   sign-off      +18.6      0          -85.4 ps  0         0      10,471 um2  53.3%
``full-14``   clock tree    --         --         -125 ps   --        --     --          --
``full-15``   sign-off      +5.2       0          +2.8 ps   0         0      10,473 um2  53.3%
``full-16``   sign-off      +16.7      0          +4.3 ps   0         0      10,491 um2  53.3%
``full-17``   sign-off      +16.7      0          +4.3 ps   0         0      10,491 um2  53.3%
``full-18``   sign-off      +16.7      0          +4.3 ps   0         0      10,491 um2  53.3%
============  ============  =========  =========  ========  ========  =====  ==========  =====

From ``place-7`` on, the runs build the 900 MHz grade, and their slack
is read at a 1,111 ps core clock.

Verification runs that decided something are listed in the following
table.

==============  ======================================  =====================================
Run             Check                                   Result
==============  ======================================  =====================================
``bench-1``     sign-off bench, 12 runs                 all pass, 1,981 tokens per kcycle
``mutants-1``   sign-off coverage and mutants           coverage 98%, mutants 21 of 30 and
                                                        18 of 20
``mutants-2``   sign-off coverage and mutants           coverage 99%, mutants 25 of 30 and
                                                        19 of 20
``mutants-3``   sign-off mutants, shift output timing   mutants 28 of 30 and 19 of 20
``gatesim-1``   sign-off gate simulation, synthesized   12 runs pass from four starts each;
                netlist                                 final netlist not yet built
``rtl-1``       sign-off register match, three          best 58 of 13,028 next states differ;
                synthesis and RTL attempts              open
``rtl-2``       sign-off register match, equal          passes on the floorplan database;
                registers kept apart                    54 points on random runs
``route-3``     router's check on the whole die,        1 violation on all three gcell
                layout B of ``eco-4``                   grids, the one sign-off found
``repeat-1``    two builds of ``15d52f7`` side by       identical fingerprints through
                side, and at four and eight threads     detailed routing; threads equal
                                                        through global routing
``power-1``     sign-off power of ``full-9`` by unit,   100.06 mW at 900 MHz; 7,668 flops
                workload enable and SRAM port shares    load in under 5% of cycles
``mutants-4``   sign-off mutants on the gated RTL,      27 of 30 and 19 of 20; every gate
                bench runs that exercise each gate      exercised
``rtl-3``       sign-off register match, lane 1's       passes on the floorplan database of
                folded queue counts                     the new synthesis; 54 points on
                                                        random runs
``rtl-4``       bench phases for the five RTL faults    each fails on release 1.2 and
                of release 1.2; ``scan_en`` timing      passes on the repairs; ``scan_en``
                                                        met on 1.2's clock-tree database
``rtl-5``       bench phase for a core reset that       fails on release 1.3 and passes on
                meets a snapshot capture; exact         the mend; the netlist that failed
                next state in the four-state check      in ``full-13`` passes on its merits
``rtl-6``       edge of the first APB access after      derived bound met in 12,000 trials
                the two resets, in a directed           at each of 13 ``clk`` periods;
                simulation of the crossing              edge 8 at the planned clocks
``bench-2``     bench under Verilator's random start    6 of 12 seeds stop at the first
                of registers                            edge, since ``rst_n`` never falls;
                                                        a copy where it falls passes
``bench-3``     a fault in the count context's top      the new ``counts`` phase fails on
                count; sign-off function checks with    it; both grades' function checks
                the ``counts`` phase                    pass with unchanged figures
==============  ======================================  =====================================

Records of single problems that the runs above met are ``slew-1`` (the
electrical margin of the repair stages) and ``eco-2`` (the ECO stage of
``full-2`` and its routing retry). The clock multiplexers' select net,
the one miss of ``full-4``, is described in that run's record, and
``eco-3`` ran the changed ECO stage on ``full-4``'s routed database
through the sign-off command, which passed. ``full-5`` is the whole run
from a clean build that signs the block off, and ``release-1.0``
applied the release bars to its build.

``eco-4`` found why the ECO stage's incremental routing stopped on scan
pins (DRT-1231), and ran the changed stage without its retry on two
layouts built here: A at eight threads and B at four, B through the
sign-off command's slack, electrical and routing checks. Its B row
gives only those checks, and the routing violation there predates the
ECO stage. ``full-6`` is the whole run from a clean build of the
changed ECO stage that signs the block off again, and ``release-1.0.1``
applied the release bars to its build.

``place-7`` placed the frozen netlist at 1,111 ps and classed the worst
paths for the 900 MHz grade. ``full-7`` is its first attempt with the
flow of 1.0.1, built stage by stage through detailed routing. Its ECO
stage was lost when the machine stopped, and ``full-8`` runs the same
attempt whole. Its ECO stage buffered a ready port for a hold miss that
only a session with both corners shows, and it missed 900 MHz by
19.8 ps. ``place-8`` tried fences for the loops and was not taken.

``eco-5`` ran two changes of the ECO stage on a copy of ``full-8``'s
routed database. The second met 900 MHz in func and missed shift hold
on three scan input paths, which the func-only form of the change
addresses.

``full-9`` is the whole run from a clean build of that func-only form,
with its four-thread twin through the ECO stage (byte-identical). It
signs the one layout off at 900 MHz and at 800 MHz, and
``release-1.1`` applied the release bars of both grades to its build.

``power-1`` measured release 1.1's power before clock gating, and
``cts-2`` took the gated RTL through the tree step and global routing
in trials, with a tree about 190 ps deeper at SS. ``cts-3`` found why
(the tree builder takes a gate for a macro sink) and replaced the tree
step's leaf level: gate copies at placement, leaf buffers, and a tree
built above them through stand-in registers.

``full-10`` is the first routed gated layout, on the flow of
``cts-3``, taken through the sign-off command in both grades as a
trial: power 60.82 mW at 900 MHz (100.06 in ``full-9``), with shift hold
from the scan inputs and the register match against the RTL open.
``rtl-3`` found the register match's fault (synthesis folded lane 1's
context queue counts into wide words), and ``eco-6`` the shift hold
misses' (the ECO stage read the SDC before the SPEF, so the port
budgets took other reference registers than sign-off); ``eco-6`` ran
the changed ECO stage on ``full-10``'s database and read the scan
inputs' hold in one-corner sessions, not through the sign-off command.

``full-11`` is the whole run from an empty build folder with both
fixes: it signs the gated layout off at 900 MHz and at 800 MHz (60.96
and 56.33 mW), and the release bars of both grades passed on its build.
Its commit was lost with the machine that ran it. ``full-12`` is the
same run at commit ``f813bbd``, which carries the same changes, on the
next machine: it repeats ``full-11`` byte for byte and builds release
1.2, and ``release-1.2`` applied the release bars of both grades to its
build.

``rtl-4`` mended five RTL faults of release 1.2 and timed ``scan_en``
in shift. ``full-13`` is the first layout of those repairs: it missed
shift hold on a path from ``sec_valid`` into the new peek copy's clock
gate and clock slew at one gate copy, and its synthesized netlist failed
the four-state check. ``full-14``
put the gate copies on the five-unit gate and stopped in the tree
step's hold repair. ``full-15``
is the whole run with leaf clusters held to 40 um; it signs release 1.3
off in both grades.

``rtl-5`` mended the status snapshot crossing across a core reset and
the four-state check of netlists. ``full-16`` judged the layout of the
mend at four threads, and ``full-17``, the same flow at eight threads
with the bench phase and the check's mend, repeats it byte for byte and
builds release 1.4.

``rtl-6`` derived the edge by which the first APB access is taken after
the two resets, for every order of their releases, and checked it in a
directed simulation of release 1.4's crossing. The RTL is unchanged.

``bench-3`` added the ``counts`` case as a second phase of the
``sparse`` run, since no case's context map told two count contexts on
one side of context 18 apart. The RTL is unchanged. ``full-18`` is the whole
run at that commit: it repeats ``full-17`` byte for byte and signs it off
in both grades, with the ``counts`` phase in the bench and in the gate
simulation of both netlists.
