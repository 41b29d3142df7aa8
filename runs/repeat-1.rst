==========================================================
repeat-1: two builds of the name-ordered flow side by side
==========================================================

Commit ``15d52f7`` orders the SRAMs by instance name in the floorplan and
in the clock step's SRAM taps. Two fresh checkouts of that commit were
built with ``make route`` from empty build folders, side by side on one
machine at the pinned eight threads, and ``make fingerprints`` was run on
each. Both reached the routed database after about two hours.

1 One machine
=============

The two fingerprint files are identical, line for line, through detailed
routing: every stage's cell count, area, HPWL, wire, vias and slack, and
every netlist and DEF hash. An excerpt:

.. code-block:: text

   2_floorplan    cells  65716  hpwl 401565  netlist c727337c01dc  def 0286724ea76f
   3_place        cells  70111  hpwl 456138  netlist a70a6ea1d8be  def bd36274dda55
   4_cts          cells  77198  hpwl 493021  setup  21.5  hold -94.0  netlist d82901e0c4cf
   5_1_grt        cells  77586  hpwl 493429  setup  10.6  hold   9.3  netlist f6e04ac21416
   5_route        wire 591937  vias 847115  setup  28.4  hold -11.3  def eb9d105bbc01

At one commit, one machine and eight threads, the flow now repeats
exactly through detailed routing. The ECO and final stages were not run
on these two builds.

2 Two machines
==============

Layout A of ``eco-4`` (this machine, release 1.0's stage scripts) and the
rebuild of release 1.0.1 on another machine of the same kind give the
same floorplan DEF (``9a4280b34a78``) and the same placed netlist and DEF
(``2e769495c101``, ``eaa30bfda3d1``). The first stage whose hash differs
is the clock step:

.. code-block:: text

   stage     figure                       layout A        rebuild
   4_cts     cells, HPWL, setup, hold     77066, 495150,  77066, 495150,
                                          25.1, -36.8     25.1, -36.8
   4_cts     netlist                      628e71615170    b32fe8272677
   5_1_grt   cells, HPWL, setup, hold     77291, 495416,  77291, 495416,
                                          11.0, -3.4      11.0, -3.4
   5_1_grt   netlist                      25f060d75ca9    299bd739aee5
   5_route   wire, vias                   594502, 844978  594515, 845399

Every figure of the clock step and of global routing is equal, and only
the netlists' hashes differ: the same cells in the same places under
other names. In those releases the clock step created the SRAM clock taps
(``sram_clock_tap_N`` and their nets) in the order of the SRAMs' object
handles, so the numbers went to different SRAMs on the two machines.
Detailed routing takes nets in an order that follows their names and
database order, so the two routes parted from there. Commit ``15d52f7``
numbers the taps in the order of the SRAM names, the same fix as the
floorplan's (design review C13).

No build of ``15d52f7`` or later has been made on a second machine, so
the repeat across machines is expected from this cause, not shown.

3 Thread count
==============

The 900 MHz layout of ``place-7`` was built at eight threads, and a
second checkout of the same flow at four threads, from empty build
folders on one machine. The placed, clock tree and global-routed
databases of the two are identical byte for byte:

.. code-block:: text

   3_place.odb   8201494c3a63cdb53d2e71cbed45ce1b   both
   4_cts.odb     6ad5f270d61db9c7495d0254c66aafec   both
   5_1_grt.odb   df8a243cc17809c87e8790bbac083231   both

The first pass of detailed routing also ended with the same count at
both thread counts (26,116 violations). The four-thread route was
stopped in its second pass, when it, the eight-thread ECO stage and the
rerun of ``route-3`` together ran out of memory, so whether detailed
routing depends on the thread count is not shown here. Layouts A and B
of ``eco-4`` had differed already at the floorplan, through the handle
order, so their difference in placement was not a thread-count effect
as it was first read.
