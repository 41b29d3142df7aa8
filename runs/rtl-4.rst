==============================================================
rtl-4: pass record hold, abort, orphan records, status reads
==============================================================

Release 1.2 broke the interface specification in five places in the
RTL, and its shift constraints left ``scan_en`` untimed. Each fault was
mended at its cause, and each RTL fault got a testbench check that fails
on release 1.2 and passes on the mended RTL.

1 Faults and mends
==================

Pass and table records taken while the lanes were busy (interface
specification, Section 3.5). ``sec_ready`` was formed only from beats
already taken, so a pass or table header crossed the port at once and
was held inside (``PARSE_HOLD``) until both lanes were idle. Before a
header, ``sec_ready`` now rises only for a beat already presented. A
beat with the marker and a pass or table kind is held for its first
cycle and then by the full header check of a registered copy
(``peek_q``), and crosses once the unit and both lanes have been quiet
for four cycles. The full check straight from the pins was tried first
and failed placement timing:

.. code-block:: text

   check from the pins     sec_data[97] -> u_in.sec_ready_q   -115.3 ps (placement, SS, 900 MHz)
   check from the copy     sec_data[123] -> u_in.sec_ready_q  +142.0 ps

Hang after an invalid header (Section 3.6). A buffer read granted in
the cycle before the parser entered discard was cut by the abort, while
the lane kept its ``word_in_flight`` flag, so the lane never went idle
and the pass record was never applied. In discard, a presented pass
header now aborts every slot only once the buffer read pipeline, the
descriptor beats and the group starts are empty, so that both sides
agree on what is in flight, and the word pipeline is no longer cut.

Request accepted after the abort's pass record (Section 3.6). With the
pass header held at the port until its abort has acted and the lanes
are idle, no request of an aborted group can follow it. An abort still
withdraws a request that has not been accepted.

Orphan record taken as an answer (Section 3.6). The slot's pending
counts rose at the grant, when a request was first presented, so a
record that met a presented but unaccepted request was kept as its
answer. The presented request and those accepted at the header's edge
or the next are now taken off when the header is judged, so a record is
an answer only to a request accepted before its header crossed.

Status reads around an APB reset (Section 5). The APB copies of
``STATUS``, ``EVENTS`` and the counters were reset by the APB reset, and
``apb_pready`` rose two cycles after it whether or not a snapshot had
arrived. The snapshot crossing's APB side no longer takes the APB reset,
and ``apb_pready`` waits for a snapshot captured since the reset (none
while the core is in reset).

Core reset into the read data (Section 5). ``apb_core_in_reset``, cleared
asynchronously by ``rst_n``, reached the 32 read data flops with no APB
flop between. It now passes two ``apb_pclk`` flops
(``u_clkrst.u_core_in_reset_sync``) before the read data, the
``core_reset`` event and the copies' reset, and the asynchronous copy
resets only the handshake side of the crossings. A narrow case stays
open (``full-13``): a core reset that asserts while a snapshot capture is
in flight can change the held word under the capture.

``scan_en`` untimed in shift. The shift SDC held ``scan_en`` by case
analysis on the port. It is now held at 1 on the SE pins of the scan
flops and register clock gates (13,388 pins), and the port has an input
delay of 0 to 1,250 ps against ``test_clk``, so its paths into the phase
generator and the phase gates' enables are timed. A budget from the
falling edge (0 to 500 ps) failed the locked shift port limit in the
early check (at least half the period as written). On release 1.2's
clock-tree database with estimated parasitics the nine endpoints met
setup by 538.3 ps (SS) and 750.2 ps (FF), and hold by 41.5 and 15.9 ps,
and every other shift endpoint kept its slack.

2 Testbench
===========

Sign-off allows twelve bench runs and the bench had twelve, so each new
check runs as a second phase of an existing run, after the first phase
has completed and passed its own checks. The phase puts both domains back
in reset and clears every run option.

==============  ==============================================================
Run             Second phase
==============  ==============================================================
order_change    lane 1 drains one beat in eight; no pass or table header may
                cross while a block of a started group has yet to drain
starved         four invalid headers in mid-decode, each followed at once by a
                pass record and a 128-beat order record with no answer after
                it; both records taken and STATUS idle with the new pass within
                2,000 cycles, and no request taken after a pass header
backpressure    orphan data and descriptor records sent while the slot's
                request is presented but not accepted, and one with the
                request accepted between header and payload; the case still
                decodes to its expected output
apb             TOKENS0, TOKENS1, BLOCKS, STATUS and EVENTS read across a
                three-cycle APB reset return values the core held
core_reset      reads whose setup phase ends 1 ns after ``rst_n`` falls return
                the whole pre-reset word; ``core_in_reset`` shows later
==============  ==============================================================

The five runs were run on release 1.2's RTL and on the mended RTL, each
built with the sign-off bench's Verilator options. On release 1.2 each
fails in its second phase:

.. code-block:: text

   order_change  BENCH FAIL pass record 0x32 header taken at cycle 7263 while lane 0 slot 0 is draining a block.
   starved       BENCH FAIL group data request for slot a taken at cycle 4741 after a pass record header and before any group start of its pass.
   backpressure  BENCH FAIL EVENTS 0x00000020 after a group data record for slot 0 sent while its request was presented but not yet taken.
   apb           BENCH FAIL TOKENS0 read at once after an APB reset returned 0, where the core counted from 57 to 75.
   core_reset    BENCH FAIL STATUS 0x00000004 in a read whose setup phase ends 1 ns after rst_n fell, where the core held 0x00005a02.

With its request check switched off (a probe, not kept), ``starved``
fails on release 1.2 at the hang: "2 of the 131 beats of the pass and
order records sent after an invalid header were taken in 2000 core
cycles". On the mended RTL all twelve runs pass.

The hang and the late request show only when the abort meets a word or a
request in flight: on release 1.2 a single abort point met the hang at
about one point in five and the late request at about one in fourteen,
so the phase tries four abort points. A later RTL with other timing
could pass all four without the fault. The metastable outcome of part 6
is not simulated: the run checks the two-flop delay that prevents it.

3 Figures
=========

The workload gives 1,980 tokens per 1,000 cycles, against 1,981 before
(goal at least 1,900). With the header check allowed to raise
``sec_ready`` before the beat is presented (a probe that breaks the
hold), it gives 1,981 again, so the token lost is the cycle that a
header now waits for ``sec_valid`` when the producer had none presented.
