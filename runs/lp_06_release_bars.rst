.. ===========================================================================
.. lp_06_release_bars.rst : runs ls2-07 and va2-17, release 2.0's bars
.. ===========================================================================

==============================================
Runs ls2-07 and va2-17: release 2.0's bars
==============================================

1. Question
===========

Release 2.0 as signed off in runs ls2-06 and va2-16 missed one release bar
and had two weaknesses. The testbench caught 25 of the 30 mutants drawn
over the revision's top, against a bar of 26. The project's clock-slew
check read every clock-tree pin but held the slews to nothing, since no
SDC set a clock-path limit. The partition's 20 spare groups stood on one
diagonal of its core. Runs ls2-07 and va2-17 are the revision's levels
built again with the changes below. The RTL is unchanged.

2. Testbench runs for the surviving mutants
===========================================

``revision/lp/06_testbench_runs.patch`` adds two runs to the revision's
copy of the testbench and removes none of its lines (``make
lp-patch-check``: 170 lines added, none removed). Each survivor was read
from its change in the mutant list of va2-16's sign-off, and a mutant
bench was compiled as sign-off compiles its own, with the patched
testbench and the same start options (seed 1, random reset values, 302 s
of CPU a run). Every run, old and new, ran on each survivor, on a caught
mutant and on the mutant-free design.

.. table::

   ======  ==================================  =========  =====  =======
   Mutant  Change                              Old runs   reuse  capture
   ======  ==================================  =========  =====  =======
   7       extra read of ring 1                pass       pass   pass
   16      bank 15's free term of the          pass       fail   pass
           allocator
   19      test-clock input of lane 0's        pass       pass   fail
           clock mux inverted
   24      synchronizer second stage never     pass       pass   pass
           reset
   30      accumulator's free-slot search      pass       fail   pass
   0       control, caught before              fail       fail   fail
   none    mutant-free design                  pass       pass   pass
   ======  ==================================  =========  =====  =======

``test=reuse`` holds labels 0 to 239 with specks while sixteen two-plane
objects take labels 240 to 255, closes those sixteen between two plane
ends, and then needs their labels for the last sixteen runs of a row of
96. With bank 15's free term stuck, LABEL_DROP_COUNT reads 16 where the
model expects none. m_axis_tready is held low while the specks close, so
that their labels are freed together at the next plane end; about 311
records are dropped there and counted against RECORD_DROP_COUNT. Its
second part ages the accumulator's reference bits on a miss while slots 0
to 3 are busy and label 0 is held in none, with slots freed in two orders
(stagger 0 and 3). With the free-slot search stuck, wrong records are sent
and expected ones never arrive.

``test=capture`` runs every lane from core_clk in test mode with scan_en
low, the same words in the same cycles, and requires equal LANE_STATUS,
WATERMARK, LANE_FLAGS, LINE_COUNT and FRAMING_ERROR_COUNT on every lane.
The specification left capture undefined; section 8 now defines it
(design review, row 36). With lane 0's test clock inverted, its WATERMARK
reads 0x0D00 against 0x0C00 on the other lanes.

Sign-off's own mutant check on run va2-17, with the draw and seed it
makes, confirms it: 28 of 30 caught (93.3%, bar 85%) and 19 of 20 in
control logic, the survivors 7 and 24; the partition's check (ls2-07)
catches 29 of 30. Its gate-level runs of the bench, the new runs among
them, passed on the synthesized and the final netlist of both levels.

Mutants 7 and 24 stay in the specification's table 16.1 (the u_ring1 row,
and the row of a synchronizer's second stage that is never reset, since
every reset of section 9.2 spans core_clk edges). The new runs also ran
on the other 47 mutants of both draws: they fail on many that were
already caught and pass on the two proved equivalent, the one set aside
and the control draw's survivor 104, which stays.

CPU of each run on the revision's RTL (Verilator, seed 1):

.. table::

   ============  =====  ======  =====  ======  ========  ============  =====  =====  =====  =======  =====
   Run           work-  resets  align  labels  topology  backpressure  lanes  lossy  reuse  capture  Total
                 load
   ============  =====  ======  =====  ======  ========  ============  =====  =====  =====  =======  =====
   CPU s         9.7    23.6    18.2   23.1    16.9      16.7          17.0   5.8    12.8   2.8      146.5
   ============  =====  ======  =====  ======  ========  ============  =====  =====  =====  =======  =====

``test=reuse`` is longer than a few seconds: three quarters of it program
the four correction tables that its scenes need. On release 1.1's
sources both runs pass (``make lp-runs-release``: reuse 4.4 s and capture
1.3 s of CPU), so neither found a fault of the gating. Sign-off's bench
step on the revision's top took 218 s for all its runs.

3. Clock-path slew limit
========================

The specification, section 17.4, derives a limit of 0.24 ns from the
library: at that slew a scan flop's clock to Q and the clock gate's
falling edge grow 0.1 ns over the sharpest characterized slew at slow, a
fifth of the register skew. Both revision levels set it on each clock in
both modes, the top in constraints of its own. The trees as built for
va2-16 missed it at 12 pins of the top at slow, up to 0.279 ns. Trials of
the top's clock-tree stage alone on va2-16's placement, measured with the
placement estimate at slow:

.. table::

   =========================================  ===============  ========================================
   Trial                                      Worst estimate   Worst pins
   =========================================  ===============  ========================================
   limit in the SDC, tree as before           0.264 ns         gate outputs into their subtree roots
                                                               (sg13g2_buf_16), 260 um away
   roots beside their gates                   0.195 ns         the top's own tree, level 3 inputs
   and a span of 600 um between tree cells    0.141 ns         gate outputs
   =========================================  ===============  ========================================

The tree builder puts a gated subtree's root among its registers, up to
260 um from the gate, and the library's only clock gate drove that wire at
0.26 ns routed. Each root is now moved beside its gate before the gate's
advance is measured. The first level of the top's own tree crossed the
3 mm strip in one net, which routed a third above its estimate (0.178 to
0.239 ns), so the span between tree cells is bounded to 600 um there. A
repair after the tree (``flow/lp/clock_repair.tcl``) sizes up the driver
of any clock net whose estimate exceeds 0.17 ns, or buffers a gate beside
it. In ls2-07 it buffered one deskew entry gate (0.208 ns estimated, 0.261
ns routed before). The clock-slew check on the final layouts:

.. table::

   ==========  ===========================  ===========================
   Clock       va2-16, slow / fast          ls2-07 and va2-17, slow / fast
   ==========  ===========================  ===========================
   core_clk    0.279 / 0.143 ns             0.212 / 0.080 ns
   lane_clkK   0.169 / 0.067 ns             0.158 / 0.068 ns
   cfg_clk     0.184 / 0.077 ns             0.138 / 0.063 ns
   ==========  ===========================  ===========================

The figures are equal in scan shift. The check now reads the revision's
own constraints in the flat design (it read the released partition's
before) and fails a clock without a limit; its case runs the released
constraints, which set none. Release 1.0's levels, built again with the
changed tree step, are byte for byte the same.

4. Spare cells
==============

The groups are now placed in turn at the point of the rows farthest from
those already placed, and each is then moved to the middle of the rows
nearest to it. The cell-count report measures the distance from each logic
cell to the centre of its nearest group on the final layout.

.. table::

   ================  ===================  ===================
   Level             va2-16 and ls2-06    ls2-07 and va2-17
   ================  ===================  ===================
   lane_slice        252.3 um             126.5 um
   volume_assembler  286.0 um             137.0 um
   ================  ===================  ===================

The pictures ``lane_slice_lp_spares.png`` and
``volume_assembler_lp_spares.png`` mark the groups.

5. Layouts
==========

Both levels were built with the committed flow at ``f32c056`` and
``353ab89`` in the development build (final DEFs ``5e018fb99c03`` and
``c588d654bce6``), and again byte for byte in a trial folder. The top's
synthesized netlist changes with its constraints (``e1f784ef5da7``, 36,899
cells against 36,892) and is proved equal to the RTL in the final
equivalence step. Final report of the flow, worst slack in ns:

.. table::

   ==================  ===============  ===============  ===============
   Level               core_clk slow    core_clk slow    core_clk fast
                       setup            hold             hold
   ==================  ===============  ===============  ===============
   lane_slice ls2-07   +1.046           +0.337           +0.135
   top va2-17          +0.602           +0.263           +0.138
   ==================  ===============  ===============  ===============

Routing ended with no rule marker and no antenna violation at either
level. ``make lp-checks`` passed all seven checks: flat timing (func setup
+0.373 ns at slow, hold +0.088 ns at fast in shift), clock tree (core_clk
insertion 2.867 ns and skew 0.703 ns at slow, lane_clk 1.247 and 0.449 ns),
Gray buses (spread 0.045 ns, delay 0.498 ns at slow), clock slew, TopMetal2,
scan shift and four-state.

6. Not checked
==============

The new runs were not run with other seeds at gate level; mutant 30 is
shown by two events in each stagger, seen on RTL with seeds 1 to 3. The
top's whole sign-off figures are in ``release_2_0.rst``.
