========================================
Nosean-CTD design review
========================================

1 Scope
=======

The architecture plan was reviewed before design work against the
requirements alone, by working concrete cases through it. A second review
of the plan followed, and the project added its own findings while writing
the specification. Every finding below was shown with a failing case, and
the plan or the specification was changed for it. Each row names the
testbench run, assertion or flow run that covers it.

2 First review
==============

The following table keeps the findings of the first review.

====  ======================================================  ========  ================================================================  ==============================
Ref   Failing case                                            Severity  Fix                                                               Covered by
====  ======================================================  ========  ================================================================  ==============================
R1    A pushed stream stalls behind a slow slot's full        high      Group data and descriptors are pulled by per-slot requests,       bench ``test=bitrates``
      buffer share, so mixed bit rates fill about 58% of                and the producer answers each with one record.
      issue slots against 95%.
R2    A whole 16x16 unit held until its drain ends caps the   high      16 bands of 64 coefficients, claimed on first write and freed     bench ``test=workload``
      fill at 1,876 tokens per 1,000 cycles.                            band by band as drained, with a write queue.                      (all-16x16 stretch)
R3    Words never written drain stale coefficients of an      high      A written flag per word, cleared on claim; clear words drain      bench ``test=sparse``, gate
      earlier block, and all ones after gate-level start.               as zero.                                                          simulation from all ones
R4    Lane 1's macros and the input buffer need 260 um in a   high      Input buffer at the south centre, register files upright,         floorplan run and
      238 um core.                                                      heights re-derived from the measured core.                        ``flow/check_floorplan.tcl``
R5    A section whose last chunk has under 31 bits of         high      The group start carries the length in bits, a slot may issue      bench ``test=endings``
      padding never issues its last token and hangs.                    once every remaining bit is in its window, and a read past the
                                                                        end is a group error.
R6    A core reset in mid-record makes payload parse as       high      Headers carry a marker, kind and length that are checked; group   bench ``test=core_reset``,
      headers.                                                          starts are refused until a pass and its tables have loaded.       ``test=bad_header``
R7    The phase generator starts at X in shift and its        medium    Binary counter held by a synchronous load while ``scan_en`` is    shift simulation; early
      enables are unclocked in func.                                    0, clocked through a multiplexer that selects ``clk`` in func.    sign-off in func
R8    Strict round robin with 5 or 6 slots turns every        medium    The loop stays at four cycles and the scheduler issues from any   bench ``test=starved``, RTL
      fifth cycle into a bubble when one slot starves.                  ready slot; extra slots are spares.                               assertion on issue spacing
R9    A clock advance for the SRAMs shrinks at FF and hold    medium    The advance is set from its FF value and one delay cell per       run ``cts-1`` and the
      repair on 1,536 macro inputs remains.                             macro input is budgeted.                                          project clock report
R10   An order record applied while tokens are still in the   medium    Table records wait until both lanes are idle, coefficient         bench ``test=order_change``
      coefficient pipeline.                                             pipelines and drains included.
====  ======================================================  ========  ================================================================  ==============================

3 Second review
===============

The following table keeps the cases of the second review that held for
the plan.

======  ======================================================  ========  ================================================================  ==============================
Ref     Failing case                                            Severity  Fix                                                               Covered by
======  ======================================================  ========  ================================================================  ==============================
S1      No record tells a lane the size, channel or context     high      A pulled descriptor record (``sec_req_desc``), four descriptors   every bench run
        of each varblock, so decoding cannot start.                       a beat, two beats queued per slot.
S2      After a group error or a bad header, the producer       high      After a group error the slot still requests and discards the      bench ``test=group_error``,
        waits for requests that never come, and the decoder               rest of the group. After a header error the producer abandons     ``test=bad_header``
        waits for data.                                                   the pass, and its next pass record aborts every slot.
S3      In test mode with ``scan_en`` at 0, group 0 is          high      No gate is enabled while ``scan_en`` is 0, and group 0 pulses     phase-generator unit test;
        clocked by every ``test_clk`` edge and overwrites a               four ``test_clk`` cycles after ``scan_en`` rises.                 shift simulation
        captured response.
S4      Six slots of dense 16x16 varblocks claim all 16 bands   high      A varblock is admitted only if the maximum band needs of all      RTL assertion on the
        with none complete, and the lane stops for good.                  open varblocks total at most 16, counted until the last           reservation; bench
                                                                          coefficient is written, not only until it issues.                 ``test=workload``
S5      A pass record applied at once lets pass N's last        medium    Pass records are held until both lanes are idle, like table       bench ``test=order_change``
        tokens decode with pass N+1 settings.                             records, and are sent only after pass N's last chunk.
======  ======================================================  ========  ================================================================  ==============================

4 Project findings
==================

The following table keeps the faults found while the specification was
written.

======  ======================================================  ========  ================================================================  ==============================
Ref     Failing case                                            Severity  Fix                                                               Covered by
======  ======================================================  ========  ================================================================  ==============================
R11     An alias entry at JPEG XL's 12-bit precision needs      high      The distribution precision is 9 bits: 512 slots in 32 buckets     model self-test; every bench
        4 x 12 = 48 bits (cutoff and symbol, both                         of 16, which fits 36 bits. Streams must be coded with 9-bit       run
        frequencies, offset), and the distribution memory                 distributions. The limit is the fixed macro, and is reported
        holds 39.                                                         as open against the requirements.
R12     The top-row counts for six slots need 144 words in a    low       ``GROUPS`` is at most 5.                                          synthesis at the chosen
        128-word memory.                                                                                                                    ``GROUPS``
R13     Counting only varblocks with tokens still to issue      high      Admission counts varblocks until their last coefficient is        as S4
        deadlocks when the write queue holds a finished                   written.
        varblock's last coefficients behind one that waits
        for a band.
======  ======================================================  ========  ================================================================  ==============================

5 Closure findings
==================

The following table keeps the faults that the back-end runs and the
sign-off runs found after RTL freeze, each of which changed the flow or
the RTL. The runs are described in ``runs/``.

======  ======================================================  ========  ================================================================  ==============================
Ref     Failing case                                            Severity  Fix                                                               Covered by
======  ======================================================  ========  ================================================================  ==============================
C1      On an SRAM lying on its side, each signal pin is a      high      The flow routes from copies of the three side-lying LEFs whose    run ``route-2``; sign-off
        24 nm M4 square inside an M4 obstruction, which no                pins are M4 stubs that hold a whole via, and sign-off reads the   ``macros``, ``routing``
        via can reach, and detailed routing stops.                        same copies.
C2      Upright register files had pins off the M4 tracks, so   medium    Each upright register file is placed on a row that puts its       run ``route-2``
        the router found no access point on some of them.                 pins on M4 tracks.
C3      The stock grid pitches gave 3.7% static drop on VDD     high      M5 straps every 2.7 um, M7 every 10.8 um and M8 and M9 pairs      run ``grid-1``; sign-off
        at 59 mW against the 2.4% sign-off limit.                         every 6.4 um (specification, Section 8.4).                        ``ir``; own shift IR script
C4      After routing, hold missed by 5.1 ps in func at FF      high      A scripted ECO stage on extracted parasitics repairs hold in      run ``eco-1``; sign-off
        and by 27.9 ps on shift links at SS.                              func and then in shift, and routes the change incrementally.      ``slack``
C5      Each shift phase gate (ICGx1) drives its group          medium    The ECO stage gives all four phase gates the three-unit cell.     run ``eco-1``; sign-off
        multiplexers across the block with 377 ps of slew                                                                                   ``electrical``; scan shift
        against 320 ps.                                                                                                                     simulation
C6      Incremental routing after the ECO stopped on a pin      medium    The step is run again with that pin's net rerouted from           run ``eco-1``
        that lost its only access point (DRT-1231).                       scratch, at most three times.
                                                                          Replaced by C12.
C7      The final netlist could not be matched with the RTL     high      Synthesis keeps every register's encoding and bits, and keeps     runs ``rtl-1``, ``rtl-2``,
        register by register: FSM recoding, output flops                  equal registers apart (no FSM recoding, no read-port merging,     ``full-4``; sign-off ``rtl``
        merged into read ports, a renumbered array bit and                no register merging); the drain holds the last beat's band.
        43 register bits merged into equal registers.
C8      A scan flop drove 25 fF over 80 um with 318.5 ps of     medium    Slew and capacitance are repaired 10% inside the limits on        run ``full-2``; sign-off
        slew against 320 ps, since repair stopped at the                  estimated parasitics and 5% in the ECO stage.                     ``electrical``
        limit and extraction differs from the estimate.
C9      Scan chains ended on APB registers and on a             high      The stitcher ends every chain on a core flop that is no           runs ``full-3``, ``full-4``;
        synchroniser source, which made their scan_out ports              synchroniser stage and feeds no flop of the other domain.         sign-off ``crossings``
        unlisted crossings.
C10     The tree builder hung a register on a level-4 branch    medium    A step after the tree builder gives every register on a net       runs ``full-3``, ``full-4``;
        net 67 um from its driver: 105.3 ps of clock slew at              that drives two or more tree buffers its own leaf buffer.         sign-off ``clocks``
        TT against 60 ps.
C11     The test_mode select net of the clock multiplexers      medium    The ECO stage's func repair lifts the case analysis of            runs ``eco-3``, ``full-5``;
        reached 321.7 ps of slew at SS against 320 ps: the                ``scan_en`` and ``test_mode``, as placement's repair does.        sign-off ``electrical``
        tree step moves the multiplexers after the only
        repair that lifts the net's case analysis.
C12     A rebuild of release 1.0 on another machine stopped     high      The ECO stage routes again only the nets on changed cells, and    runs ``eco-4``
        in the ECO stage: DRT-1231 on another scan enable                 every net whose wire joins a pin in a gcell without an access     (layouts A and B),
        pin in each of three retries. The existing wire                   point of that pin near a net routed again. The neighbour rip-up   ``full-6``
        joins the pin's M2 strap in a router window that                  and the retry are removed.
        holds no access point of the pin.
C13     The two assembly register files of each lane swap       low       The floorplan orders them, and the clock step orders its SRAM     runs ``repeat-1`` (one
        places from run to run, even at one commit and one                taps, by instance name.                                           machine) and ``full-8``
        thread count: they are taken in the order of their                                                                                  (a second machine)
        object handles, which follows memory addresses.
C14     On one layout the detailed route left an M3 corner-     medium    After detailed routing the route stage runs the router's check    run ``route-3`` (layout B
        spacing violation that the router's last count gave               again on the whole die on three gcell grids and stops on any      of ``eco-4``); ``full-8``
        as zero; only the sign-off routing check found it.                marker that all three report.
C15     The layout is signed off at two core clocks, but the    low       The func SDC, Liberty, timing and IR views are written and        run ``full-9``
        func views were written at one, and their readback                read back in a folder per grade, each against that grade's
        compared them with one grade's sign-off figures.                  sign-off run.
C16     At 900 MHz the ECO stage buffered coef0_ready for a     high      The ECO stage's hold repair excludes hold paths from the input    runs ``full-8``, ``eco-5``,
        hold miss seen only with SS and FF in one session,                ports in func, which sign-off times at each corner alone. A       ``full-9``
        whose port reference register differs from sign-off's             setup margin on hold repair did not keep the buffer off.
        at FF; the port paths lost 41.6 ps of setup.
======  ======================================================  ========  ================================================================  ==============================

6 Clock gating review
=====================

The clock gating of release 1.2 (``runs/power-1.rst``) was reviewed
before its release build by a reader with no part in the change, by
working cases through the RTL, the flow scripts and small timing and
dealing models. The bench passed at every step of the review with 1,981
tokens per 1,000 cycles. The following table keeps the findings.

======  ======================================================  ========  ================================================================  ==============================
Ref     Failing case                                            Severity  Fix                                                               Covered by
======  ======================================================  ========  ================================================================  ==============================
G1      With ``scan_en`` held at 1, OpenSTA passes no clock     high      The sign-off command times registers behind a gate whose test     sign-off ``constrained`` in
        through a register gate, so in a plain OpenSTA                    enable is held at 1. The flow's sessions time the gates open      shift (early run: no register
                                                                                                                                            unclocked, no endpoint
                                                                                                                                            unconstrained); shift hold
                                                                                                                                            of the first gated layout
        session the 6,834 gated flops go untimed in shift                 (case 0 on their test enable, no enable check), and the shift
        (shown on a three-flop chain). Only the flow's                    SDC view carries the same statements for OpenSTA users. The
        sessions time them open.                                          committed shift SDC stays as sign-off reads it.
G2      The context unit's per-element rewrite assigned a       medium    Each element is assigned on its own.                              ``own-xcheck`` on the RTL
        row of an unpacked array, which Icarus cannot
        elaborate: the four-state check could not run.
G3      Gated items dealt whole and first left the groups       medium    Gated items go to the group with the most room left, and single   open: the spread of each group
        unevenly spread over the die: in one layout group 1               flops then even out each tile of the curve. A gate's registers    by tile and the trees' mean
        held 0 to 39 flops in the north-east tiles and 504                lie together, so the largest gates still weight their tiles.      latency in the first gated
        in one south-west tile.                                                                                                             layout
G4      The specification placed capture at ``test_mode`` 1     low       Capture is in func, and a capture cycle can write a register      specification, Section 6
        and ``scan_en`` 0, where nothing is clocked.                      file.
G5      With the read clock stopped, a register file's data     low       The specification no longer promises held data. Read data is      listed as a weakness of the
        holds instead of turning unknown after an unread                  used only in the cycle after its read (reviewed for the input     bench
        cycle, so the bench no longer sees a consumer that                buffer, pools and top rows).
        uses stale read data.
G6      The power plan said crossing registers stay ungated,    low       The record states the exception and its reason. The crossing      ``power-1``; sign-off
        but the 112-flop status snapshot is gated.                        check runs on the gated netlist.                                  ``crossings``
G7      ``ctd_rans`` and ``ctd_coef_queue`` took a scan         low       Both ports are removed.                                           lint
        enable input with no gate behind it.
======  ======================================================  ========  ================================================================  ==============================

The tree step's early gated registers (53 ps at FF, 8,595 hold misses in
the first gated clock tree) were found by the flow, not by the review,
and are described with the layout run. The following table keeps the
findings of the gated layout runs that changed the flow.

======  ======================================================  ========  ================================================================  ==============================
Ref     Failing case                                            Severity  Fix                                                               Covered by
======  ======================================================  ========  ================================================================  ==============================
L1      The tree builder takes a clock gate for a macro sink    high      Placement splits each gate into copies of one leaf cluster, the   runs ``cts-3`` (trials and
        with its branch's latency and delays the register                 tree step gives free registers leaf buffers alike, and the        tree step); clock report of
        tree to meet it: 12 to 17 buffer levels, 606 ps at                builder builds the tree above the leaf cells through stand-in     each build
        SS against 415 ps in release 1.1, 9,708 hold buffers              registers. No builder option served (``cts-3``, Section 1).
        and scan_in to APB paths 151 ps short at global route.
L2      Gates tapped by hand into a tree built without them     medium    Replaced by the leaf cells of L1, whose stand-ins make the tree   run ``cts-3``, Section 2
        found no net where only gated registers lie: 41 gate              reach every leaf cell.
        copies on one leaf net, 212 ps late.
L3      On the tree above the leaf cells, SRAM taps chosen      medium    Each SRAM clock pin gets a leaf cell (its gate or a tap buffer)   run ``cts-3``, Section 3;
        among tree nets missed their advance by up to 95 ps.              with a borrowed stand-in, and moves up at most two levels.        ``make clock-report``
L4      Synthesis folded lane 1's context queue counts, four    high      Synthesis runs Yosys's memory step without port widening, so      sign-off ``rtl`` of the
        two-bit words written per element, into two four-bit              each register array keeps one word per element and each flop      release build ``full-12``
        words, whose flops took other elements' names                     its element's name in both lanes. Shown first on a netlist of
        (``queue_count[0][2]`` held ``queue_count[1][0]``).               the new synthesis, ``rtl`` proved 12,958 of 13,012 next states,
        The register match of ``full-10`` against the RTL                 the rest over 64 random runs without a difference.
        failed over the whole lane (1,873 next states).
L5      The ECO stage read the SDC before the SPEF, so the      high      The ECO stage reads the SPEF first, as sign-off does. On          sign-off ``slack`` (hold in
        port budgets took reference registers chosen without              ``full-10``'s final database, ``scan_in[38]`` read -14.1 ps at    shift) of the release build
        wire delay: ``scan_in[38]`` to                                    SS with the SPEF first and +5.9 ps the other way round.           ``full-12``
        ``u_cdc.apb_snapshot_events[0]`` read +5.9 ps at SS
        there and missed hold in shift at sign-off by
        16.3 ps.
======  ======================================================  ========  ================================================================  ==============================
