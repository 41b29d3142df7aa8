=====================================
place-1: first placement at full size
=====================================

The first synthesis of the full RTL at ``GROUPS`` = 4 gave 61,340 cells,
and its placement missed the period by 212 ps. The worst path was the
token loop's multiply-add in cycle 3, from ``s3_frequency`` to
``s4_product``, which Yosys had built as a 35-stage ripple carry:

.. code-block:: text

   Startpoint: u_lane0.u_rans.s3_frequency[0]
   Endpoint:   u_lane0.u_rans.s4_product[31]
   slack (VIOLATED)                          -211.7

The ``scan_en`` net also reached every SE pin through one tie, with a
126 ns slew.

The synthesis script now maps multipliers with Booth encoding and adders
with a Kogge-Stone carry tree, and lifts the case analysis on ``scan_en``
and ``test_mode`` while ``repair_design`` buffers them.

=====================  =========  =========
Figure                 Before     After
=====================  =========  =========
WNS                    -211.7 ps  +5.9 ps
TNS                    -3,363 ps  0
utilization            53.3%      53.2%
=====================  =========  =========

The outline was still sized without growth, so the utilization stood above
the 52% target (``place-2``).
