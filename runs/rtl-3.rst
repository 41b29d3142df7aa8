=================================================
rtl-3: lane 1's folded queue counts
=================================================

The sign-off check ``rtl`` of ``full-10`` found 1,873 of 12,955 next
states of the final netlist different from the RTL, 31 of 1,556 macro
inputs, and 26 registers on each side without a partner, all in lane 1
and in the input unit's slots 5 to 7 (the slots that lane 1 takes);
lane 0 matched. Its ``points.txt`` listed, among the registers without a
partner:

.. code-block:: text

   only in the final netlist: u_lane1.u_ctx.queue_count[0][2]
   only in the final netlist: u_lane1.u_ctx.queue_count[1][3]
   only in the RTL: u_lane1.u_ctx.queue_count[2][0]
   only in the RTL: u_lane1.u_ctx.queue_count[3][1]

The RTL holds ``queue_count`` as four two-bit words, one a slot. In the
synthesized netlist lane 0 had flops ``queue_count[0][0]`` to
``queue_count[3][1]``, lane 1 ``queue_count[0][0]`` to
``queue_count[1][3]``. The synthesis log of ``full-10`` shows why:

.. code-block:: text

   Consolidating write ports of memory nosean_ctd.u_lane1.u_ctx.queue_count by address:
   Widening base width of memory u_lane1.u_ctx.queue_count in module nosean_ctd by factor 2.

Yosys's memory step (``memory_share``) merged the write ports of lane
1's array by address into wide ports, and ``opt_mem_widen`` then folded
the array into two four-bit words, so the flop named
``queue_count[0][2]`` holds the RTL's ``queue_count[1][0]``. Lane 0's
array, with the same RTL, kept its words; why the pass treated the two
copies differently was not looked into further. It was the only widening
in the log. The check pairs flops with RTL registers by name, so the wrong
pairs failed, and every register that reads them (the context unit's
engine state, write flags and descriptors, and through them the rest of
the lane) was left without a proof.

Synthesis now runs the coarse steps of Yosys's ``synth`` script itself,
with the memory step called with ``-nowiden``, and hands on to ``synth``
for the fine steps (``flow/synth.tcl``). The new synthesis gives no
widening, and the flops of both lanes carry the same names (5,518 a
lane); it has 55,149 cells against 55,158.

The check was then run on that netlist before any layout: the flow's
floorplan stage (scan flops swapped in) wrote a database to a scratch
build folder, which the check read as the final database with
``signoff run signoff/nosean_ctd-g900.toml -D build=... --only rtl``:

.. code-block:: text

   ports      pass  the same port bits as the RTL
   outputs    pass  175 of 175 outputs proved equal to the RTL
   registers  pass  12958 of 13012 registers' next states proved equal to the RTL
   clocks     pass  12863 of 12863 registers' clocks and edges proved equal to the RTL
   resets     pass  12863 of 12863 registers' resets and sets proved equal to the RTL
   macros     pass  1556 of 1556 macro inputs proved equal to the RTL
   random     pass  0 differences from the RTL in 64 random runs of 20000 cycles

The 54 next states left to the random runs are bits of the rANS
multiplier's product registers (``s4_product``), as in ``full-10``'s
lane 0. The check failed only on its pending row, which still stood in
the checkout at the time and has since been removed. The release build
``full-11`` runs the check on the routed layout.
