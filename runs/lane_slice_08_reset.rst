.. ===========================================================================
.. lane_slice_08_reset.rst : runs ls-11 and va-13, reset timing by level
.. ===========================================================================

=============================================
Runs ls-11 and va-13: reset timing by level
=============================================

1. Failure
==========

Both levels passed sign-off on their own (ls-10, va-12), but flat timing of
the routed block missed setup in scan shift at the slow corner by 0.655 ns
(TNS -73.8 ns). The raw core_rst_n reached the deskew entries of u_lane3 in
6.34 ns against the 6.0 ns bound that each level took whole from its own
port.

::

   Startpoint: core_rst_n (input port)
   Endpoint: u_lane3/u_deskew_fifo.entries[..]  (recovery check)
      1.07    top, pin to the partition's input buffer
      5.27    partition, bypass mux and 13 slew-repair buffers in series
      6.34    data arrival
      6.00    max_delay
     -0.655   slack (VIOLATED)

2. Diagnosis
============

Two faults stacked. The constraints gave the 6.0 ns bound to each level in
full, so nothing shared it between the top's wire and the partition's
tree. And the bound itself did not fit the mode: in shift the tester drives
the raw reset on the shift clock, so a bound with the removal check cut
leaves out the one check that matters next to a clock edge. Inside the
partition the reset net was a chain that slew repair had left, whose last
loads saw the sum of every stage. A first tree built before repair was
chained again by the timing repair of the clock-tree stage (its path ran
through nine tree buffers and a repair buffer, 3.6 ns), so the tree's
buffers and nets are now kept from repair.

The entry arrays of the deskew FIFO and the elastic buffer were read as
candidates to lose their reset, since the pointers alone qualify them. They
keep it: every flop of the library has a reset pin, and a flop without a
reset takes a tie cell of its own after tie repair, about 1,300 cells
(9,400 um2) a partition, where the tree spends about 185 buffers
(2,700 um2) on the same loads. The RTL is unchanged.

3. Fix
======

The specification's section 9.3 now derives each reset's share. In func
mode the raw pins reach only the synchronisers: 2.0 ns of the top's wire to
the partition pins and 4.0 ns inside the partition. In shift the resets are
timed for recovery and removal against core_clk at the tester's budget
(20.0 ns at the block, 26.0 ns at the partition pin). Each net that drives
more than eight reset pins gets a buffer tree after placement
(``flow/reset_tree.tcl``): three levels for the partition's core and front
resets, four for the top's core reset.

::

   RESET_TREE _00377_: 1418 pins, 3 levels, 204 buffers
   RESET_TREE _04502_: 1187 pins, 3 levels, 171 buffers
   RESET_TREE _08636_: 330 pins, 2 levels, 48 buffers
   RESET_TREE _04020_: 6341 pins, 4 levels, 908 buffers    (top)

The partition's shift reset path after the fix, at slow:

::

   26.000   27.478 ^ input external delay
    0.121   27.612 ^ input563/X (sg13g2_buf_8)
    0.432   28.371 ^ _15057_/X (sg13g2_mux2_1)
    0.251   28.987 ^ reset_tree_2_0__04502_/X (sg13g2_buf_8)
    0.215   29.202 ^ reset_tree_1_7__04502_/X (sg13g2_buf_8)
    0.259   29.461 ^ reset_tree_0_61__04502_/X (sg13g2_buf_4)
            29.465   data arrival time
            40.812   data required time
            11.347   slack (MET)

4. Result
=========

The table below compares ls-10 and va-12 with the trial layouts ls-11
(commit f17a133) and va-13 (commit 847a6f1, the top's RTL as in va-12).
Flat figures come from ``make check-flat-timing`` on the routed layouts.

.. table::

   ==========================================  ==========  ==========
   Figure                                      Before      After
   ==========================================  ==========  ==========
   flat shift setup, slow (ns)                 -0.655      +15.858
   flat shift TNS, slow (ns)                   -73.8       0.000
   flat func setup, slow (ns)                  +0.194      +0.190
   partition reset, pin to deskew entry (ns)   5.27        1.99
   partition shift recovery, slow (ns)         n/a         +11.347
   partition shift removal, fast (ns)          n/a         +0.160
   func recovery of the synchronised reset,    +1.926      +4.961
   slow (ns)
   func removal of the synchronised reset,     n/a         +0.554
   fast (ns)
   partition cell area (um2)                   306,975     310,369
   ==========================================  ==========  ==========

A first form of the top's share, a 2.0 ns bound from the block's reset
pins, read as a miss of 0.38 ns in flat timing, where the partitions' own
wires lie in the same path. The share now ends at the partitions' reset
pins and the block keeps 6.0 ns from its pins. Every project check passed on
ls-11 with va-13; the whole sign-off of both levels ran on the final layouts
(``lane_slice_09_final.rst``).
