.. ===========================================================================
.. volume_assembler_02_clocks.rst : run va-03 onwards, core_clk trunk
.. ===========================================================================

=====================================
Run va-03 onwards: the core_clk trunk
=====================================

1. Starting point
=================

The first builds of the top ran the tree builder on core_clk as a whole.
It clustered the partitions' clock pins with nearby registers, so the pins
got 0.60 ns of insertion at the slow corner while the top's registers got
up to 1.69 ns. With about 1.3 ns inside a partition, its registers were
clocked near the top's latest ones only by chance, and nothing held the
SRAM clocks of the top 0.3 ns ahead.

2. Structure
============

``flow/volume_assembler/clock_tree.tcl`` replaces the tree builder's run
for the top. It finds the core_clk port, the four partition clock pins and
the top's SRAM clock pins on the clock net, and builds the trunk from
buffers that it places itself:

- a root at the port on the north edge, above the channel between the
  partitions and the top strip;
- a run south along the channel's east side to the centre between the
  northmost and southmost partition pins, with a buffer at least every
  400 um;
- from the centre a north and a south half, each with a branch node
  between its two pins, and a driver level with each partition pin, so
  that the four pins see the same cells and lengths of wire;
- a tap from the centre into the top strip, on whose net the tree builder
  then builds the top's own tree, with the SRAM clock pins set 0.3 ns
  early and built as real skew.

The script then times the tree. A partition's registers are taken at its
pin's arrival plus the ``max_clock_tree_path`` of its slow view at the
pin's slew, and its SRAMs at the ``min_clock_tree_path``. Stages of
``sg13g2_buf_4`` go in front of the earlier side (both halves at the
centre, or the tap) until the two means are within one stage. The trunk is
then fixed and kept from repair, all but the tap's net.

3. Results
==========

The table below gives the latest arrivals at the slow corner on estimated
wires, as the script reports them before and after the balance of run
va-09 (two buffers in front of the tap).

.. table::

   ===============================  ==============  ==============
   Sinks                            before (ns)     after (ns)
   ===============================  ==============  ==============
   partition clock pins             1.125-1.126     1.118
   partition registers (view)       2.453-2.454     2.445-2.446
   partition SRAMs (view)           2.078-2.079     2.071-2.072
   top registers, mean              2.163           2.441
   top registers, range             2.151-2.187     2.429-2.466
   top SRAM clock pins              1.843-1.861     2.121-2.140
   block insertion                  2.454           2.466
   block skew                       0.611           0.395
   ===============================  ==============  ==============

The flat check of the routed block of run va-09 (``make
check-clock-tree``, both levels extracted) gives the figures below,
against the specification's limits of 5.1 ns insertion and 0.8 ns skew.

::

   slow  core_clk   block     16788      2.660    5.1    0.418    0.8  PASS
   fast  core_clk   block     16788      1.204    5.1    0.209    0.8  PASS

The earliest sink is an SRAM clock pin inside a partition and the latest a
feature-slot register of the top. The top's SRAM clocks lead its register
mean by 0.31 ns. The partition pins sit at 1.12 ns, within the 3.3 ns
budget to the pin, and the partitions' own insertion of 1.33 ns is within
its 1.6 ns budget.
