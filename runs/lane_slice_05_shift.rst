.. ===========================================================================
.. lane_slice_05_shift.rst : run ls-08, raw reset paths in scan shift
.. ===========================================================================

=============================================
Run ls-08: raw reset paths in scan shift mode
=============================================

1. Failure
==========

With the entry arrays of the deskew FIFO and the elastic buffer behind
clock gates, the netlist held 13,503 cells, and the routed layout missed
setup in the shift mode by 0.163 ns on 32 endpoints, all of them reset
pins. The functional mode met timing with 1.08 ns to spare.

::

   Startpoint: core_rst_n (input port)
   Endpoint: u_deskew_fifo.entries[41][1]$_DFFE_PP0P_
             (recovery check against rising-edge clock core_clk)
      0.32    1.39 ^ _15057_/X (sg13g2_mux2_1)
      0.35    1.74 ^ load_slew2799/X (sg13g2_buf_1)
      ...     (twelve buffers in series)
      0.44    5.84 ^ load_slew2645/X (sg13g2_buf_1)
      6.00    6.00   max_delay
     -0.33    5.67   library recovery time
             -0.18   slack (VIOLATED)

2. Diagnosis
============

In shift mode the reset synchronizers are bypassed, so the raw core_rst_n
reaches about 2,600 reset pins through the bypass mux, bounded by the
6.0 ns maximum delay of the constraints. The functional mode times these
pins from the synchronizer's last stage at the full period and has slack
to spare there, and every repair of the flow ran in the functional mode
alone. The slew repair had built the reset net as a chain of small buffers,
which met the limits but was too slow for the shift bound once routed.

3. Fix
======

The ECO stage now runs a second pass in the shift mode on the routed
design (``MODE=shift`` in the Makefile's ``eco`` rule), with the same
repair rounds on extracted wires and a setup margin of 0.15 ns for the
higher capacitance that sign-off reads at the slow corner. The pass
resized the reset buffers and padded shift hold with 239 buffers. The
report of the second mode after the clock tree and at the end now also
propagates the built clocks.

The table below compares the shift mode on extracted wires before and
after the pass, at the slow corner for setup and the fast corner for hold.

.. table::

   ===========================  ==========  ==========
   Figure                       Before      After
   ===========================  ==========  ==========
   shift setup slack (ns)       -0.163      +0.241
   shift failing endpoints      32          0
   shift hold slack (ns)        +0.073      +0.140
   func setup slack (ns)        +1.080      +1.079
   cell area (um2)              305,217     306,975
   ===========================  ==========  ==========
