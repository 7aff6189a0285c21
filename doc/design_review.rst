.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

##############################
Volume Assembler Design Review
##############################

========
1 Result
========

Each failing case found in the reviews of the design, with its severity, its fix
and the test or run that covers it, is listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At DESKEW_DEPTH 32 and a skew of 30 words the leading lane holds 30 words
       when the last marker arrives, and 3 to 4 more arrive during the start loop,
       so 34 to 35 entries are needed in 32.
     - high
     - The next-line tag is held in a register beside the entries, a full deskew
       FIFO holds off the elastic buffer's read, and the elastic buffer has 16
       entries with 5-bit Gray pointers.
     - ``test=workload`` at a skew of DESKEW_DEPTH − 2 with lanes at +200 and
       −200 ppm, reporting occupancy. ``test=align`` at skews of DESKEW_DEPTH − 1,
       DESKEW_DEPTH and DESKEW_DEPTH + 1, the last of which must count skew
       errors, each followed by realignment at DESKEW_DEPTH − 2.

   * - 2
     - 256 one-pixel objects continuing through planes miss the eight active
       labels on every run, and need 512 cycles of each single-port feature
       macro in a 262-cycle plane.
     - high
     - Fills are issued from the walk ahead of the update. One run per cycle is
       held up to 131 labels per plane, past which the labeler holds
       off runs and the row deadline truncates. The bound is a stated limitation
       of the single-port macros.
     - ``test=workload`` (dense phase of 256 runs per plane) and ``test=labels``
       (200 continuing objects per plane, which must truncate and count, and 256
       objects in one plane).

   * - 3
     - With m_axis_tready low the record queue fills and the labeler stalls, so
       the extractor reads a slot that the writer has reused and mixes two planes.
     - high
     - A row unfinished at its deadline is truncated in every lane and counted,
       and the labeler never waits on the host.
     - ``test=backpressure`` (m_axis_tready random, and low for 1, 2 and 50
       lines) and ``test=labels`` (256 objects closing in one plane), with the
       counters compared against the reference model.

   * - 4
     - A plane of 256 objects leaves no label for the next plane's first new run,
       which deadlocks the labeler. A long object that merges every plane keeps
       every merged label until it closes.
     - high
     - Allocation never waits (the run is dropped and counted), and a merged label
       that neither run list refers to is freed at the end of the plane.
     - ``test=labels`` (label exhaustion), ``test=topology`` (merged features)
       and ``make labeler-bench``. The labeling pipeline model checks that no
       free label is named by a run list.

   * - 5
     - With shear 6, the first rows after a reset take some groups from lines that
       were never written, so power-up SRAM contents make phantom runs and an
       unknown m_axis_tvalid.
     - high
     - A row is extracted only when all its groups were written since the last
       reset, enable, realign or shear write. Earlier rows are sent empty and
       marked partial.
     - ``test=lanes`` (largest shear from the first line after reset),
       ``test=align`` (corrupted marker), ``test=resets``, and
       ``make check-four-state`` (no control output unknown after reset).

   * - 6
     - The writer and the extractor meet on one ring bank eight times per lane
       and line.
     - high
     - A one-word hold register delays a clashing write by one cycle.
     - The shear writer's assertion that no bank sees a read and a write in one
       cycle, active in every testbench run.

   * - 7
     - A lane with no run in a row sends nothing, so the plane never ends and a
       finished object never gets its record.
     - high
     - Every enabled lane ends every row with an end-of-row record.
     - ``test=lanes`` (three lanes empty, lane 1 disabled in mid-run).

   * - 8
     - A cell crossing a lane seam is joined into one run, which is walked only in
       the western lane's region and misses its previous label, so one cell gives
       two records.
     - high
     - The pieces stay separate runs in their own regions, and the seam stitcher
       issues a union of their labels.
     - ``test=topology`` (previous-plane runs on either side of every seam).

   * - 9
     - A registered u_merge output makes a depth-two find take five cycles, half
       the required lookup rate, and the macro returns undefined data when port B
       writes the address that port A reads.
     - high
     - Port A's output drives its own address through one compare and mux, and a
       same-address port-B write is forwarded.
     - The named path met at the slow corner after routing. ``make
       labeler-bench`` (40 unions into one root and finds of the merged labels),
       the forwarding assertion of the merge table and the labeling pipeline
       model.

   * - 10
     - Rotated macros turn their Metal4 supply bars parallel to the Metal5 straps,
       so nothing connects them.
     - high
     - Rotated macros are fed from the TopMetal1 straps through stacked vias, and
       u_table is placed on the TopMetal1 pitch.
     - ``make check`` (floorplan check on both levels) and the unconnected-supply
       check of the placement flow, then the sign-off grid, macro and LVS checks.

   * - 11
     - An SRAM clock advance of 0.6 ns leaves 0.2 ns of block skew to the
       registers, and the SRAM input hold is 0.9 to 1.4 ns, not 0.85 ns.
     - medium
     - The advance is 0.3 ns, the registers get 0.5 ns, whole-word write masks are
       tied, and about 0.5 ns of hold padding per SRAM input is counted in the area.
     - ``make check-clock-tree`` on the routed block, macros included, and hold
       at the slow and fast corners.

   * - 12
     - cfg ports with 18 ns budgets that reach core_clk logic under a 6.0 ns
       crossing bound fail by about 12 ns.
     - medium
     - Every cfg port is captured or launched by a cfg_clk flip-flop, and only the
       handshake and the held address, data and read data cross.
     - Sign-off slack and constraint checks in func mode, and ``test=resets``
       (accesses in the first cycle after each reset and resets swept over a
       register access).

   * - 13
     - A cell count below 14,000 at depth 32 moves DESKEW_DEPTH to 64 and adds
       flip-flops.
     - medium
     - None. The depth is the sizing parameter within the accepted 16 to 64, and a
       deeper FIFO tolerates more skew, which is its function.
     - The first synthesis (DESKEW_DEPTH 64) and ``test=workload`` at a skew of
       62 words.

   * - 14
     - Pixel words equal to the idle or marker code are dropped or taken as
       markers.
     - high
     - Lines are framed on lane_clk by counting, and data words are never
       examined. Lock needs four idles, a marker and a second marker after the
       next gap. A false lock on data that imitates a whole gap stays a stated
       limitation.
     - ``test=workload`` (data words carrying both codes) and the lane alignment
       model.

   * - 15
     - Two unions in flight can make two roots each other's parent.
     - high
     - One union at a time. The finds of a union start only after the previous
       link is written.
     - The labeling pipeline model, ``make labeler-bench`` and
       ``test=topology``.

   * - 16
     - A merged label is freed while its features or links are still needed.
     - high
     - Features are merged into the winner at the union, the first overlap's root
       wins, no member list is kept, and a merged label is freed only when neither
       run list refers to it.
     - The labeling pipeline model, ``make labeler-bench`` and ``test=topology``
       (two large objects joined and continuing two planes after the join).

   * - 17
     - Lanes enabled between two markers sit at a legal skew, yet realign again on
       every line.
     - high
     - A lane reports a skew error when its waiting words reach DESKEW_DEPTH − 1,
       and the error counts only while some lane has no tag. At most two flushes
       follow any disturbance.
     - ``test=align`` (lanes enabled between the lanes' markers of one line) and
       the lane alignment model.

   * - 18
     - Records are lost when many objects end in one plane, because 256 records
       need 512 beats in a 262-cycle plane.
     - high
     - Closes wait in a pending map and are issued as the queue has room. Only a
       close still pending when the next plane ends is dropped and counted. About
       105 records leave per plane, which is a stated limitation.
     - ``test=labels`` (twenty objects ending in one plane, all sent, and 256
       closing together) and ``test=backpressure``.

   * - 19
     - Large or long-lived objects overflow the fields of the 128-bit record.
     - medium
     - Every field has a fixed width and saturates, and an overflow flag marks a
       saturated field or an object spanning more than 256 planes.
     - ``test=labels`` (an object of more than 65,535 voxels, and one over 262
       planes across the wrap of the plane numbers), compared with the reference
       model.

   * - 20
     - The raw core_rst_n reaches the deskew entries of u_lane3 in 6.34 ns in scan
       shift, because each level takes the whole 6.0 ns reset bound from its own
       port; the partition's reset net is a chain of 13 slew-repair buffers.
     - high
     - Each reset has a derived share at each level and mode (specification,
       section 9.3). In shift the resets are timed for recovery and removal
       against core_clk at the tester's budget, and every reset net with more
       than eight loads is a buffer tree placed for its loads.
     - ``make check-flat-timing`` in func and shift at slow and fast, and the
       sign-off of both levels (runs ls-11 to ls-14, va-13 to va-19).

   * - 21
     - Section 9.3 first said that every synchronizer of a domain sees a reset's
       assertion in the same cycle. A rise that reaches the top's synchronizer
       just before a core_clk edge and u_lane3's after it releases the levels a
       cycle apart, two with a metastable first stage.
     - low
     - The text now states that the levels release within two core cycles of each
       other, and that the register file's first access to a lane comes at least
       five cycles after the top's release.
     - Documentation; ``test=resets`` (accesses in the first cycle after each
       reset).

   * - 22
     - The partition's run_empty and run_partial outputs reach only assertions in
       the top's run arbiter, so their logic serves no function of the block. A
       SHEAR write to lane 2 while an object spans the seam to lane 1 makes lane 2's
       rows partial for seven planes; the record then understates the object's
       count, sum and x_max with its lossy flag clear.
     - medium
     - Fixed in release 1.1 by functional ECO 1 of the top: a partial row makes
       its plane lossy (specification, sections 4.3, 5 and 7), with the review of
       rows 24 to 27. run_empty still reached only assertions in release 1.1,
       and release 2.0, the partition's next full build, removes it (row
       28).
     - ``test=lossy``, partial rows at a seam (fails on release 1.0, passes on
       release 1.1); the mutant survivor on the empty flag is argued in section
       16.1 of the specification.

   * - 23
     - The top's RTL restructured for timing (aligner start, arbiter read pointer,
       labeler walk and allocator take, feature accumulator selects and victims,
       record output credit) could move a cycle that the specification or the
       interface states.
     - none found
     - Aligner start, record latency, allocator drop and the AXI4-Stream rules
       were worked through against sections 4.2, 4.5 and the interface section 6;
       no stated cycle moves. The one new statement, m_axis_tdata zero while
       m_axis_tvalid is low, is in the interface.
     - The testbench (every figure unchanged), ``make labeler-bench`` with the
       record-latency assertion, and the assertions that tie each moved register
       to the expression it replaces.

   * - 24
     - Release 1.1 as first proposed marked the part of an object that a lossy
       plane closes. The rest of the object (lane 2, columns 100 to 110, planes 10
       to 18, plane 14's row truncated with no run) takes a new label in plane 15,
       and its record (planes 15 to 18) left with the flag clear. The lane 2 part
       of a seam object cut by partial rows came back the same way.
     - high
     - An object that starts in the plane after a lossy plane carries the flag
       (specification, section 5). The accumulator's flag of the last plane end
       marks new labels as well as closes. Every object that starts in the first
       full plane after an enable or realign is flagged as a result.
     - ``test=lossy``: both records of the object cut by a truncated row, and the
       lane 2 object cut in two by partial rows, must be lossy. The proposed form
       fails it on the second record.

   * - 25
     - The release 1.0 reference model counted only truncated rows and gave a
       closing object only its own flag, so the testbench failed ``test=labels``
       (48 errors) and ``test=topology`` (10) on the patched RTL.
     - medium
     - The model and the new scenes are patches of the ECO
       (``eco/volume_assembler_eco1/``), applied with the RTL patch.
     - Every run of the testbench on the patched RTL; ``test=lossy`` fails on
       the release 1.0 RTL with the patched model and passes on release 1.1.

   * - 26
     - A lane disabled three cycles after plane 14 starts drops out of the plane,
       which ends on the other lanes with the flag clear. An object of that lane
       closes there without the flag although its plane 14 runs were discarded.
     - low
     - Closed by release 2.1 (specification, section 18). A lane disabled
       before the run arbiter takes its end-of-row record for a plane leaves
       that plane and every queued plane started with it, each of them is
       lossy, and the lane stays out of them when enabled again. ECO 1 had
       left it out because the reference model took an enable change between
       planes only.
     - ``test=dropout`` with the model of release 2.1; rows 39 to 48.

   * - 27
     - The integration notes (sections 12 and 13.1), the specification's section
       16.1 and the README still described release 1.0's flag.
     - low
     - Updated with release 1.1.
     - Documentation.

=====================================
2 Review of the change of release 1.1
=====================================

The change of the record's lossy flag was reviewed as an architecture change,
against the requirements and the changed specification, by working concrete
cases through the patched RTL in simulation. Rows 24 to 27 are its findings.
The cases below were worked through and did not fail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Plane end and the closes it makes
     - The plane-end operation reaches the accumulator at least three cycles
       before the first close of its pending map, in order, so every close takes
       the flag of the plane end that made it.
   * - A close one cycle before a plane end, closes still pending at the next
       plane end, a close held by the record credit, back-to-back plane ends
     - Operations keep their order, and closes still pending are dropped and
       counted, never issued after the next plane end.
   * - Flush, realign and lane reset
     - Objects live at the flush close at the first plane end after it, whose
       rows are partial, and carry the flag. Plane numbers restart, which the
       flag does not depend on.
   * - Core reset
     - The flag of the last plane end and the four-plane history start clear,
       and no record is flagged wrongly.
   * - Record latency and throughput
     - At most 11 cycles from close to last beat without contention; 3.907
       pixels and 0.977 runs per cycle, as in release 1.0.
   * - Timing of the changed paths
     - The record's lossy bit had 1.64 ns of setup slack at slow in release 1.0.
       The capture of run_truncated had 5.16 to 5.71 ns, and run_partial's
       clock-to-out stays within the partition's output share while its new net
       is under about 40 fF. Both ports stay registered on both sides.

===========================================
3 Review of the clock gating of release 2.0
===========================================

Release 2.0 clocks registers by bank through the ``clock_gate`` wrapper, whose
test enable is scan_en, and must leave every port, clock, limit, outline and
pin of release 1.1 as it was. The revision was reviewed as an architecture
change by simulating both releases side by side in the testbench
``tests/lp/gating_tb.sv`` (``make lp-gating``). Both designs take the same
lane words, register accesses, resets, scan_en and test_mode, and every block
port, every partition port and the gated registers that a port shows only later
are compared in every cycle. Each case runs from a zero start state and from a
random one, in which the SRAM contents and every flop differ between the two
designs until reset. The bench was seen to fail on a copy of the revision whose
lane-register control gate opens one cycle late (``make lp-gating-case``).

The findings are listed in the table below. Rows 31 to 35 come from a
reading of the revision's plan against the requirements, before its
design, and rows 36 to 38 from the work on release 2.0's release bars:
its surviving mutants, the clock-slew check and the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - The revision removes the partition output run_empty and the empty flag
       of the run extractor, and ties the run arbiter's input to zero. The
       partition has 31 ports against release 1.1's 32, so its pins, its
       abstract and the interface, section 2.2, change, and release 1.1's top
       does not elaborate against the revised partition.
     - medium
     - Kept. The removal is the change that row 22 left for the partition's
       next full build, which release 2.0 is. The interface, section 2.2, the
       specification, section 17.3, and the revision's partition constraints
       state it, the partition check moves into the run extractor, and the
       top's pins are unchanged. Release 1.1's top is not meant to take the
       revised partition.
     - ``make lp-pins``, part of ``make lp-gating``, which compares the port
       lists of both levels and allows only run_empty to go.
   * - 29
     - The revision adds an input scan_en to the run arbiter, labeler, merge
       table, label allocator, seam stitcher, feature accumulator and record
       output. The labeler testbench instantiates these units and leaves the
       input open. In the four-state simulator it is then unknown, and the
       bench fails with 68 errors (a record of count 0 at cycle 819) where
       release 1.1 passes. In Verilator from a random start an open input is
       a random constant, and the bench fails with 12 and 362 errors (seeds 1
       and 2).
     - medium
     - Fixed (``revision/lp/05_port_defaults.patch``). The input is declared
       with a default of zero in those seven units, and so is the allocator's
       free_mask_idle, so that an open port reads low. The top's synthesized
       netlist is the same byte for byte.
     - The labeler testbench in the four-state simulator and in Verilator with
       +verilator+rand+reset+2; ``make lp-labeler-bench``.
   * - 30
     - Most gates clock registers that keep their value while the enable is
       low, and many keep their own load condition inside the gated block. A
       copy of the revision whose lane-register control gate is held open
       passes every case with every port and compared register equal, so an
       enable stuck at 1 survives every functional test and costs its power
       unseen.
     - low
     - ``make lp-gating`` fails a gate of the revision that never closes in
       ``test=traffic``. The specification, section 17.2, gives the reason for
       the surviving mutants of this class once.
     - ``make lp-gating``, ``test=traffic``. The copy with the gate held open
       fails it on the gate of every lane.
   * - 31
     - Power over the whole workload run is mostly the register programming
       with the lanes off, so a gate of a unit that closes while the lanes are
       off would meet a goal over the whole run and save nothing while
       imaging.
     - high
     - Power is judged over the workload's sustained phase, 699 to 847 us,
       inside the two reads of PLANE_COUNT (specification, section 17.6), for
       the baseline and for the revision alike. The whole run's figure is
       reported beside it.
     - The ``[power]`` window of ``signoff/lane_slice_lp.toml`` and
       ``signoff/volume_assembler_lp.toml`` and of the baseline
       configurations; ``reports/lp/power.rst``.
   * - 32
     - A ``macro_mw`` setting for the partition would replace its measured
       power in the block's figure, and the block goal could then be met by
       a figure that was never measured.
     - high
     - No configuration sets ``macro_mw``. Each partition counts at the power
       of its own signed-off run, and the top's own power (the block less its
       macros) has a goal of its own.
     - The goals ``power_mw`` and ``own_power_mw`` of
       ``signoff/volume_assembler_lp.toml``.
   * - 33
     - The labeler's and allocator's label state (1,024 flops, about 5.8 mW)
       has no enable in the RTL, and an enable taken from the 256-bit free
       mask or the close path is too deep for a gate's early clock pin (19
       cells, 5.55 ns to the gate in synthesis).
     - medium
     - Banks of 16 labels are enabled by a registered plane end or a decode
       of a registered label, and the allocator's by the labeler's registered
       free_mask_idle (specification, section 17.2).
     - Sign-off timing of every gate enable in every mode and corner;
       ``make lp-gating``.
   * - 34
     - With a third design to check, CI would run the bench, coverage and
       mutants three times and exceed its 20 minutes.
     - medium
     - Bench, coverage and mutants run once, on the revision's top, whose
       bench runs the partition's RTL. The frozen releases keep their lock,
       design and early sign-off in CI and leave the rest to ``make
       signoff``, and the three sequences run side by side.
     - ``make ci``; its time is in the README.
   * - 35
     - The revision keeps release 1.0's outline, so the partition's
       utilization falls below the 56% that the floorplan check demanded, and
       the check would fail a correct layout.
     - low
     - For a revision the check holds the outline to release 1.0's and
       reports the utilization (52.8% before repair).
     - ``make lane_slice_lp-check``.
   * - 36
     - The specification defined ``func`` and ``shift`` only. In capture
       (test_mode 1, scan_en 0) a lane whose clock mux passes core_clk
       inverted samples lane_data at the falling edge and runs a core cycle
       ahead of the other lanes, and no run of the testbench saw it (a
       surviving mutant of the top's sign-off).
     - low
     - The specification, section 8, defines capture: every flop from the
       rising edge of core_clk and every input sampled there, so that lanes
       given the same words in the same cycles read the same lane registers.
       No function changes.
     - ``test=capture``: three dark lines on every lane in the same cycles.
       LANE_STATUS, WATERMARK, LANE_FLAGS, LINE_COUNT and FRAMING_ERROR_COUNT
       must be equal. WATERMARK reads 0x0C00 on each lane, and 0x0D00 on lane
       0 with the inverted test clock.
   * - 37
     - The project's clock-slew check reads every pin of every clock tree,
       but no SDC set a clock-path slew limit, so the check held the slews
       to nothing and could not fail. Release 2.0's worst was 0.279 ns on
       core_clk at slow, at pins of the top's tree and behind weak gates.
     - medium
     - The revision's constraints at both levels and in both modes set
       0.24 ns on each clock, derived from the library in the
       specification, section 17.4. The trees are built to meet it (gated
       subtree roots beside their gates, a bounded span in the top's tree
       and a repair pass after the tree), and the check fails a clock
       without a limit wherever the constraints must set one.
     - ``make lp-check-clock-slew`` at slow and fast in both modes, with
       ``check-clock-slew-case`` (a limit of 0.05 ns, and the released
       constraints without one); the read-back's ``clock_slew`` items and
       ``make lp-readback-case``.
   * - 38
     - The partition's 20 spare groups stood on one diagonal of its core,
       so some logic lay 252 um from the nearest spare (the top's 286 um),
       and a metal-only ECO there would need long wires.
     - low
     - The groups are spread over each level's logic area (specification,
       section 17.5). The cell-count report gives the largest distance at
       each level and fails above 150 um.
     - ``make lp-reports`` and ``make lp-reports-case``.

The cases below were worked through on the revision and did not fail, each
with seeds 1 to 3 and the reset and register cases with seeds up to 40. Every
comparison was equal in every cycle, and the scan checks held for all 485
gates of the revision. In ``test=traffic`` the gates passed 2.0% of the clock
edges that reached them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Power-on reset and the first cycles after it
     - An access raised during the reset and lane words from the first lane
       cycle are served alike. Every gated register is cleared, also from a
       random start, although most gates are closed during the reset.
   * - core_rst_n alone in mid-traffic, and every reset together
     - Three resets per run at random phases, from the minimum of 200 ns up,
       with an access raised 0 to 160 ns before the release, so that it
       reaches the core in the first cycles after it. Then all six resets
       together for 200 ns with an access pending. Registers, records and the
       pending access match.
   * - cfg_rst_n alone at each phase of an access
     - Twelve resets stepped by one cfg_clk cycle across an access, each
       followed by an access in the first cfg cycle after the release. The
       register port's address, data and read-data registers, now clocked only
       while cfg_req or the acknowledge is seen, are taken at the same edges.
   * - lane_rst_nk alone in mid-traffic, each lane
     - Resets of 100 to 130 ns. LANE_STATUS read during the reset and across
       its release, WATERMARK and
       THRESHOLD written at once after it. A lane disabled through its reset
       and enabled in the first access after it. The deskew entries, elastic
       buffer groups and lane registers match, as do the skew errors and
       flushes that follow.
   * - Scan shift (scan_en and test_mode at 1)
     - Every gate of both designs passes an edge in every shift cycle, and no
       gated clock rises while its clock is low.
   * - Capture (scan_en 0, test_mode 1)
     - Every gate's test enable follows scan_en in every cycle of every mode,
       so no gate is held open by test_mode. Sixteen lines at the test clock,
       and a second run after raw resets, give equal ports.
   * - Gate enable against the cycle of a write
     - Back-to-back writes to SHEAR0 to SHEAR7, THRESHOLD written, read and
       written twice, TABLE_ADDR and TABLE_DATA, WATERMARK restarts, flag and
       counter clears beside their events, and writes to unmapped addresses.
       The gated lane registers, register file counters, labeler windows,
       preloads and label maps and the allocator's map match in every cycle,
       including after 4,000 idle cycles.
   * - Register handshake between cfg_clk and core_clk
     - Reads and writes back to back, random register traffic while imaging,
       and accesses held across core and cfg resets. cfg_ack and cfg_rdata
       match in every cfg_clk and core_clk cycle.
   * - Lane enable, disable and realign
     - Six enable changes within and between lines and a CTRL.realign.
   * - Sustained traffic
     - Random objects across seams, m_axis_tready at 70% and low for three
       lines, eight lines of 86 runs per row, and gap words that raise framing
       errors. Run drops, truncations, record drops, skew errors and flushes
       occur in both designs alike.
   * - Release 1.1's own tests on the revision
     - The block testbench's eight runs (seed 1) and the four-state check after
       reset pass.

========================================
4 Review of the change of release 2.1
========================================

Release 2.1 makes a plane lossy when a lane that took part in it is disabled
before the run arbiter has taken the lane's end-of-row record for it. The
rule and its window of cycles (specification, sections 18.1 and 18.2) were
reviewed as an architecture change before the RTL was written, against the
requirements and release 2.0's RTL of the lane aligner, the run arbiter, the
partition's extractor and enable path, the seam stitcher and the feature
accumulator. Concrete cases were worked by reading the RTL cycle by cycle,
and the arbiter's cases were run in a cycle bench of release 2.0's
``lane_aligner`` and ``run_arbiter`` with four lane models timed as
``lane_slice`` (its enable output one cycle after its enable register,
run_valid low from then, a ready latency of two cycles and a start ignored
while disabled). The partition, the labeler and the accumulator were not
simulated in that bench.

Rows 39 to 44 are the review's findings. Rows 45 and 46 come from building
the change as an ECO, and rows 47 and 48 from writing its test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 39
     - The arbiter's enable input is the aligner's ``plane_lanes``, which in
       the cycle of a start holds the aligner's captured set, one cycle older
       than in every other cycle. For a start decided in the cycle D in which
       the partition's lane_enabled falls, the arbiter sees the fall in
       D + 2, so a row end shown in D − 1 is still taken (cycle bench, row
       end in 46, D 47, taken in 48). The window first stated "R >= D − 1,
       lossy" without that exception.
     - low
     - The specification, section 18.2, gives the exception. The outcome
       agrees with the rule, which is judged at the arbiter, since the RTL
       reads the leave from ``plane_lanes``.
     - ``test=dropout``, the disable just after the arbiter takes the row
       end, which expects a clean plane.
   * - 40
     - A start decided from D − 3 to D lists the lane, whose unpacker sees
       the start after its enable fell and ignores it, so that row never
       comes. A leave detected on an enable that is not delayed in the start
       cycle would meet the push of that plane in one cycle, and the plane
       would keep the lane and end unmarked, or wait for ever once
       ``in_plane`` stopped masking with the enable.
     - medium
     - The specification, section 18.1, counts a plane pushed in the cycle
       of the leave as left. The RTL clears the lane from every queued set,
       the new one included, from the cycle after the enable falls at the
       arbiter, marks each such plane, and keeps ``in_plane`` masked with the
       enable.
     - ``test=dropout``, the disable a few cycles after a plane starts.
   * - 41
     - When the leaving lane is the last one that the plane waits for, the
       plane end is pushed in the cycle in which the arbiter sees the fall.
       ``plane_lossy`` is a register and is cleared with priority at every
       plane end, so a leave kept only there misses that plane end, and a
       leave of the next queued plane seen in a plane-end cycle would be
       lost.
     - medium
     - A left flag for each plane-queue entry, set in the leave cycle for
       every entry whose lane set holds the lane, and its next value ORed
       into the plane-end item's flag.
     - ``test=dropout``, the lane that leaves last in its plane, and a leave
       while two planes are queued. The plane-end item's flag in the cycle of
       the leave is checked at the arbiter only by ``make eco2-runs``, whose
       build of the testbench adds probes of the partitions' ports and the
       arbiter; the sign-off bench sees the flag on the records.
   * - 42
     - The window took W as at most 12 cycles "with the labeler idle and
       m_axis_tready high". That holds only while the labeler takes an item
       in every cycle. Closes, walks over several entries, seam unions and
       the two-cycle plane end hold items back, and a record also waits
       while an earlier plane is open (24 and 33 to 52 cycles in the bench).
       The host path to D cited the register map, and the row end was given
       as about 80 cycles, which a partial row or a held one does not meet.
     - low
     - The specification, section 18.2, counts in W every cycle from the
       record's entry in the lane queue to its take, gives 12 as the bound
       only for items taken as offered, and gives the row end as a range.
     - Documentation. The model accepts either outcome for a disable inside
       the window measured at the arbiter.
   * - 43
     - Present in release 2.0 and not touched by the change. A lane reset
       that reaches the lane's front end in the four cycles around a start
       decision clears the deskew FIFO, so the unpacker drops align_start.
       The lane stays in the plane's set and never sends that row end, and
       the plane stays open until the lane's first row end after the
       realign, from when on the lane's runs count one plane early, without
       a flag once the partial planes have passed. The dropped start was
       found by reading the RTL; the shift that follows was simulated.
     - high
     - Closed by release 2.2. The extractor begins a row at every start
       that the lane receives while enabled, and a lane that loses its lock
       flushes every lane (section 5, rows 49 to 51).
     - ``test=lane_faults``
   * - 44
     - The specification described release 2.0's rejoin as one row end taken
       for the open plane. The lane in fact stays a plane early from then on,
       its runs of plane n issued with the other lanes' plane n − 1, until
       the next disable or core reset.
     - low
     - The specification, section 18.1, states the shift, and the test checks
       the records of the lane's objects after a re-enable, not only the
       flag.
     - ``test=dropout``, the re-enable by the next register access while a
       second plane is queued.
   * - 45
     - The change was planned as a metal-only ECO on the top's spare cells.
       Mapped onto the spare kinds the patch needs 87 cells over at least 19
       groups, and the groups within 350 um of the run arbiter hold 54. Five
       placements on the spares missed setup at slow by 2.8 to 4.2 ns,
       through x1 spares driving 300 to 1,000 um of wire and through x1
       cells of the arbiter loaded with the patch's wires.
     - medium
     - Release 2.1 is a functional ECO, with new cells beside the logic they
       join and buffers at the arbiter's tight drivers, and needs new
       base-layer masks (specification, section 18.3). The spare plan of
       section 17.5 did not foresee a change of this size at the arbiter.
     - ``runs/volume_assembler_eco2.rst``; sign-off's goals on the cells
       added and on slack in every mode and corner.
   * - 46
     - Release 2.0's arbiter cleared the current plane's lane set only by the
       enable, so a lane that took its row end and was then disabled still
       looked like one leaving the plane.
     - low
     - A lane's bit in the current plane's set is cleared when its row end
       is taken, so a later disable finds it gone and marks nothing.
     - ``test=dropout``, the disable just after the row end is taken.
   * - 47
     - ``test=lanes`` disables lane 1 about 104 cycles after its row end, so
       no plane is left there, and it passes on release 2.0's RTL as on
       release 2.1's. It does not test the rule.
     - low
     - ``test=dropout`` places its disables by the rule's window instead.
       ``test=lanes`` stays as released, since the testbench's patches add
       lines only.
     - ``test=dropout``.
   * - 48
     - A disable that lands two cycles or less after a start decision makes
       the lane ignore that start while the line it is writing has no reader
       until the flush, so its elastic buffer overflows and LANE_FLAGS
       eb_overflow is set (seen with D at a + 2). Release 2.0 does the same,
       and neither the specification nor the integration notes said so.
     - low
     - No change of the design. The flag is the overflow of section 7 and
       marks a line that is lost anyway. ``test=dropout`` places its
       disables at a + 3 or later.
     - Documentation; ``test=dropout``.

The cases below were worked through and did not fail under the rule,
apart from the rows above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Disable a few cycles after a plane starts, and in mid-row
     - The extractor clears its queue and row at once, and the arbiter
       clears the lane's queue a cycle after it sees the fall. The row end is
       never taken, so the plane is lossy. The lane's objects close at the
       plane's end with the flag, and an object across the seam has a run in
       the lossy plane and carries the flag.
   * - Disable between planes
     - The aligner blocks a start while the enable change and the flush are
       pending, so the next plane omits the lane. Its rows are partial in
       every lane, so no object closes without the flag.
   * - Lane 0 and lane 3
     - The seam stitcher compares a seam only once both sides are marked, so
       a seam whose other side never comes does not hold the plane end.
   * - Labeler busy or m_axis_tready low while the row end waits
     - The row end stays in the lane queue until the lane is cleared, so the
       plane is lossy, as the window allows. Release 2.0 ended such planes
       with the flag clear.
   * - Disable while two to four planes are queued
     - No queued plane has had a row end taken, so each is left and lossy.
       Starts stop once the enable change is seen.
   * - Two lanes leaving
     - Each LANE_CTRL access addresses one lane, so two enables never fall
       in one cycle at the partitions, but the start-cycle delay of row 39
       can bring two falls into one arbiter cycle, which the lane-set masks
       take.
   * - Core reset, CTRL.realign and flush
     - A core reset clears the plane queue and every flag. A realign ends no
       plane, and the rows of planes started before it are still sent.
   * - Plane numbers after the re-enable
     - Numbering restarts at the flush, so an old and a new plane can have
       the same number while both are queued. Closes take the flag of the
       plane end before them, not of a plane number.
   * - Records flagged beyond the rule
     - The whole plane is marked, so objects of the other lanes that close
       at its end carry the flag, as for every lossy plane.

========================================
5 Review of the changes of release 2.2
========================================

Release 2.2 mends two faults in the handling of lost lines. A lane reset in
the cycles around a start decision shifts the lane's runs by one plane, and
lines that every enabled lane loses together lead to no flush, so the plane
numbers skip and the objects across the loss keep the lossy flag clear. The
mend of both was reviewed as an architecture change before its RTL was
written, against the specification's sections on alignment, plane
numbering, the lossy flag and resets, and against release 2.1's RTL of the
partition's front end, extractor and alignment ports, the lane aligner and
the run arbiter. The cases below were worked by reading the RTL cycle by
cycle, and the failing cases of rows 49 and 50 were also run in the block
testbench on release 2.1's RTL, with a lane reset stepped one core cycle at a
time across a start decision and with lines lost on every enabled lane.
Cycles are counted at core_clk, with S the cycle in which the aligner decides
a start and X the first cycle in which the lane's read side is held in reset.

Rows 49 to 59 are the review of the lost-line mend. Rows 60 to 63 review the
third mend, which asserts a lane reset on the core side of the partition's
front end at core_clk edges only, against the partition's RTL of the
elastic buffer, the front end and the logic that core_rst_n alone resets,
and against the kit's Liberty for the SRAM's setup and hold windows. Rows 64 to 68 come from building and testing the
other mends of release 2.2: the accumulator, the run extractor and the
register port. The runs named below (``test=lane_faults``,
``cfg_races``, ``label_rate`` and ``span``) are the testbench's runs of
release 2.2, each scene of which can run alone (``+scene=N``). The sign-off
bench runs them together as ``test=corner_cases``, since it takes twelve
runs at most.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 49
     - The aligner decides on lane status two cycles old, and the lane's
       unpacker takes the start in S + 2. A lane reset with X from S − 1 to
       S + 2 clears the lane's tag, so the unpacker drops align_start, and
       the extractor, which took its row start from the unpacker, begins no
       row. The lane stays in the plane's set at the run arbiter and never
       sends that row end. The plane waits for the lane's first row end
       after the realign, and from then on every row end of the lane is
       taken one plane late, so its runs of plane n are issued with the
       other lanes' plane n − 1, with lossy clear once the partial planes
       have passed, until the next disable or core reset (row 43). In the
       testbench a reset of lane 0 from 7 to 10 cycles after the last
       lane's marker dropped the start. Each such reset shifted the lane by
       one more plane, until the run arbiter's plane queue overflowed its
       bound.
     - high
     - The extractor begins a row at every align_start that the lane
       receives while enabled, whether or not the unpacker takes it. Every
       lane started with a plane then sends its row end for it, unless it
       is disabled first, which release 2.1's leave rule covers. LINE_COUNT
       still counts the starts that the unpacker takes.
     - ``test=lane_faults``
   * - 50
     - The aligner flushes on CTRL.realign, an enable change, an underflow,
       a skew error or a tag mismatch. A lane that returns to HUNT after a
       lane reset, a framing error or an elastic buffer overflow is noticed
       only through the other lanes' skew errors. When every enabled lane
       loses the same lines (one lane enabled, lanes reset together, a
       framing error in the same gap of every lane) the lanes relock on the
       same marker and rule 4 starts them. No flush comes, no row is
       partial, STATUS.aligned stays high, the objects across the lost lines
       keep lossy clear and the plane numbers count one less for every line
       lost, until the next flush. In the testbench four lanes, lanes 0, 1
       and 3, and lane 2 alone, each reset together, gave no flush and no
       skew error. With data words in the gap before a line of every lane,
       each lane counted one framing error, and a bar across the two lost
       lines came out as one record of 52 voxels over 13 planes with lossy
       clear.
     - high
     - The partition raises align_underflow while it is enabled and its
       elastic buffer reports no lock, as well as for an underflow in the
       current line. The lock falls with a lane reset, a framing error and
       an overflow, so every line that an enabled lane loses raises the port,
       and rule 1 flushes every lane without a count. The flush restarts the
       line numbering and every lane's partial count, so the rows of the
       seven lines after it are partial, the objects across the lost lines
       carry the lossy flag, and plane numbers restart at the first start
       after the flush.
     - ``test=lane_faults``
   * - 51
     - Row 43 proposed that a started lane whose align_idle does not fall
       within the hold-off leaves the plane. A reset with X from S + 3 to
       the cycle of that check also shows align_idle high there, although
       the unpacker took the start and the extractor began the row. That
       row end still comes, and it would be taken for the next plane, which
       is the shift of row 49 again. The idle output cannot tell a dropped
       start from a line cut just after it.
     - high
     - Not adopted. With the fix of row 49 no plane waits for a lane that
       was started, so no lane needs to leave one.
     - Review only.
   * - 52
     - A flush when the agreed tag of a start is not the last started tag
       plus one was weighed as a second check. The lane format gives the
       tag no rule of succession (specification, section 2), so a sensor
       whose tags do not count by one would be flushed at every line, and
       the 8-bit tag wraps, so a loss of a multiple of 256 lines passes
       unseen.
     - low
     - Not adopted. The lock report of row 50 covers every way in which the
       block loses a line of an enabled lane, before the next start is
       decided. Tags are still compared for equality only.
     - Review only.
   * - 53
     - The lock report must reach the aligner before a start that depends
       on the lost line. A lane reset clears the lock at once through the
       read side's reset, and a framing error or an overflow reaches the
       aligner about five cycles after the lane clock edge, through the
       lock's synchronizer, the partition's output register and the
       aligner's capture.
     - low
     - No change needed. A framing error comes in the gap before a marker,
       and an overflow leaves the framer in HUNT, so the lane holds no tag
       for a lost line and no start can include it. A line in progress that
       misses words is finished with zeros, and the flush, which waits until
       every lane is ready, restarts the partial count before the next start,
       so that line is never extracted as a full row.
     - ``test=lane_faults``
   * - 54
     - The row begun at a start that the unpacker dropped must not read the
       ring as a full row. With X up to S + 2 the lane's reset is still held
       when the extractor registers the row start in S + 3, because a lane
       reset lasts at least 100 ns. The same holds for a reset in the last
       eight columns of the line before the start, which cuts that line.
     - medium
     - No further change. The partition restarts the partial count while
       its read side is in reset, so that row is partial, sends only its
       end-of-row record with partial set, at a + 5, and the plane is lossy.
     - ``test=lane_faults``
   * - 55
     - The lock report and the underflow share align_underflow, and the
       aligner takes the port's rising edge. A loss of lock while the
       underflow is high, or an underflow while the lane is unlocked, gives
       no second edge.
     - low
     - No change needed. The first edge has set the flush pending. A flush
       sent before a lock is lost in the last columns of the underflowing
       line precedes every start after it, so the lines lost later fall
       before the first start of the new numbering.
     - Review only.
   * - 56
     - Release 2.1's leave rule and disables during a lock flush. A disable
       lowers the lock report with the enable and so raises no edge. An
       enable raises it in the same cycle as lane_enabled, since a disabled
       lane is not locked, so the aligner sees one flush request. A lane
       disabled within a line and enabled again before its framer leaves
       the line stays locked, and one whose framer reaches HUNT raises the
       report a few cycles after the enable's flush.
     - low
     - No change needed. The extractor takes a start only while the lane is
       enabled, as before, so a lane disabled before its row end still
       leaves the plane, within the window of the specification, section
       18.2. A second flush comes before the lane holds a tag, so it ends no
       plane and moves no start.
     - ``test=dropout``; ``test=lane_faults``
   * - 57
     - One lane against all lanes. A reset of one lane must still flush
       every lane. Lanes reset together report in the same cycles, are all
       ready while their read sides are in reset, and may be released a few
       lane cycles apart.
     - low
     - No change needed. align_flush goes to every lane. With every lane in
       reset the flush is sent within the hold-off, a lane still in reset
       drops the flush that its reset has already done, and its extractor
       takes align_flush as a restart. A later edge of a lane released
       later sets the flush pending again before any lane holds a tag.
     - ``test=lane_faults``; ``test=resets``
   * - 58
     - One lane enabled. Every PHY relock, framing error and overflow of a
       lone lane loses lines with no other lane to raise a skew error, so
       release 2.1 never flushed there.
     - high
     - Covered by the fix of row 50. Each such event flushes, STATUS.aligned
       falls, and the numbering restarts at the lane's first start after the
       flush.
     - ``test=lane_faults``
   * - 59
     - Counters and flags that the host reads. With release 2.1 a lane that
       lost its lock alone was flushed only by the other lanes' skew errors,
       two of them for a lane reset at a skew of zero in the testbench.
     - low
     - The lock flush is counted nowhere, as the other causes of rule 1.
       Skew errors still arise while the lane relocks, because the other
       lanes take a marker after the flush that the relocking lane does not
       write. The testbench counted one for a lane reset at a skew of zero,
       and two, as before, for ``test=align``'s corrupted marker at a skew
       of 62 words, where the lanes take different markers after the flush.
       Lanes that lose the same lines count none. TAG_MISMATCH_COUNT and
       FRAMING_ERROR_COUNT are unchanged, and LANE_FLAGS.eb_underflow is
       still set only by a word missing at the unpacker, since the lock
       report goes to the aligner's port alone.
     - ``test=lane_faults``; ``test=align``
   * - 60
     - A lane reset is asserted on the core side of the front end
       asynchronously. ``elastic_buffer`` feeds core_rst_n & lane_rst_n to the
       clear of ``u_front_reset``, so the read side of the elastic buffer, the
       marker detect, the deskew FIFO, the unpacker and ``front_running`` clear
       between core_clk edges. The logic they feed keeps running on
       core_reset_n: the correction table port (grant, A_MEN, A_WEN, A_REN and
       A_ADDR follow pixel_valid and pixel_column), LINE_COUNT and the
       extractor through start_taken, the extractor's restart, the lane
       registers' status and event inputs and the five align_* port registers.
       A TABLE_DATA write waiting for the line gap can meet the macro's setup
       or hold window (0.85 ns and 0.90 ns on A_WEN at slow). The word is then
       lost, or written over the pixel column's entry or to a mixed address,
       while table_done reports it written, and that column is mis-corrected
       from then on without a flag. The crossing table of section 8 and the
       sign-off reset rule described only the release, and a zero-delay run
       shows no wrong data.
     - high
     - ``elastic_buffer`` takes lane_rst_n through a one-bit ``sync_bits`` on
       core_clk (``u_lane_reset_sync``), cleared by core_rst_n alone, and feeds
       its output ANDed with core_rst_n to ``u_front_reset``. The front end is
       then cleared just after the second or third core_clk edge after
       lane_rst_n falls, and released through ``reset_sync`` at the fourth or
       fifth edge after it rises. core_rst_n still clears the front end
       asynchronously, together with the logic it feeds. With test_mode high
       the raw lane_rst_n passes, as in ``reset_sync``, so shift and capture
       are unchanged. The lane_clk side and the ports are unchanged. The
       minimum lane reset of 100 ns is 13 core cycles and covers the
       synchronizer. After a core reset alone the front end is released two
       core cycles after the rest of the partition and reads as in reset
       meanwhile, with every lane disabled. Specification, sections 8, 9.1,
       9.2 and 9.3.
     - ``test=lane_faults``, its reset-edge check.
   * - 61
     - The lane side still clears at once, so for two or three core cycles
       the read side runs behind a cleared write side. Its synchronizers can
       take the write pointer's jump to zero, which is not a Gray step, and
       the cleared overflow and framing toggles. When they resolve one cycle
       ahead of ``u_lane_reset_sync`` the read side loads one entry and the
       event registers set, and the front reset clears both before the next
       edge, so the core_reset_n logic sees neither. Two cycles ahead would
       need the lane side's clear to reach those first stages before
       lane_rst_n reaches ``u_lane_reset_sync``, and a late resolution there.
       It would set a false eb_overflow or framing flag, or show a wrong tag
       at align_tag for one cycle.
     - low
     - No change. lane_rst_n reaches ``u_lane_reset_sync`` straight from the
       pin, while the toggles and the pointer clear only after the lane's
       ``reset_sync`` and the lane reset tree, so the order is the expected
       one. No constraint enforces it.
     - Review only. A zero-delay run cannot order two synchronizers.
   * - 62
     - The assertion now leaves ``u_lane_reset_sync`` on a core_clk edge and
       reaches the core_reset_n logic through the clear of ``u_front_reset``,
       the front reset tree, the clear-to-output arcs of the front-end flops
       and the logic behind them, such as pixel_valid to A_WEN. It must settle
       before the next edge. Sign-off checks recovery and removal, which time
       the release only, and follows no path through a clear-to-output arc,
       since preset and clear arcs are not enabled in its timing.
     - medium
     - The project's check ``make r22-check-reset-assertion`` times the path
       from the synchronizer through the clear pins to every pin of the logic
       that keeps running, the correction table among them, with preset and
       clear arcs enabled: setup at slow and hold at fast on the final
       layout. Sign-off's timing still follows no clear arc, so that check
       stands in for it. The release is timed as before.
     - ``make r22-check-reset-assertion`` and its failing case.
   * - 63
     - The lane's align_* outputs now show a lane reset (align_tag_valid low,
       align_idle high) in the third or fourth cycle after lane_rst_n falls
       instead of the first. A start decided in between reaches the unpacker
       before the clear, is taken, and is then lost with the line, which is
       the case of row 43 at a later cycle.
     - low
     - No change of the partition. The aligner sees a lane reset only through
       the align_* outputs, so its lane-fault rules must hold for a clear at
       any cycle around a start decision.
     - The lane alignment model, with a lane reset at any cycle around a
       start. ``test=lane_faults``.
   * - 64
     - The run ``test=labels`` of release 2.1's testbench checked that 132
       labels a plane truncate a row within its 7 to 9 planes. In release 2.1 that plane (131
       labels that miss and one resident) took 264 cycles of the 262 of a
       line, two of them lost while the four-entry operation queue was full.
       With eight entries it takes 262 cycles, and the run extractor's queue
       of 16 records takes up two cycles a plane for more planes than the run
       has, so no row is truncated and the check fails. The same load over 30
       planes still truncates rows.
     - medium
     - None in the design. The extractor's queue of 16 is what rows whose
       runs lie two to a word need (with 12 records 11 of 48 rows of that
       case are still truncated), and the accumulator's queue of eight is
       the mend of spread misses. A four-entry queue in which hits pass a
       waiting miss was tried and keeps the 132-label plane at 264 cycles,
       but the run still fails with the extractor's queue; with release
       2.1's extractor it keeps every released run passing and leaves fault
       5 unmended (``runs/release_2_2.rst``, section 2). The testbench is
       the released one and takes added lines only. Its check was then changed,
       so that a plane of 132 labels may keep every row and is then checked
       exactly, while a truncated row is checked as before.
     - ``test=labels``, which passes with and without a truncated row.
   * - 65
     - Runs that begin late in their rows. With 64 one-pixel runs a lane on
       columns 128 to 254 in every lane, a lane's first run reaches its run
       port at about a + 41 even if every word were read at once, and 256 runs
       at one a cycle take the labeler to about a + 300, past the row
       deadline of about a + 262. Rows are truncated in release 2.1 and in
       release 2.2 before the mend of section 6.
     - high
     - A row is complete once its end-of-row record is queued, and only a
       row not complete at the next start is truncated (section 6, row 69).
     - ``test=late_runs`` and ``test=corner_cases`` (``label_rate`` scene 4,
       16 runs early and 48 late in each row, which release 2.1 truncates).
   * - 66
     - The register port's own synchronizer of core_rst_n falls at once and
       gates the D inputs of request, cfg_ack and cfg_rdata on cfg_clk. A core
       reset that falls within the setup or hold window of a cfg_clk edge can
       leave those flops metastable for that cycle.
     - low
     - No change. The flops settle to either side of the edge: the access is
       acknowledged just before the reset, which the interface allows, or
       kept up and served again after it. No state locks up, as with the
       existing reset gates of the clock-gate enables.
     - ``test=corner_cases`` (``cfg_races`` scene 2, core resets 205 to 355 ns
       after the request).
   * - 67
     - Misses close together. The accumulator's front end holds every
       operation, hits included, while more than two fill jobs wait or fewer
       than two slots are free. Labels that miss at the same position in
       every lane's row reach it four in a row, and objects at random places
       in a plane of many runs bring misses close together too. The
       eight-entry queue mends spread misses, but misses close together cost
       up to about R + N cycles, against max(R, 2N), so the label bound of
       132 holds only while a plane's misses are spread among hits.
     - low
     - None in release 2.2. The specification, section 4.4, gives the cost.
       Releasing a slot in the cycle of its last update removes most of it,
       and was left out, since it is not the reported fault and moves the
       label bound further.
     - Review only.
   * - 68
     - The released testbench's register-port monitor compares cfg_rdata at
       every falling edge of cfg_clk, also at time 0, when a random start
       state gives cfg_clk a 1 that its clock process then clears. The
       simulator's random start values follow the testbench's variables, and
       adding the new runs made every gate-level run from one of the random
       starts fail at 0 ns, with release 2.1's RTL as well.
     - low
     - Added lines hold cfg_clk high from time 0 until its first rising
       edge, so no falling edge comes before the first reset, and start the
       monitor from the port's value at power-up. Keeping the runs' state in
       their tasks had only moved the failure to seed 1, and the start value
       alone did not hold at gate level, where cfg_rdata settles at time 0.
     - Sign-off's gate-level runs from random starts (seeds 1 to 3).

========================================
6 Review of the row end of release 2.2
========================================

A row's runs reach the run port only as its words are read, and the labeler
takes one run a cycle from all four lanes. A row had to be sent whole, its
end-of-row record taken by the run arbiter, before the next start, so a
plane of many runs that lie late in their rows could not be taken at one run
a cycle and every row was truncated. Release 2.2 moves the row's end: a row
must be complete, its words read and its end-of-row record queued, by the
next start, and its records then leave as the top takes them, ahead of the
next row's. The change moves row ends against the line, so it was reviewed
as an architecture change before its RTL was written, against the
specification's sections 3.2, 3.3, 4.3, 5, 7, 13.2, 18.1 and 18.2 and the
RTL of the run extractor, the run arbiter and the labeler. Cycles are
counted at core_clk from a, the cycle in which align_start reaches the
partition port, and a' is the next start.

The cases are listed in the table below. The times quoted as measured come
from the block testbench with the row states of the extractor printed, in
a build that is not part of the project (``runs/release_2_2.rst``, section
9).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 69
     - Rows whose runs lie late. With 62 one-pixel runs a lane on lane
       columns 128 to 250, two to a word, below one object (248 runs a
       plane, 0.947 a cycle), the labeler idles until about a + 49 and needs
       about 248 cycles more, so every row of every lane is truncated, runs
       are dropped and the object leaves as 75 lossy records. Runs from
       column 64 and 64 runs a lane do the same, and 56 runs a lane truncate
       the rows of lane 3.
     - high
     - The deadline takes only a row whose end-of-row record is not queued
       at the next start. A complete row keeps its records in the queue,
       the next row begins at once behind them, and the count of the row's
       records restarts at zero, so a later truncation drops only the new
       row's records. With 64 runs a lane from column 128 every row was
       complete by a + 237, 25 cycles before the start.
     - ``test=late_runs`` scenes 1 to 4, in ``test=corner_cases`` too. Each
       fails on release 2.1 (``make r22-runs-release``) and on release 2.2's
       RTL before this mend (``make r22-runs-before``).
   * - 70
     - Ring slots. A row read after line L + 1 starts would meet the writer
       of that line, which fills slot L − 1 for groups of shear 6.
     - high
     - No change. A row is complete only when its 64 words were read and
       compared, so its reads end by the next start as before. The first
       write of line L + 1 lands no earlier than a' + 9 (section 3.3), and a
       start cancels the reads of an incomplete row in a' + 2. Queued
       records need the ring no more.
     - ``test=backpressure`` (m_axis_tready low for 50 lines),
       ``test=labels`` (200 and 230 labels a plane), both with truncated
       rows.
   * - 71
     - The queue holds records of two rows. A truncation that took the
       older row's records, or an end-of-row record queued out of order,
       would shift the lane's runs by a plane.
     - high
     - The records of the row in progress are counted from its start, and
       only those leave at a truncation. Records of earlier rows are sent in
       order, and a read still waits for room for every record that the
       words in flight can add, counting the older ones. An RTL assertion
       checks that a start pushes no record.
     - ``test=late_runs``, ``test=labels``, ``test=corner_cases``
       (``label_rate`` scene 7, 160 labels a plane), the extractor's
       assertions.
   * - 72
     - Plane ends. A plane ends when the arbiter takes the last end-of-row
       record, now as late as a' + 89 (64 runs a lane from column 128). The
       arbiter's queue of four planes and the accumulator's lossy flags of
       the last four plane ends must not overflow or slip.
     - medium
     - No change. Every enabled lane's row is complete or truncated by
       a' + 3, and at most 16 records a lane wait behind it, which the
       labeler takes within about a line even past the label bound. The
       arbiter's assertion that a start never meets a full queue of planes
       held in every run. The labeler's plane end, the swap of the run lists
       and the lossy flags follow the order of items, not the line.
     - ``test=late_runs``, ``test=labels`` (200 and 230 labels a plane),
       ``test=workload`` (dense phase of 256 runs a plane).
   * - 73
     - Closes after a late plane. A plane that ends late can be followed
       within a few cycles by the next plane's end, when that plane's rows
       hold few runs and queue behind the late records. The closes of the
       late plane end then have only that time before the next plane end
       drops those still pending (specification, section 7).
     - low
     - None. The specification, section 7, gives the rule: a plane whose
       rows end earlier in their line than those of the plane before ends
       less than a line period after it. A plane end of 16 closes after
       eight planes of 216 late runs was measured with no record dropped.
       No case with more closes was run.
     - Review only.
   * - 74
     - The leave rule. R, the cycle in which the partition shows a lane's
       end-of-row record, can now fall after the next start, and a lane can
       be disabled while its queue holds a complete row and the next row's
       records.
     - medium
     - No change. The arbiter judges the rule on R and D alone
       (specification, section 18.2), and a disable clears the lane's queue,
       so the lane leaves the plane of the complete row and the plane
       started since, each lossy (section 18.1). Only the cycles in which R
       can fall change, and section 18.2 gives them.
     - ``test=dropout`` (its probes check row ends against the model's
       estimates), ``test=corner_cases`` (``lane_faults``).
   * - 75
     - The label bound. A plane of more labels than the accumulator serves
       in a line now truncates a row only when the row's reads cannot
       finish by the next start, so the truncation of a short overload
       comes later or not at all.
     - low
     - No change. The bound of section 4.4 is unchanged, and a sustained
       overload still truncates rows, counted and flagged.
     - ``test=labels`` (132 labels, with no row truncated; 200 and 230,
       truncated), ``test=corner_cases`` (``label_rate`` scene 7).
