.. ===========================================================================
.. volume_assembler_eco2.rst : runs va2-18 to va2-23, ECO 2 of the top
.. ===========================================================================

====================================================
Runs va2-18 to va2-23: ECO 2 of the top, release 2.1
====================================================

1. Change
=========

Release 2.0 left a plane's lossy flag clear when a lane that took part in
it was disabled before its end-of-row record was taken (design review, row
26). The plane ended on the other lanes, and an object of that lane closed
there without the flag although its runs of the plane were lost. A lane
enabled again before the plane ended rejoined it, so that its next row end
was taken for that plane, and its records then counted one plane early.

Release 2.1 makes such a plane lossy, and keeps the lane out of every plane
that it was started in (specification, section 18). In the RTL the run
arbiter keeps a left flag for each of its four queued planes. Every cycle a
disabled lane is cleared from the lane set of every queued plane, a lane is
cleared from the current plane's set once its row end is taken, and a plane
whose set loses a lane before that is marked left. The plane-end item takes
the flag of the cycle, so a lane that leaves last still marks its plane.
The partition is unchanged, and the top keeps release 2.0's partition
views.

2. Patch
========

The patched RTL was synthesized as release 2.0's top was, and its netlist
compared with va2-17's final netlist by random simulation
(``scripts/eco_patch.py``), with registers paired by name apart from the
flop type in it, since the lane bits of the plane queue lost their enable.
The patch changes 18 register inputs (the four lane bits of each of the
four plane-queue entries and the lossy bit of the two output entries) and
adds the four plane_left registers, with 70 gates of the new netlist.

.. table::

   ==============================================  =====  ==============================
   Item                                            Count  Note
   ==============================================  =====  ==============================
   registers with a changed input                  18     plane_queue[i][11:8],
                                                          out_queue[j][0]
   registers added                                 4      plane_left[3:0], on the
                                                          arbiter's clock leaves and
                                                          chains
   gates of the patch                              70     copied from the new netlist
   buffers at drivers under 1.0 ns of slack        6      eco2_tap_*
   buffers for the fanout limit of 8               5      eco2_branch_*
   cells added, by sign-off's count                85     goal at most 90
   cells removed, resized or moved                 0      fill cells gave way
   nets routed again, by sign-off's count          206    goal at most 220
   ==============================================  =====  ==============================

3. Metal-only attempts
======================

The change was planned as a metal-only ECO on release 2.0's spare cells
(specification, section 17.5). ``scripts/spare_patch.py`` maps the patch
onto the kinds that a spare group holds, and ``flow/metal_eco.tcl`` gives
each mapped cell a free spare, connects it and routes the changed nets on
Metal2 and Metal3. Every attempt routed with no marker, and every one
missed setup at the slow corner. The table gives the stage's own timing.

.. table::

   ======  ===================================================  =====  ========  =======  =======
   Run     Attempt                                              Cells  WNS ns    TNS ns   Failing
   ======  ===================================================  =====  ========  =======  =======
   va2-18  each cell at the spare nearest to its connections    92     -3.268    -66.9    100
   va2-19  the cone kept together around the changed            92     -4.231    -160.9   132
           registers, placed from them backwards
   va2-20  mapping aimed at delay, and the group's buffer as    99     -3.901    -205.1   132
           repeater of each long net
   va2-21  the final RTL, NAND, NOR and inverters also on AOI   87     -2.903    -57.8    92
           and OAI cells, AND and OR on the multiplexer, the
           cones of the tight pins first
   va2-22  as va2-21, with the layout's nets to the patch       87     -2.843    -39.7    87
           through spare buffers
   ======  ===================================================  =====  ========  =======  =======

Runs va2-18 to va2-20 mapped the RTL's first form, which gated the leave
of the current plane by the lane's done bit in every queue entry. The
final form clears the lane from the current plane's set when its row end
is taken instead, which moves that gating out of the plane-end path, and
shares the left flag's next value with the plane-end item. The metal-only
form of va2-22 is rebuilt by ``make volume_assembler_eco2-eco
ECO2_NEW_CELLS=0 ECO2_DIR=build/lp/eco2_metal``.

The worst paths of va2-22 run from the plane-read register through x1
cells of the arbiter that now also drive the patch's wires (one NAND2B
drove 7 loads and 0.30 pF, 2.2 ns) and then through x1 spares driving 300
to 1,000 um of wire (0.15 pF, 3.1 ns for one OAI)::

   u_run_arbiter.plane_read[0]$_DFFE_PP0P_/Q   3.171
   _34711_/Y (sg13g2_nor2b_1)       0.115 pF   4.438
   _38410_/Y (sg13g2_nand2b_1)      0.302 pF   7.448
   spare_49_oai/Y (sg13g2_o21ai_1)  0.150 pF  10.555
   spare_20_aoi/Y (sg13g2_a21oi_1)  0.070 pF  12.199
   slack (VIOLATED)                           -2.843

The cause is the patch's size against the spares in reach. Mapped onto the
spare kinds it needs 87 cells over at least 19 groups, and the groups
within 350 um of the arbiter's changed registers hold 54 logic cells and 9
buffers. Each group has one buffer, so few of the arbiter's 51 nets that
feed the patch could be buffered near their drivers. Five attempts of
different kinds missed by 2.8 to 4.2 ns, so release 2.1 is made as a
functional ECO, in the way of ECO 1, and needs new base-layer masks
(design review, row 45).

4. Functional ECO, run va2-23
=============================

Each of the patch's gates and registers is a new cell in the run of fill
cells nearest to the mean of the nets it joins (``ECO2_NEW_CELLS=1``,
``make volume_assembler_eco2-final``). A layout net whose driver had less
than 1.0 ns of setup slack in va2-17 reaches the patch through a new
buffer beside its driver, and a net that the patch would take over the
fanout limit gives its patch loads and its nearest other load to a new
buffer. The four new registers take clock leaves of the arbiter's
registers and the core reset's leaves, and each joins the chain of a flop
on its leaf. The changed nets are routed again on Metal2 and Metal3.

Sign-off of ``volume_assembler_eco2`` with ``--record`` gave SIGNOFF PASS
with 31 checks passed, and ``signoff run --release`` then passed with 32,
the record among them. The table below gives its figures beside va2-17's
release run.

=============================================  ====================  ====================
Figure                                         va2-17 (release 2.0)  va2-23 (release 2.1)
=============================================  ====================  ====================
setup slack, func, slow / typ / fast (ns)      +0.373 / 1.722 /      +0.370 / 1.722 /
                                               1.781                 1.781
setup slack, shift, slow / typ / fast (ns)     +12.831 / 15.648 /    +12.831 / 15.648 /
                                               17.224                17.224
hold slack, func, slow / typ / fast (ns)       +0.266 / 0.180 /      +0.266 / 0.180 /
                                               0.122                 0.122
hold slack, shift, slow / typ / fast (ns)      +0.266 / 0.180 /      +0.266 / 0.180 /
                                               0.122                 0.122
power in the window, block / own (mW)          87.83 / 18.68         87.86 / 18.70
static IR drop                                 0.070 %               0.070 %
cell area (um2)                                905,983               906,968
mutants caught, all / control                  28 of 30 / 19 of 20   28 of 30 / 19 of 20
line and branch coverage                       99.5 % / 98.4 %       99.5 % / 98.4 %
cells added / removed, resized, moved          n/a                   85 / 0
nets routed again                              n/a                   206
=============================================  ====================  ====================

The worst setup path at slow is still the labeler's into the feature
accumulator (+0.370 ns, +0.373 in va2-17). The run arbiter's worst, from
the aligner's plane-lane register into an output entry, fell from +0.717
to +0.547 ns, since the patch loads the plane-lane and plane-read nets,
and stays above the block's worst.

The GDS layers whose shapes changed against release 2.0's GDS
(``make eco2-layers``, ``reports/volume_assembler_eco2/layers.txt``) are
every base layer (Activ, GatPoly, Cont, pSD, NWell) and Metal1 to Metal5
with Via1 to Via4, from the new cells and the changed nets; TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged. Metal4, Via3, Via4 and
Metal5 change because nets that were routed on them are routed again.

5. Unchecked and open
=====================

The metal-only attempts were stopped at the ECO stage. Their final stage,
GDS and sign-off were not run, and attempts va2-18 to va2-21 were made by
earlier states of ``flow/metal_eco.tcl`` and ``scripts/spare_patch.py``, so
only va2-22 is rebuilt from the committed scripts.

Sign-off's bench places ``test=dropout``'s disables from the block's ports
and the bench's own stimulus, with the write latency and row-end times seen
in simulation and a tolerance. The plane-end item's flag in the cycle of
the leave, and the estimates against the partitions' real ports, are
checked only by ``make eco2-runs``, whose build adds probes inside the
design. ``test=lanes`` does not exercise the rule (design review, row 47).
A lane reset at a start decision still shifts the lane by a plane (design
review, row 43), and the change does not touch it.

The flow's own check of the wiring counted no fault while 22 nets had no
parasitics at sign-off in a first build of va2-23, because the ECO named
its new registers with unescaped brackets and sign-off could not pair their
pins. The names now carry the database's escapes, and sign-off's
parasitics check passes.
