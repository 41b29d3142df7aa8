=====================================================
cts-2: the clock tree through the clock gates
=====================================================

The gated RTL was taken through the flow at 900 MHz (1,111 ps) in trial
runs of a scratch build, stage by stage, to find what the gates need
from the tree step. The first trial had only the SRAM gates, the later
ones all 88 register gates and the 14 register-file gates. None of these
trials is a release build.

1 Placement
===========

The worst path of each class at SS after placement, with ideal clocks,
on the RTL of ``8f2b2eb`` (``flow/loop_paths.tcl``, where clock gate
enables are a class of their own), is given in the following table
beside ``place-7`` for the loop classes.

===============  =============  ==============
Class            place-7 (ps)   gated RTL (ps)
===============  =============  ==============
gate enables     --             +247.5 (lane 0), +339.8 (lane 1)
multiply-add 0   -71.3          -97.8
multiply-add 1   -46.2          -81.2
context map 1    +91.7          +3.9
scheduler 1      +45.5          +2.1
context unit 0   +27.3          -12.1
input unit       +27.9          +28.2
===============  =============  ==============

The gate enables come from registers through at most 15 cells and keep
more than 247 ps at placement, so the gate's earlier clock does not
threaten them. The loop classes moved with the new synthesis, the
multiply-add by 26 ps, as before within what the tree step's repair
recovered in ``place-7``.

2 SRAM gates
============

In the first trial each register file's port gate stood where the
placer had put it, beside its enable logic, and the one-unit gate drove
a long wire into the 25 fF pin. The SRAM taps then missed their target
by 196 ps at FF and hold repair stopped at its buffer limit. The tree
step now puts each SRAM gate beside its pin and the tap beside the gate.
In the later trials the taps met their target within 11 to 21 ps at FF.

3 Register gates
================

The tree builder hangs a gate on its group tree as a sink with the
latency of its branch below. It allowed more latency than the branches
took, so the gated registers arrived early:

.. code-block:: text

   gated=0 n=5872 min 175.3 p10 358.1 mean 375.3 p90 390.3 max 412.8
   gated=1 n=6834 min 280.8 p10 293.3 mean 321.9 p90 355.3 max 374.6

(FF, placement parasitics, ps). Hold repair found 8,595 endpoints and
stopped at its buffer limit. Moving each gate's clock pin to a later net
of its group tree did not converge: every move changed the loads, and
so the arrivals, of the nets chosen (worst error -102.6 ps, then 90.6,
117.2, 103.5 and 104.1 ps over four rounds). A chain of delay buffers
ahead of each early gate's clock pin, sized from the measured error and
refined from the measured stage delay, does converge:

.. code-block:: text

   gate taps: round 0, 88 gates, error -80.1 to +20.9 ps at FF
   gate taps: round 1, 88 gates, error -10.5 to +20.9 ps at FF
   gate taps: round 2, 88 gates, error -6.8 to +20.9 ps at FF
   gate taps: 184 delay buffers ahead of 70 gates

One gate (lane 0's band claims) arrives 20.9 ps late, which a delay
cannot correct.

4 Hold after the tree
=====================

The register mean arrival at FF is 358.6 ps, against 250.6 ps in
``full-9``: the gates, their delay chains and the balancing of the free
branches against the gated ones make the tree about 100 ps deeper.
Hold repair still found 8,901 endpoints and stopped at 10% of the
instance count. On the database ahead of repair, the endpoints within
the 15 ps hold margin are given in the following table by kind, and by
whether the launching and capturing registers sit behind a gate.

===================================  ==========  ==========
Endpoints within 15 ps               FF          SS
===================================  ==========  ==========
scan links, both gated               3,214       720
scan links, both free                1,606       14
scan links, one gated                560         401
data, both free                      1,094       353
data, one gated                      1,414       505
data, both gated                     460         263
from ports, to SRAM pins             536         270
all                                  8,884       2,526
===================================  ==========  ==========

About 500 of them are below -20 ps, the worst the scan inputs to lane
0's band registers (-84.7 ps at SS). Most are scan links within 15 ps,
which need a buffer each. The hold repair of the tree step may now add
buffers up to 15% of the instance count. Against 4,401 endpoints in
release 1.1, the deeper tree with its larger spread is the cause, and a
shallower gated tree is the better fix. That was not tried in this
session.

5 The tree of the last trial
============================

With the hold repair allowed 15% of the instance count, the tree step
completed on the RTL of ``d4960fc``: 9,708 hold buffers (5,305 in
``full-9``'s tree step), and setup at SS after its repair at -56.0 ps on
six endpoints, the worst a scan link into an APB register. The shift
hold step ended at +15.0 ps. The clock report of the tree (placement
parasitics, ``make`` writes it after the tree step) compares with
release 1.1's final one as the following table gives.

==================================  ================  =================
Figure                              full-9 (final)    gated trial (tree)
==================================  ================  =================
core register latency, SS mean      415.0 ps          606.4 ps
core register latency, FF mean      254.2 ps          360.4 ps
spread within a group, SS           42 to 54 ps       48 to 67 ps
buffers on the group trees          1,004             1,747
buffer levels to a free register    6                 12 to 17
buffer levels to a gated register   --                8 to 18, and a gate
==================================  ================  =================

The project's metrics on the tree database count 12,942 hold cells,
943.5 um2 or 8.74% of the cell area, against the limit of 10% (4.08% in
``full-9``'s final layout).

The tree builder buffered the free branches to the latency that it
allowed for the gated ones, and the gated registers still came early, so
the tree is about 190 ps deeper at SS with 743 more buffers. This costs
clock power and hold buffers, and its OCV share costs setup. A tree in
which the gates hang at the depth of their registers' own leaf level,
with no balancing of free branches against a gate's estimated branch, is
the next step. It was not tried in this session.

6 Global route of the last trial
================================

Global routing of the same trial overflowed nothing after its extra
iterations and read setup at -251.4 ps and hold at -46.8 ps before its
repair, -151.3 ps (TNS -857.3 ps) and +9.7 ps after it. Every core-clock
class keeps its margin (``flow/loop_paths.tcl`` on the global-route
database), as the following table gives for the tightest classes.

================  ==============  ==============
Class             lane 0 (ps)     lane 1 (ps)
================  ==============  ==============
gate enables      +191.8          +79.3
multiply-add      +10.7           +9.6
context map       +18.7           +32.0
scheduler         +11.2           +12.3
context unit      +13.6           +9.1
input unit        +10.1           --
coefficient ports +21.0           +27.4
crossings         +13.0           --
================  ==============  ==============

The misses are paths from the ``scan_in`` ports to the scan inputs of
APB registers, which func times with a 1,111 ps maximum delay from the
port's budget at the core registers' mean clock arrival:

.. code-block:: text

   683.5   u_lane1.u_coef.table_desc[0][0]$_DFFE_PP_/CLK   (mean arrival reference)
   500.0   input external delay
  1218.1   u_apb.apb_prdata[5]$_SDFF_PN0_/SI             data arrival time
  1089.8   data required time
  -128.3   slack (VIOLATED)

The deeper tree moved the reference 190 ps later, so these ports lose
what they had in release 1.1 (+175 ps). A shallower tree restores them.
The routed stages were not run.
