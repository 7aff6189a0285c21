.. ===========================================================================
.. volume_assembler_eco1.rst : runs va-20 to va-22 and va-24, functional ECO 1
.. ===========================================================================

===========================================================
Runs va-20 to va-22 and va-24: functional ECO 1 of the top
===========================================================

1. Change
=========

Release 1.0 left a cell record's lossy flag clear on two kinds of object
whose figures are incomplete. A SHEAR write to one lane while an object
spans the seam to the next made that lane's rows partial for seven planes,
and a partial row did not make its plane lossy. An object that lost every
run of a plane to a truncated row closed at that plane's end without the
flag. The review of the change found a third case of the same kind: the
rest of such an object came back under a new label after the lossy plane,
again with the flag clear (design review, rows 22 and 24).

Release 1.1 makes a plane lossy when one of its rows is partial, and gives
the flag to an object that closes at the end of a lossy plane or starts in
the plane after it (specification, section 5). In the RTL the run arbiter
ORs run_partial into the row end's lossy bit at the port capture, and the
feature accumulator keeps the flag of the last plane end in a new register,
previous_lossy, which marks the closes and the new labels that follow it.
The partition is unchanged, and the top keeps using lane_slice's release
1.0 GDS and views.

2. Patch
========

The change is applied as a functional ECO on release 1.0's final database
(``build/volume_assembler/6_final.odb`` of run va-19), with the patched RTL
synthesized against the partition's release views. The registers whose
next state differs were found by comparing the routed netlist with the new
synthesis in random simulation, with registers, macros, partitions and
ports as leaves (``scripts/eco_patch.py``). The gates that rebuild their
inputs were copied from the new netlist down to nets that the layout
already has, so the patch reuses the release's logic wherever it computes
the same function. It is proved equal to the patched RTL afterwards.

.. table::

   ==============================================  =====  ==============================
   Item                                            Count  Where
   ==============================================  =====  ==============================
   registers with a changed input                  17     capture_data[k][36] of the run
                                                          arbiter, slot_data[i][127] of
                                                          the accumulator, queue[i][127]
                                                          and m_axis_tdata[63] of the
                                                          record output
   registers added                                 1      previous_lossy
   gates added                                     31     next to their loads
   reset leaf buffer added                         1      beside previous_lossy
   cells added, by sign-off's count                33     goal at most 40
   cells removed, driving nothing after the patch  24     the old inputs of the replaced
                                                          register pins, two hold buffers
                                                          among them
   nets routed again, by the script's count        109
   nets rerouted, by sign-off's count              145    the router also rewires
                                                          neighbours; goal at most 200
   ==============================================  =====  ==============================

The new cells take free sites beside their loads: only the fill cells under
them were removed, and every other cell kept its place (sign-off's frozen
check: 0 cells moved, 0 resized). The new register is the scan twin
sg13g2_sdfrbpq_1 on an existing clock leaf, and it is stitched into the
top's chain 16 between two flops of the same leaf, which grows from 1,640 to
1,641 flops. Every reset leaf near it already drives eight pins, the fanout
limit, so the nearest leaf hands its load nearest the register
(u_record_output.queue[0][64]) to a new leaf buffer, eco1_reset_leaf_0,
which drives that flop and the new register; the leaf keeps eight loads. The touched nets were routed again by the
router's incremental global and detailed routing, and release 1.0's own
final stage then filled the gaps and wrote the views. The patch picture
``runs/volume_assembler_eco1_patch.png`` shows its cells highlighted near
the record output, the accumulator's slots and stage 3.

3. Tests
========

The reference model follows the new rule, and a new run, ``test=lossy``,
holds one scene for each defect: a SHEAR0 write to lane 2 while an object
spans the seam at column 512, and an object whose only run of a plane is
the 65th of a truncated row. Each record is compared with the model, and
the records of the cut objects must be lossy. The table gives each run on
release 1.0's RTL with release 1.0's testbench (a), on release 1.0's RTL
with the ECO's model and tests (b), and on the patched RTL with them (c),
with its CPU seconds (least of three rounds, on a loaded machine).

.. table::

   ============  ======  =====  ======  =====  ======  =====
   Run           (a)     CPU s  (b)     CPU s  (c)     CPU s
   ============  ======  =====  ======  =====  ======  =====
   workload      PASS    2.90   FAIL    2.94   PASS    4.05
   resets        PASS    8.72   PASS    8.80   PASS    9.15
   align         PASS    5.01   PASS    5.68   PASS    5.06
   labels        PASS    7.11   FAIL    7.33   PASS    7.69
   topology      PASS    4.04   FAIL    4.23   PASS    4.52
   backpressure  PASS    3.67   PASS    4.14   PASS    3.83
   lanes         PASS    6.15   FAIL    4.97   PASS    5.84
   lossy         none    n/a    FAIL    1.85   PASS    2.47
   total                 37.60          39.94          42.61
   ============  ======  =====  ======  =====  ======  =====

Both new scenes fail on release 1.0's RTL::

   ERROR 416327.0 ns [lossy] object across seam 512 with partial rows in lane 2: 0 of 1 records lossy, 1 of 1 expected
   ERROR 481407.0 ns [lossy] object cut by a truncated plane: 0 of 2 records lossy, 2 of 2 expected

and pass on the patched RTL, where the seam object's record is count 482,
x 490 to 530, planes 9 to 23, lossy, and the object cut by the truncated
row gives two lossy records, planes 33 to 35 and 37 to 38. The run passes
for seeds 1 to 9. Four earlier runs also fail on (b), each on records that
the new rule marks: objects that start in the first full plane after an
enable (workload, lanes) and objects closed by or started after a plane
with a label drop or a truncated row (labels, topology). No check of the
testbench expected release 1.0's flag, and no check line was changed. The
labeler testbench passes on (c) with record latencies of 10 and 11 cycles
without contention, as on (a). The first form of the RTL change, which
marked only the closes, fails ``test=lossy`` on the second record of the
object cut by the truncated row.

4. Runs
=======

Run va-20 applied the first form of the RTL change (closes only). Sign-off
failed three items. The testbench's model still held release 1.0's rule,
so ``test=labels`` and ``test=topology`` failed on records that the change
marks. The new register's reset went to the nearest reset leaf, which
then drove 9 pins against Liberty's fanout limit of 8. The frozen check's
exception named the fill cells, which it does not count, and not the 15
removed cells, which it does::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst reset_tree_0_156__04239_/X 9 (at most 8)
   fail placement: 15 changes: _42244_ (removed), _42245_ (removed), ... and 10 more
   fail listed: 1 frozen.except names that match no change: FILLER_*

The four OR gates of the run arbiter first went 280 to 400 um from their
loads, since the script took a partition's centre for its pin. It now takes
the pin's own place, and they lie 10 to 32 um away, at the first free sites
east of the partitions.

Run va-21 takes the full change (new labels too), the model and tests of
the ECO, a clock or reset leaf with room under the fanout limit, and the
frozen exceptions by name. Its whole sign-off passed every check but the
record, which had no row yet, and its recorded run gives SIGNOFF PASS
(``runs/signoff.csv``). Its new register took its reset from the nearest
leaf with room, 1.1 mm away, which cost 0.234 ns of shift setup at slow on
that register's recovery and on the seven others of the leaf::

   u_feature_accumulator.previous_lossy$_DFFE_PP0P_/RESET_B   26.0822 arrival
   reset_tree_0_402__04239_/X   8 loads   197.1 fF   slew 0.3226   15.9736 slack (MET)

Run va-22 splits the nearest reset leaf instead, and its sign-off of the
timing, electrical, clock, frozen and goal checks passed. Run va-24 is the
ECO in release 1.1, built from a clean checkout by ``make signoff`` on
release 1.0 built again there (ls-15 and va-23).

5. Slack before and after
=========================

The table compares sign-off's worst slack by mode and corner on release
1.0 (va-19), on the ECO with the far reset leaf (va-21) and on the ECO of
release 1.1 (va-24), in ns. The change is va-24 less va-19.

.. table::

   ====================  ========  =======  =======  =======  =======  =======
   Mode and corner       Check     va-19    va-21    va-24    Change   Goal
   ====================  ========  =======  =======  =======  =======  =======
   func, slow            setup     +0.195   +0.195   +0.195   0.000    +0.145
   func, fast            setup     +1.667   +1.667   +1.667   0.000    +1.617
   shift, slow           setup     +16.208  +15.974  +16.167  -0.040   +16.158
   shift, fast           setup     +18.335  +18.258  +18.335  0.000    +18.285
   func, slow            hold      +0.413   +0.414   +0.413   0.000    +0.363
   func, fast            hold      +0.141   +0.141   +0.141   0.000    +0.091
   shift, slow           hold      +0.414   +0.414   +0.414   0.000    +0.363
   shift, fast           hold      +0.141   +0.141   +0.141   0.000    +0.091
   worst of all          setup     +0.195   +0.195   +0.195   0.000    +0.145
   worst of all          hold      +0.141   +0.141   +0.141   0.000    +0.091
   ====================  ========  =======  =======  =======  =======  =======

Every figure of va-24 meets its goal. The shift setup at slow stays 0.040
ns below release 1.0, on the recovery of the flop that moved to the new
reset leaf buffer, one buffer deeper than before. Flat timing of the ECO's
layout with the four partition placements gives +0.195 ns of setup in func
and +15.479 ns in shift at slow (release 1.0: +0.195 and +15.487), and
+0.141 ns of hold.

The figures outside timing moved as follows from va-19 to va-24: placed
cells 49,175 to 49,184, cell area 807,036 to 807,174 um2, synthesized cells
40,446 to 40,370 (the whole top synthesized again), power at the workload
109.42 to 109.42 mW, static IR drop 0.110 to 0.110 %, clock skew 1.0891 to
1.0891 ns, wire length 3,384,940 to 3,388,640 um.

6. Checks
=========

The final netlist is equivalent to the patched RTL (the ECO's equivalence
job, exit 0), and sign-off's equiv and rtl checks pass against the new
synthesis and the patched RTL. The project's seven checks pass on the ECO's
layout (``make eco1-checks``): flat timing in func and shift at slow and
fast, clock tree, Gray buses, clock slew, TopMetal2, scan shift through all
20 chains and the four-state simulation of the patched RTL.

7. Not checked
==============

The lane-disable case of design review row 26 is not changed and has no
scene. The ECO keeps lane_slice's run_empty output, which still reaches
only assertions; its removal waits for the partition's next full build.
The testbench's eight runs take about 45 s of CPU together, over the 40 s
guideline, which sign-off notes.
