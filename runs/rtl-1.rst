=================================================
rtl-1: register names through synthesis
=================================================

In ``full-1`` the sign-off check ``rtl`` could not match the final
netlist with the RTL register by register, although ``equiv`` (final
against synthesized) and every gate simulation passed.

.. code-block:: text

   fail registers: 2175 of 12931 registers' next states differ from the RTL
   fail macros: 55 of 1556 macro inputs differ from the RTL
   note: 95 registers of the RTL have no partner: u_lane1.s1_bands[1], ...
   note: 41 registers of the final netlist have no partner: _105642_, ...

The synthesis log and ``points.txt`` showed three causes, each a
transformation that keeps the function but not the registers.

1. FSM recoding. ``fsm`` recoded the input unit's ``state_q`` from three
   binary flops to six one-hot flops, which had no public name
   (``_105642_`` to ``_105647_``). Every register that reads the state
   then differed.
2. Output flops merged into memory read ports. ``memory_dff`` merged the
   coefficient unit's queue, table and drain output registers into
   read ports of register arrays, and ``memory_map`` then rebuilt them on
   the address side, so they had no partner.
3. Constant bit lanes of register arrays. ``opt_mem`` dropped bit 8 of
   the context unit's ``count_context`` array, whose value is always 0,
   and ``memory_map`` numbered the remaining bits afresh, so
   ``count_context[0][9]`` held bit 10. The context-map address that it
   feeds then differed too.

A fourth item was in the RTL. The low four bits of the drain's
``drain_last_beat`` were only ever loaded with 1, and synthesis replaced
them by constants, which left eight RTL registers without a partner.

Synthesis now runs without FSM extraction and without read-port merging
(``synth -nofsm -nordff``), which removed the first two causes. For the
third, mapping every register array to flops before generic synthesis
was tried first. It kept the array bits in place, but it also let
synthesis remove registers that are constant only in the reachable
states (``u_in.fetch_code_q[2]``, for one), which left their RTL
registers without a partner, and the check got worse. That step was
taken out again. The RTL instead holds each slot's count context in 11
bits and puts the constant zero back at the read, and holds the band of
a varblock's last beat (2 bits) instead of the beat number, since the
last beat always ends a band. The bench passed after each change (17 of
17 items, 1,981 tokens per 1,000 cycles).

Each step was judged by ``signoff run --only rtl`` on the floorplan
database of the synthesized netlist, which holds the same logic as the
final netlist before scan stitching and repair. The check takes about 13
minutes there against 77 minutes on the final layout.

==============================  ================  ==========================  =====================
Synthesis and RTL               Flops (unnamed)   Next states that differ     Macro inputs differ
==============================  ================  ==========================  =====================
``full-1`` (final netlist)      12,845 (6)        2,175 of 12,931             55 of 1,556
``-nofsm -nordff``              12,836 (0)        58 of 13,028                6 of 1,556
arrays mapped to flops first    12,836 (0)        1,941 of 12,946             39 of 1,556
``-nofsm -nordff``, RTL fixes   12,836 (0)        2,409 of 12,928             38 of 1,556
as above, merges as retimed     12,836 (0)        1,287 of 12,941             22 of 1,556
==============================  ================  ==========================  =====================

The third step removed both causes that the second step showed, but the
check then left registers without a partner whose flops synthesis had
kept with the same names and the same cells as in the second step
(``u_in.fetch_code_q[0]``, ``u_lane0.round_robin[0]`` and others), and
every register that they feed differed. The 45 RTL register bits that
synthesis had merged into equal registers or removed as constant at
``GROUPS`` = 4 were then listed as retimed, so that what they feed rests
on the check's random runs, which halved the count but did not clear
it. The cause of the remaining differences was not found.

.. code-block:: text

   fail registers: 1287 of 12941 registers' next states differ from the RTL: u_lane0.end_error[0], ...
   note: 63 registers of the RTL have no partner: u_lane1.event_value[14], ...
   note: 35 registers of the final netlist have no partner: u_lane0.event_value[14], u_lane0.round_robin[0], ...

The ``rtl`` item therefore stays open after these three attempts, with the
second step as its best figure. The RTL changes of the third step stay,
since each removes a register bit that holds no information. ``equiv``
(final netlist against the synthesized one) and the gate simulations of
both netlists are unaffected by it. In every step the Booth-encoded
multiply-add of the rANS unit left 58 next states undecided, which rest on
the check's random runs.
