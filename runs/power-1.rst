=====================================================
power-1: power and activity of release 1.1
=====================================================

The sign-off power runs of ``full-9`` (release 1.1, build commit
``7560de1``) were read by unit and register array with
``flow/power_groups.py``, and the activity of every register group and
SRAM port on the sustained workload was measured with
``flow/enable_activity.py`` on the RTL of ``75964f5``. Both runs are the
basis of the clock gating plan below. The macro figures rest on the
typical-only fakeram views, which charge every clock edge, and are
estimates.

1 Power by class
================

The following table gives the sign-off power of both grades on the
sustained workload.

==========================  ==========  ==========
Class (mW)                  900 MHz     800 MHz
==========================  ==========  ==========
macro                       67.39       62.01
sequential                  14.91       13.27
clock network               10.15       9.03
combinational               7.61        6.79
leakage (within the above)  1.77        1.77
total                       100.06      91.11
clock and sequential        25.06       22.30
==========================  ==========  ==========

The macro figure holds 50.39 mW of Liberty clock-pin energy and the
configured 17.0 mW of read estimates. Each 128x64 register file takes
1.345 pJ on each rising edge of ``rclk`` and of ``wclk``, 4.84 mW for
the two pins at 900 MHz whether it is read or not, and the seven take
33.9 mW. The block had no functional clock gate, so every core
register's clock pin and every SRAM clock toggled each cycle.

2 Power by unit
===============

The following table gives the cell power of flops and macros by unit
at 900 MHz. Logic that synthesis left unnamed, the clock tree and the
repair buffers are counted under ``top``.

=================  ======  ========  ======  ========
Unit               Flops   mW        Macros  mW
=================  ======  ========  ======  ========
u_in               1,421   1.58      1       4.97
u_laneN.u_coef     2,742   3.19      3       12.52
u_laneN.u_ctx      1,230   1.44      2       7.60
u_laneN.u_bitrd    911     1.04      0       --
u_laneN.u_rans     240     0.36      1       2.58
u_laneN (other)    395     0.49      0       --
u_cdc              374     0.29      0       --
u_apb, u_clkrst    48      0.01      0       --
top                --      --        --      17.74
=================  ======  ========  ======  ========

A flop takes about 1.1 uW at 900 MHz, almost all of it on its clock
pin, whether or not it loads.

3 Register activity
===================

The workload window holds 21,763 core cycles. Of 12,895 flops in the
generic netlist, 10,336 load under an enable. The following table gives
the flops of both lanes by the share of cycles in which their enable is
asserted (a flop without an enable counts as 100%).

=================  ======  ======  ======  ======  =======
Unit               0-5%    5-10%   10-25%  25-50%  50-100%
=================  ======  ======  ======  ======  =======
u_laneN.u_coef     3,294   1,088   12      132     958
u_laneN.u_ctx      1,746   0       232     0       430
u_laneN.u_bitrd    1,224   0       248     64      224
u_laneN.u_rans     0       0       256     0       224
u_laneN (other)    514     0       0       0       404
u_in               770     14      83      0       556
u_cdc              118     0       0       109     147
u_apb, u_clkrst    2       0       0       0       46
total              7,668   1,102   831     305     2,989
=================  ======  ======  ======  ======  =======

The largest register arrays at 900 MHz and their mean enable share are
given in the following table, for one lane.

=========================  ======  ========  ============
Register array             Flops   mW        Enable share
=========================  ======  ========  ============
u_ctx.queue_entry          544     0.590     0.0%
u_coef.u_queue.entry       544     0.589     6.2%
u_coef.table_desc          272     0.302     0.0%
u_coef.table_group         256     0.285     0.0%
u_coef.map_band            256     0.283     0.0%
u_coef.written             256     0.269     0.5%
u_bitrd.window_high        256     0.266     0.6%
u_bitrd.window_low         256     0.266     0.6%
u_rans.state               128     0.157     24.8%
u_coef.u_out.store         132     0.149     0.0%
table_data_q               128     0.144     0.0%
u_coef.table_nz            128     0.141     0.0%
=========================  ======  ========  ============

The pointer- and handle-indexed arrays load in well under 1% of cycles
each, because every entry has its own write condition. The coefficient
queue's 16 entries share the push rate, 6.2% each.

4 SRAM activity
===============

The following table gives the share of cycles with a read and with a
write on each port, for lane 0 (lane 1 is within 0.3 points).

============================  ==========  ==========
SRAM and port                 Read        Write
============================  ==========  ==========
input buffer                  10.1%       10.2%
assembly pool 0               16.2%       64.5%
assembly pool 1               8.6%        33.9%
top row                       0.7%        1.0%
coefficient orders            98.4%       0.0%
context map                   99.1%       0.0%
distribution table            99.1%       0.0%
============================  ==========  ==========

5 Plan
======

The register files' two clock pins are gated by their read and write
enables, which idle in 35% to 99% of cycles: at the measured shares the
seven register files would take about 6.5 mW in place of 33.9 mW. The
orders, context map and distribution tables are read in 98% to 99% of
cycles and keep free-running clocks, since a gate would save nothing and
add its enable path to the token loop's SRAM reads.

Register groups are gated where at least 16 flops load under one enable
that is a register or a short function of registers, and that is
asserted in well under half of the cycles: the indexed tables, queues,
bit-window words, descriptor registers and the input unit's data
registers. The token loop's registers (the ANS state, the window pointers
and fill, the scheduler's stage registers), port registers and the
clock-crossing handshake registers stay ungated. The core-side status
snapshot (112 flops, 3.7% of cycles) is gated by its old load
condition: it is the data word of a qualified crossing and changes only
when the snapshot is taken, so its gate leaves the crossing's scheme as
it was.
