.. ===========================================================================
.. lane_slice_03_route.rst : runs ls-04 and ls-05, routing and limits
.. ===========================================================================

============================================================
Runs ls-04 and ls-05: routing, and slew and load at sign-off
============================================================

1. Routing
==========

Global routing on Metal2 to Metal5, with capacity adjustments of 0.65,
0.5, 0.15 and 0.15, ended without overflow after three extra rounds. The
tightest area was at 78 % of what detailed routing can fill.

::

   [INFO GRT-9038] Overflow of the first routes: 536 tracks on 464 gcell edges, 98 edges short of tracks.
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (633.6, 489.6) (662.4, 518.4) um: 78% of what detailed routing can fill

Setup slack at global routing was +1.257 ns at the slow corner. Detailed
routing went from 160 markers after the first pass to none, and bridged
61 nets that broke the antenna rules. Setup slack fell to +0.736 ns on
extracted wires, and the ECO stage padded hold to the 0.1 ns margin with
186 buffers.

2. Failure at sign-off
======================

The timing checks of sign-off (``--only slack,electrical``) passed slack
but failed three limits at the slow corner, in both modes.

::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _15414_/B 1.008 ns (at most 1), _15408_/Y 1.008 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table.u_mem/A_DOUT[5] 67.54 fF (at most 64)

3. Diagnosis and fix
====================

Sign-off extracts the slow corner with 12 % more capacitance than the
nominal rules that the flow extracts with. The repair in the flow had left
these nets just under the limits, so they crossed them at sign-off. The
ECO stage (``flow/eco.tcl``) now runs a repair of slew, capacitance and
fan-out with 15 % margin on the routed design, routes the changed nets
again and then runs the timing repair rounds. It found 4 slew and 5
capacitance misses at that margin, inserted 13 buffers and resized 8
cells.

The table below compares the two runs at sign-off.

.. table::

   ============================  =========  =========
   Figure                        ls-04      ls-05
   ============================  =========  =========
   slew misses (slow)            2          0
   capacitance misses (slow)     1          0
   setup slack (ns)              +0.823     +0.823
   hold slack (ns)               +0.099     +0.099
   cell area (um2)               306,572    306,752
   router markers                0          0
   ============================  =========  =========
