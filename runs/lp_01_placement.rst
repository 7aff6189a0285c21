.. ===========================================================================
.. lp_01_placement.rst : runs va2-01 to va2-08, the revision's placed slack
.. ===========================================================================

==============================================
Runs va2-01 to va2-08: the top's placed slack
==============================================

1. Aim
======

Release 1.0's top placed at -0.661 ns before timing repair against an aim
of -0.38 ns (5% of the period), and read -0.429 ns routed before its ECO
rounds, so its sign-off slack rested on repair after routing
(``volume_assembler_07_setup.rst``). The revision's top is a fresh layout,
and must meet the aim before routing.

2. Diagnosis
============

Every failing placed path of va2-01 (release 1.1's RTL, 27 endpoints) and
of va2-05 (the revision's RTL on the partition's final views, 25 endpoints)
runs from the run arbiter's read pointer ``out_read[2]`` through the head
of the output queue, the labeler's lane compares and step logic into its
per-lane counts ``current_count``, 58 to 66 points deep. Synthesis
estimated the clock as met with 0.008 ns to spare at the SDC's 0.25 ns of
setup uncertainty, so it left the path at the sizes that placement then
read 0.6 ns slower. Effort high gave the same netlist (va2-02).

::

   Startpoint: u_run_arbiter.out_read[2]$_DFFE_PP0P_
   Endpoint: u_labeler.current_count[0][6]$_DFFE_PP0P_
      2    0.039    0.525    0.574    4.909 ^ _53559_/Y (sg13g2_nor2b_1)
      3    0.104    0.368    0.510    5.420 v _53560_/Y (sg13g2_inv_2)
      ...
                                    -0.614   slack (VIOLATED)

3. Fix
======

Two changes, both of the revision only. Synthesis of the revision's top
takes 0.65 ns of setup uncertainty on core_clk (0.4 ns inside the SDC's),
which sizes the read-pointer path for placement (``tools/tools.mk``). The
top's second global placement weighs timing as well as routability
(``flow/lp/settings.tcl``). The release levels keep their settings.

4. Result
=========

The table below gives core_clk setup slack at the slow corner, func mode,
by stage. Placed is after electrical repair and before timing repair.

.. table::

   ======  =================================================  ========  =====  ========  ========  ========  =======
   Run     Change                                             Placed    Cells  4_cts     Global    Routed    Final
                                                              ns        k      ns        route ns  ns        ns
   ======  =================================================  ========  =====  ========  ========  ========  =======
   va2-01  release 1.1 RTL, uncertainty 0.25 ns               -0.614    46.4   n/a       n/a       n/a       n/a
   va2-02  the same at synthesis effort high                  -0.614    46.4   n/a       n/a       n/a       n/a
   va2-03  release 1.1 RTL, uncertainty 0.65 ns               +0.244    46.8   n/a       n/a       n/a       n/a
   va2-04  revision RTL, partition views of its tree stage    -0.240    42.5   n/a       n/a       n/a       n/a
   va2-05  revision RTL, partition's final views              -0.571    42.5   +0.163    +0.978    +0.212    +0.272
   va2-06  va2-05 with timing-driven placement                +0.320    43.7   n/a       n/a       n/a       n/a
   va2-07  va2-05 at 0.85 ns, routability alone               +0.042    42.8   n/a       n/a       n/a       n/a
   va2-08  va2-06 through the flow                            +0.320    43.7   +0.759    +0.986    +0.417    +0.221
   ======  =================================================  ========  =====  ========  ========  ========  =======

The aim holds from va2-06 on, with 0.70 ns to spare, and no run after it
rests on repair after routing: the routed slack before the ECO stage is
positive. Run va2-08's clock tree was 2.18 ns of skew across the block,
which ``lp_02_clock_gates.rst`` corrects; its placement is the one the
later runs keep.

Runs va2-01 to va2-07 stopped after placement or were judged by the flow's
own reports; none was signed off. Cells are the placed count after
electrical repair, spare cells included.
