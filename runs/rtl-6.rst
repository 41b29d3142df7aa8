===================================================
rtl-6: first APB access after the two resets
===================================================

The interface specification, Section 5, gives the rising ``apb_pclk``
edge by which the first APB access is taken after an APB reset. Release
1.4 did not meet the bound given there for a running core,
``7 + floor(3 x Tclk / Tpclk)``, when ``rst_n`` rises shortly before
``apb_presetn``. With ``clk`` at 1.25 ns, ``rst_n`` rising 0.8 ns before
an ``apb_pclk`` edge and ``apb_presetn`` 6.1 ns after it, a ``STATUS``
read presented from the end of the APB reset waits with ``apb_pready``
low and is taken at edge 8. No data is lost and no APB rule is broken,
so the RTL is unchanged. This record derives the bound from the crossing
and checks it in a directed simulation. The interface specification,
Section 5, and the integration notes, Section 3, now give it.

1 Derivation
============

Edges are rising ``apb_pclk`` edges numbered from the rise of
``apb_presetn``, so edge 1 is the first after it. As in the rest of
Section 5, a synchronizer stage takes a change at the first edge of its
clock after the change. ``f3`` stands for ``floor(3 x Tclk / Tpclk)`` and
``f4`` for ``floor(4 x Tclk / Tpclk)``.

In the slave, ``apb_rst_n`` is high from edge 2 and ``ready_delay`` from
edge 3. ``apb_pready`` rises at the first edge ``e`` of 4 or later at
which ``apb_snapshot_fresh`` or ``apb_core_in_reset`` is 1, and the
access is taken at ``e + 1``. ``apb_snapshot_fresh`` is set by the first
capture at edge 3 or later. ``apb_core_in_reset`` is 1 from the second
edge after ``rst_n`` falls until the fourth edge after it rises. While it
is 1, the request synchronizer and ``apb_snapshot_ack`` are held at 0.
``R`` below is the number of the first edge after ``rst_n`` rises, zero
or negative if that edge comes before ``apb_presetn`` rises.

The edge at which the access is taken follows from the order of the two
releases as the following table gives.

=====================================  ==============================================  ==========================
Case                                   Steps                                           Access taken by edge
=====================================  ==============================================  ==========================
``R`` of 1 or more (``rst_n`` low at   ``apb_core_in_reset`` is 1 at edge 4            5
the rise of ``apb_presetn``, or risen
after the last edge before it)
``R`` from -3 to 0                     handshake held through edge ``R + 3``; first    ``max(8, 5 + f4, 7 + f3)``
                                       stage takes the request at edge ``P``, at
                                       most ``max(R + 4, R + 1 + f4, R + 3 + f3)``;
                                       capture at ``P + 2``, ``apb_pready`` at
                                       ``P + 3``
``R`` of -4 or less, and an APB        a capture may come at edge 2, too early for     ``7 + f3``
reset alone                            ``apb_snapshot_fresh``; the next comes by
                                       edge ``5 + f3``
=====================================  ==============================================  ==========================

In the second row, ``core_rst_n`` rises at the second ``clk`` edge after
``rst_n``, ``core_snapshot_run`` at the third, and the first
``core_snapshot_take`` comes at the fourth, so the request toggles less
than ``4 x Tclk`` after edge ``R`` and the first stage takes it at
``P = max(R + 4, R + 1 + f4)``. After a short core reset the take also
waits for ``core_snapshot_ack_sync`` to return to 0. The APB side clears
its acknowledge at the second edge after the fall, edge ``R + 2`` at the
latest, and the core takes at most ``3 x Tclk`` to see it and toggle,
so ``P`` is at most ``R + 3 + f3`` on that path. The capture at ``P + 2``
comes at edge 3 or later for ``R`` of -3 or more. In the third row, a
capture at edge ``X`` returns an acknowledge that the core turns into the
next toggle within ``3 x Tclk``, so the next capture comes by edge
``X + 3 + f3``. A core reset that starts after ``apb_presetn`` rises stops
a capture only at an edge at which ``apb_core_in_reset`` is already 1,
and that raises ``apb_pready`` itself.

The bound is the latest of the rows, edge 5 if ``rst_n`` is low when
``apb_presetn`` rises and otherwise the latest of edges 8, ``5 + f4`` and
``7 + f3``. At the planned clocks (``clk`` at 1.111 or 1.25 ns,
``apb_pclk`` at 10 ns) it is edge 8. The case above has ``R = 0`` and
``4 x Tclk`` under ``Tpclk``. The request synchronizer takes the toggle
at edges 4 and 5, the copies load at edge 6, ``apb_pready`` rises at edge 7 and the
access is taken at edge 8. The old bound came from the third row alone.
The mend of ``rtl-5`` made the second row later, because the first
capture after a core reset now comes two edges later than in release
1.3.

2 Directed simulation
=====================

The crossing and the slave of release 1.4 (``ctd_clkrst``, ``ctd_cdc``
and ``ctd_apb``, with the clock gate and multiplexer cell models) ran in
Icarus in a harness of their own, with ``apb_pclk`` at 10.0014 ns so
that the phases of the two clocks sweep, and ``clk`` at each of 13
periods from 1.111 to 100 ns. Each period had 12,000 trials of three
kinds:

* both resets fall together and stay low for at least 50 ns and five
  ``clk`` cycles, then rise in either order, with ``apb_presetn`` from
  30 ns before ``rst_n`` to ``30 ns + 6 x Tclk`` after it;
* a ``rst_n`` pulse of two ``clk`` cycles anywhere around an APB reset,
  before or after the rise of ``apb_presetn``;
* an APB reset alone, two to four cycles long, with the core counting.

In every trial a ``STATUS`` read is presented from the rise of
``apb_presetn`` and waits for ``apb_pready``. The following table gives
the latest edge at which it was taken, beside the bound computed for
10.0014 ns, with the first kind split by the level of ``rst_n`` when
``apb_presetn`` rose.

=========  ======  ==============  ===============  =============  ===============
``clk``    Bound   ``rst_n`` low   ``rst_n`` high   Short pulse    APB reset alone
=========  ======  ==============  ===============  =============  ===============
1.111 ns   8       5               8                8              7
1.25 ns    8       5               8                8              7
2 ns       8       5               8                8              7
2.5 ns     8       5               8                8              7
3.333 ns   8       5               8                8              7
5 ns       8       5               8                8              8
7.5 ns     9       5               9                8              9
10 ns      9       5               9                8              9
15 ns      11      5               10               10             10
20 ns      12      5               12               12             12
33.3 ns    18      5               18               18             14
50 ns      24      5               24               24             19
100 ns     44      5               44               44             34
=========  ======  ==============  ===============  =============  ===============

No access came later than the bound, and each of its three terms was
reached (8 at the planned clocks, ``7 + f3`` at 7.5 and 10 ns, ``5 + f4``
from 20 ns). With ``rst_n`` low at the rise every access was taken at
edge 5. At 15 ns, and after an APB reset alone from 33.3 ns, the bound
was not reached in the trials. Whether some phase of the two clocks
reaches it at those ratios was not examined.

3 Not covered
=============

The bound, like the other edge counts of Section 5, counts a change as
taken at the first edge after it. A synchronizer that resolves a change
one edge late adds edges that the bound does not include. The harness is
not part of the repository, and no testbench run checks the bound. The
bench's ``apb`` and ``core_reset`` runs present reads at the end of each
reset but do not meet the order of releases above, and they were not
changed.
