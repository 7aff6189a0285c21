.. ===========================================================================
.. lane_slice_02_clocks.rst : runs ls-02 and ls-03, planned clock offsets
.. ===========================================================================

=================================================
Runs ls-02 and ls-03: SRAM and lane input offsets
=================================================

1. Starting point
=================

Run ls-02 built both trees with the tree builder's defaults, bounded to 0.3
ns of skew. The tree was balanced, so it did not give the two offsets of the
clock plan: the SRAM clock pins about 0.3 ns ahead of the register tree,
and the 16 lane input flops (``u_elastic_buffer.data_q``) on the first
branch of the lane tree. The SRAM pins came out only 0.21 to 0.23 ns ahead, and
the lane input flops sat with the rest of the lane tree.

2. Change
=========

``flow/lane_slice/clock_skew.tcl`` sets a clock latency of -0.30 ns on the
SRAM clock pins and -0.35 ns on the lane input flops' clock pins before the
tree is built. The tree builder's option that turns pin latencies into real
skew (``CTS_OPTIONS_lane_slice`` in ``tools/tools.mk``) builds these
offsets into the tree and then removes the latencies, so the later stages
and sign-off time the tree as built. The tree builder reported the lane
offsets within 27 ps of the request.

3. Results
==========

The table below gives the latest clock arrival at the slow corner, from the
clock port with its driver, on estimated wires after the tree.

.. table::

   ==============================  ============  ============
   Sinks                           ls-02 (ns)    ls-03 (ns)
   ==============================  ============  ============
   core_clk registers, mean        1.154         1.277
   core_clk registers, spread      0.029         0.061
   SRAM clock pins                 0.929-0.944   0.960-0.972
   SRAM ahead of register mean     0.21-0.23     0.31-0.32
   lane_clk registers, mean        0.973         1.107
   lane input flops                0.972         0.766
   lane_clk spread                 0.022         0.386
   hold buffers after the tree     195           222
   hold slack at lane_data         +0.158        +0.381
   ==============================  ============  ============

Clocking the SRAMs earlier costs 27 more hold buffers at their inputs,
within the padding of about 200 cells that the plan (section 4) counts. The lane input flops gain 0.22 ns of hold
slack against the 0.8 ns minimum input delay without any hold buffer. The
lane tree's spread of 0.39 ns stays inside its 0.5 ns limit.

4. Routed layout
================

The same figures on the final layout of run ls-09, from extracted
parasitics (``reports/6_final_clocks_slow.rpt`` of ``make
lane_slice-final``), are given below.

::

   clock      sinks                         count      min     mean      max   spread
   core_clk   sram                              3    1.138    1.153    1.163    0.025
   core_clk   registers                      2608    1.455    1.482    1.516    0.062
   lane_clk   registers                       332    0.821    1.166    1.194    0.373
   lane_clk   inputs                           16    0.821    0.822    0.822    0.001
   largest fan-out of a clock net: 8

The SRAM clock pins lead the register mean by 0.32 to 0.34 ns. The
core_clk insertion of 1.52 ns stays within the partition's 1.6 ns budget,
with less room than before because the entry arrays now sit behind clock
gates. The lane tree's insertion of 1.19 ns and spread of 0.37 ns stay
within its limits of 2.7 and 0.5 ns.
