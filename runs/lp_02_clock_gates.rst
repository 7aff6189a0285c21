.. ===========================================================================
.. lp_02_clock_gates.rst : runs va2-08 and va2-09, the gated clock tree
.. ===========================================================================

==============================================
Runs va2-08 and va2-09: the top's gated tree
==============================================

1. Failure
==========

Run va2-08, the first routed top of the revision, missed the block's
core_clk skew target by far (``make lp-checks``, flat, slow corner):

::

   corner clock      region    sinks  insertion  limit     skew  limit  verdict
   slow  core_clk   block     16846      4.203    5.1    2.179    0.8  FAIL
     core_clk block: latest u_feature_accumulator.read_data[67]$_DFF_PP0_/CLK,
                     earliest u_row_a.u_mem/A_CLK

2. Diagnosis
============

The top's tree is built on a list of nets, the tap net and every net at a
register clock pin, so each gate's output net was a tree of its own and
the gate's clock pin a leaf of the tap's tree like any register. A gated
register then arrived later by the gate and its own tree: 0.4 to 0.7 ns
for 8 to 32 registers and up to 1.6 ns for a gate of 128 spread over the
accumulator. The free registers arrived at 2.1 ns and the gated ones from
2.6 to 3.2 ns at the clock-tree stage. The partition, whose tree is built
on the clock alone, balanced its 85 gates unaided (0.14 ns of spread at
its registers). The spare flops' tied clocks were also taken as clock nets.

3. Fix
======

``flow/lp/clock_gates.tcl``, at the start of the clock-tree stage of the
top: gates of more than 40 registers are split by place into copies of at
most 32 registers, each copy at the centre of its registers (96 copies of
24 gates). The trees below all gates are built first; each gate's clock pin
is then asked to be early by its measured delay to the mean of its
registers (0.52 to 2.43 ns), which the top's tree builds as skew, and the
asked latencies are dropped once the tree stands. The top's tree leaves out
nets driven by tie cells or by buffers of a tree already built.

4. Result
=========

The table below gives the arrivals at the top's registers and the block's
skew at the clock-tree stage (the flow's estimate), and the flat check on
the routed layout.

.. table::

   ==============================  =========  =========  =========  ============
   Figure                          va-19      va2-08     va2-09     Limit
                                   (1.0)
   ==============================  =========  =========  =========  ============
   top registers, min to max (ns)  2.57-2.62  2.10-3.25  2.39-2.53  n/a
   block skew at 4_cts (ns)        0.373      1.361      0.445      n/a
   flat block skew, slow (ns)      0.553      2.179      0.654      <= 0.8
   flat insertion, slow (ns)       3.024      4.203      2.921      <= 5.1
   lane_clk skew, slow (ns)        0.415      0.430      0.430      <= 0.5
   ==============================  =========  =========  =========  ============

Setup slack of core_clk at slow went from +0.163 to +0.990 ns at the
clock-tree stage, since no gated register is late any more. Run va2-09's
gate copies first drove nets of their own instance names, which the flat
netlist reader refused; they are named ``NAME_clock`` from commit
``895ea3d`` on, which rebuilt the top's layout.
