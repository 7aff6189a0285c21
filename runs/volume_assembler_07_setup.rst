.. ===========================================================================
.. volume_assembler_07_setup.rst : runs va-14 to va-18, the top's setup margin
.. ===========================================================================

=============================================
Runs va-14 to va-18: the top's setup margin
=============================================

1. Failure
==========

The top signed off at +0.004 ns (va-12, func, slow), on a path inside
u_lane_aligner from lanes_enabled[0]. Its placed WNS before timing repair
was -1.01 ns in va-09 and -0.657 ns in va-11, against an aim of -0.38 ns
(5% of the period), and the routed layout read -0.224 ns before the ECO
stage, so the sign-off slack rested on that stage.

2. Diagnosis
============

The 100 worst placed paths at slow (3_resize, func, ideal clocks) fell into
these classes:

.. table::

   ==========================================  ========  =======  =====
   Class                                       Failing   Worst    Depth
   ==========================================  ========  =======  =====
   aligner start into the run arbiter's grant  54        -0.657   26
   feature accumulator fill and write-back     89        -0.280   34
   labeler walk into the allocator's free map  19        -0.118   33
   m_axis_tready into the stream data          1         -0.096   13
   ==========================================  ========  =======  =====

After the first round of changes (va-14) a class that had been hidden behind
them came first: 78 of the 100 worst paths ran from the labeler's operation
registers through the feature accumulator's tag compare, hit masks, victim
search and two priority encoders into the job queue (-0.458 ns, depth 37).

Two gaps between the flow and sign-off then showed. The routed layout read
0.84 to 0.87 ns below its global-route estimate, on long nets of the
labeler's drain search and the allocator's offer loop. And sign-off extracts
the slow corner with 1.12 times the nominal capacitance that the ECO rounds
repaired on: va-17 passed the flow at +0.309 ns and missed sign-off by
0.182 ns on the register read-back path, whose slew buffers drive up to
140 fF.

::

   Startpoint: u_register_file.reg_write$_DFFE_PP0P_
   Endpoint: u_register_file.core_rdata[13]$_DFFE_PP0P_
      0.4605    3.7373 ^ load_slew2826/X (sg13g2_buf_1)      81.6 fF
      0.6935    4.4308 ^ load_slew2827/X (sg13g2_buf_1)      96.1 fF
      0.7881    5.2189 v _36780_/Y (sg13g2_inv_1)            97.6 fF
      ...
      0.9456    9.2418 ^ load_slew5742/X (sg13g2_buf_1)     144.0 fF
                9.8599   data arrival time
               -0.1817   slack (VIOLATED)

3. Fix
======

The RTL was changed at each class's cause (commits 7dded58 and a7b73bc):
the aligner drives registered start and lane-set outputs with the tag
compares ahead of the enables, the arbiter keeps four copies of its read
pointer, the labeler selects the lane after its per-lane walk compares, the
allocator decodes a take from its offer register into 10 flops instead of
256, and the feature accumulator's selects are one-hot registers set a stage
ahead, with every possible victim picked from the slot registers beside the
tag compares. No cycle that the specification or the interface states
moved; assertions tie each moved register to the expression it replaces.

The flow's repair on the global routes keeps 0.9 ns of setup margin at the
top, from the measured gap, and the ECO rounds count wires at sign-off's
slow capacitance. The flat checks read the corner's own SPEF.

4. Result
=========

The table below gives the top's slack at slow, func mode, by stage.

.. table::

   ===============================  =======  =======  =======  =======  =======
   Figure                           va-12    va-14    va-16    va-17    va-18
   ===============================  =======  =======  =======  =======  =======
   placed WNS before repair (ns)    -0.657   -0.458   -0.124   -0.124   -0.661
   placed TNS before repair (ns)    -34.09   -39.53   -0.87    -0.87    -30.96
   global route (ns)                n/a      +0.425   +0.737   +0.953   +0.901
   routed, before the ECO (ns)      -0.224   -0.412   -0.128   +0.312   +0.151
   final, flow (ns)                 +0.004   +0.198   +0.191   +0.309   +0.412
   final, sign-off (ns)             +0.004   n/a      n/a      -0.182   +0.195
   synthesized cells, own logic     39,057   39,803   40,514   40,514   40,446
   ===============================  =======  =======  =======  =======  =======

Run va-14 is commit 7dded58, va-16 commit a7b73bc, va-17 commit af7b0fc
with 0.9 ns of margin on the global routes, and va-18 commit c94f2af with
the ECO rounds at sign-off's capacitance. Routed at that capacitance, va-18
read -0.429 ns before the ECO rounds and +0.175 ns after them, so the last
few tenths of a nanosecond still come from that stage. Run va-15 (commit
01f8ae9, 0.6 ns of margin) was overtaken by the RTL of va-16 during its
sign-off and is not counted.

The placed aim was met in va-16 and va-17 (-0.124 ns) and missed again in
va-18 (-0.661 ns, 172 endpoints), whose top was synthesized again against
the partition's final views. The worst class is then the run arbiter's read
pointer through the head mux of the four lane queues into the labeler's
per-lane run counts (93 of the 100 worst paths, depth 26), a path that the
first round had left at -0.064 ns and that moves with the sizes synthesis
picks. Repair closes it before the clock tree (+0.76 ns at 4_cts), but the
aim of -0.38 ns before repair is not met in the final layout after two
rounds of RTL changes, and stays open.
