====================================
synth-1: group slots and scan chains
====================================

The full RTL was synthesized at ``GROUPS`` = 4 and at 5, with the same
script (Booth multipliers, LVT mapping, flops on ``DFFHQNx1``). The
counts, macros aside, are given in the following table.

=========  ======  =======  ===============  ==========================
GROUPS     Cells   Flops    Area with SRAMs  Note
=========  ======  =======  ===============  ==========================
4          60,476  12,845   21,320 um2       chosen
5          66,728  14,125   22,228 um2       top-row memory at 120 of
                                             128 words
=========  ======  =======  ===============  ==========================

The plan expects about 47,000 cells. Four slots is the smallest value
accepted, and already comes to 60,476 cells, so ``GROUPS`` stays at 4,
the value nearest 47,000. The design is not padded or cut to meet the
estimate. Most of the cells sit in the two lanes (about 28,000 each:
bit windows, descriptor queues, the context unit and the coefficient
unit's handles and queues).

At ``GROUPS`` = 4, 12,834 flops are scanned (all but those in the clock
and reset unit). Thirty-two chains of at most 200 hold 6,400, so the scan
ports were widened to 72: 18 chains in each of the four shift groups, about
178 flops a chain, which leaves room for 1,500 more flops.
