.. ===========================================================================
.. volume_assembler_01_congestion.rst : runs va-01 to va-08, global routing
.. ===========================================================================

==============================================
Runs va-01 to va-08: overflow of the top strip
==============================================

1. Starting point
=================

Run va-01 placed the top from the netlist of 39,009 synthesized cells, in
a strip sized for its cells at 0.50 of the rows. Global routing before the
clock tree overflowed on the vertical layers, as the lines below from
``reports/3_resize_congestion.log`` show.

::

   Metal2          134610         92828           68.96%             0 /  3 / 669
   Metal4          329583        196805           59.71%             0 /  1 / 250
   Total          1211160        459270           37.92%             1 /  4 / 920

The overflow lay along the partitions' east pin groups, in front of the
u_row_a and u_merge pins, and across the strip. The placer log gave the
cause: with its padding of one site on each side the cells filled 59.7% of
the rows, which is the placement density of 0.60 itself, so the placer
spread them evenly and could not keep logic together. The strip, about 430
by 2994 um, then has too few Metal2 and Metal4 tracks for its north-to-south
wiring. A lower density was raised back to 0.60 by the placer and changed
nothing.

2. Changes
==========

Each change below was judged by global routing after the clock tree.

.. table::

   =====  ===================================================================
   Run    Change
   =====  ===================================================================
   va-02  ``strip_utilization`` 0.50 to 0.42: core 1693 to 1801 um wide
   va-03  the core_clk trunk of the clock plan, built by ``clock_tree.tcl``
   va-04  a 40 um channel of routing alone east of the partitions, and the
          partitions' scan pins above it
   va-05  two columns of cuts in the rail-to-strap via stacks
   va-06  wide spacing on the upper half of the tree only, a 48 um channel,
          and 0.55 of Metal2 kept back in global routing in place of 0.65
   va-07  port buffers on every port, with a column of rows west of the
          partitions for the lane inputs (sign-off's port rule)
   va-08  routability-driven second placement, Metal2 back to 0.65
   va-09  setup margin in the ECO stage (``volume_assembler_03_route``)
   =====  ===================================================================

The clock tree and hold repair of va-03 brought 820 overflowing tracks,
mostly in a column just east of the partitions. That column carries the
register bus to the four partitions, their scan chains from the north edge
and the wires from their east pins to the top's port registers. The channel
of va-04 keeps cells out of it and took the overflow to 10. The via stacks
from the Metal1 rails to the TopMetal1 straps were as wide as the straps and
closed about seven Metal2 and Metal4 tracks under every strap. Two columns
of cuts gave 10% more of both layers. Because the partitions cover over a
quarter of the core, the tree builder put wide spacing on every level of
the top's tree, on 322 nets. On the upper half only it uses 70 nets, and two
overflowing edges were left, each one track over at an SRAM pin field.

Keeping less of Metal2 back cleared those in va-06, but the next netlist
change (va-07) left one or two again at the same pin fields, in front of
u_row_a and u_merge, where the labeler's logic crowds. The second placement
of va-08 also looks at global routes and gives cells room where they crowd.
It routed without overflow at the stock 0.65 of Metal2, and so did its
placement routed with 0.55, so that setting was dropped.

3. Results
==========

The table below gives the figures of each run at the slow corner, from the
flow's own reports. Overflow is after the clock tree, but for va-01 and
va-02, which stopped before it.

.. table::

   =====  ===========  ===========  ==========  ========  ==========
   Run    WNS placed   WNS groute   Hold fast   Overflow  Area um2
   =====  ===========  ===========  ==========  ========  ==========
   va-01  -1.492       n/a          n/a         920       741,168
   va-02  -0.701       n/a          n/a         11        740,393
   va-03  -0.701       +0.589       -0.016      820       762,834
   va-04  -0.886       +0.719       +0.045      10        764,396
   va-05  -0.752       +0.257       +0.072      9         766,731
   va-06  -0.709       +0.420       +0.087      0         766,954
   va-07  -1.043       +0.315       +0.101      2         761,217
   va-08  -1.009       +0.293       +0.101      0         762,875
   =====  ===========  ===========  ==========  ========  ==========

The slack at placement is set by the RTL: about 35 gates from
``u_feature_accumulator.job_read`` to ``slot_data``, and multiplier paths
that synthesis already misses by 1.54 ns. It is not the 0.38 ns aimed at.
After the tree and repair the slack is positive. Runs va-02 to va-05 ran
from a copy of the netlist and of the partition's views. Runs va-06 to
va-09 are ``make volume_assembler-gds`` on the netlist of the current RTL
(39,066 cells), with the routed partition's views. A few gcell edges one
track over come and go with small changes of netlist or floorplan, so the
margin at the SRAM pin fields is thin.
