=============================================
place-6: placement of the frozen RTL
=============================================

The flow was rebuilt from synthesis on the RTL of commit ``3ddcc2f`` with
the denser power grid of ``grid-1``, the LEF copies for the macros that
lie on their side, and the register files moved onto rows that put their
pins on M4 tracks. The grid does not change placement, and the figures of
the placed database match ``place-5`` within a few cells. The project's
report (``flow/report.tcl``) gives:

.. code-block:: text

   setup WNS       -16.2 ps
   cells           64952 (taps 5146 apart)
   flops           12845 (scan 12834)
   buffers          4555
   Vt share              LVT 99.2 %, RVT 0.8 %, SLVT 0.0 % (at most 35)
   cell area     10093.1 um2 (taps included)
   macro area    12953.7 um2
   utilization      52.1 %

These are the figures that fix the outline at RTL freeze (specification,
Section 8.1). Setup is at ideal clocks and placement parasitics. The
clock trees, SRAM taps and shift hold step then gave the same latencies as
``cts-1`` (core register mean 434.3 ps at SS, spread 108.4 ps), and shift
hold +15.0 ps after repair.

Global routing found no overflow. The grid takes 27% of the M5 tracks,
and routing uses 8.9% of what is left.

.. code-block:: text

   M5              922767         81984            8.88%             0 /  0 /  0
   Total          5128615       1010159           19.70%             0 /  0 /  0
   global route: setup -30.4 ps, hold -37.4 ps before repair
   global route: setup 10.2 ps (TNS 0.0 ps), hold 10.0 ps after repair

A first attempt repaired hold at global route to a 25 ps margin. Every
hold buffer rerouted its nets incrementally, and the step was stopped
after 35 minutes in hold repair. The margin went back to 10 ps, and the
last misses are left to the ECO stage on extracted parasitics.
