.. ===========================================================================
.. volume_assembler_06_overflow.rst : run va-13, global-route overflow
.. ===========================================================================

=====================================
Run va-13: global-route overflow of 3
=====================================

1. Failure
==========

Runs va-10 to va-12 started detailed routing from a global route that
ended with an overflow of three tracks on three gcell edges, all vertical
(va-09 had none). Detailed routing cleared them, but the layout then rested
on the router's repair of congestion that global routing had left.

::

   [INFO GRT-0096] Final congestion report:
   Total          1589974        456076           28.68%             0 /  2 /  3

2. Diagnosis
============

The global router writes no final congestion report, so its report of each
congestion round was read instead (``-congestion_report_iter_step 1`` in a
scratch session on the clock-tree database). The edge left over in the last
round lay in the east column of gcells, at the south end of the gap between
u_merge and u_row_b through which the AXI4-Stream leaves:

::

   violation type: Vertical congestion
      srcs: net:m_axis_tdata[13] net:m_axis_tdata[15] net:m_axis_tdata[16] ...
      comment: capacity:27 usage:29 congestion:2
      bbox = (1850.4000, 1245.6000) - (1861.4400, 1252.8000)

The pin placer had put the 67 stream pins at its least pitch (0.84 um) into
the south 56 um of the 80 um that the gap leaves them, next to u_row_b, and
the wires that turn into them from the north crossed the last gcell edges
of that column. The other edges of the earlier rounds lay in front of the
macro pin fields and were cleared by the router's own rounds.

3. Fix
======

The floorplan places the stream pins itself, in bit order from the north,
at an even step over the whole gap (``flow/volume_assembler/floorplan.tcl``).
The global route of the same netlist then ends with no overflow:

::

   Total          1589974        442472           27.83%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1526.4, 1843.2) (1555.2, 1872.0) um: 89% of
   what detailed routing can fill; 0.0% of the die is above 100%.

4. Result
=========

The table below compares va-12 with the trial layout va-13 (commit 847a6f1,
the top's RTL as in va-12, the partition of ls-11).

.. table::

   ==============================  ==========  ==========
   Figure                          va-12       va-13
   ==============================  ==========  ==========
   global-route overflow           3           0
   func setup, slow, routed (ns)   -0.224      +0.129
   func setup, slow, final (ns)    +0.004      +0.190
   router markers after routing    0           0
   ==============================  ==========  ==========

The final layouts of both levels keep the fix (``runs/table.rst``).
