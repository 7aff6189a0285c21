.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

##################################
Volume Assembler Integration Notes
##################################

=======
1 Block
=======

The volume assembler sits between the four sensor-lane PHYs and the host DMA,
one per chip. It is delivered as one hard block, ``volume_assembler``, that
contains four placements of the hard partition ``lane_slice`` (``u_lane0`` to
``u_lane3``) beside the top's own logic and its five SRAM macros. Lanes enter on
the west edge, lane 0 at the north, the register port, clocks, resets and scan
pins on the north edge, and the AXI4-Stream leaves on the east edge. Ports and
registers are specified in the Volume Assembler Interface, and the behaviour
behind them in the Volume Assembler Specification.

Every figure below is taken from the design's files and from the final
layouts, ``lane_slice`` run ls-13 and ``volume_assembler`` run va-18, both of
which pass the whole sign-off.

==========
2 Outline
==========

The block is a rectangle, built and timed in orientation R0 (north up). Its
outline and that of the partition are listed below, in um.

==================== ================== ================== =====================
Level                Die                Core               Core margin (x, y)
==================== ================== ================== =====================
``volume_assembler`` 1861.44 x 3008.88  1851.84 x 2993.76  4.80, 7.56
``lane_slice``       1080.00 x 725.76   1070.40 x 710.64   4.80, 7.56
==================== ================== ================== =====================

The four partitions are placed R0 in one column along the west edge, at the
lower-left corners below. The channels between them are 22.68, 18.90 and
18.90 um from the north, and the top's logic and its macro column fill the
strip east of x = 1108.80 um.

============ ===================== ============
Partition    Lower-left (um)       Orientation
============ ===================== ============
``u_lane0``  28.80, 2275.56        R0
``u_lane1``  28.80, 1527.12        R0
``u_lane2``  28.80, 782.46         R0
``u_lane3``  28.80, 37.80          R0
============ ===================== ============

The views describe the block in R0, and the pin sides and strap directions
below hold for that orientation.

=======
3 Pins
=======

Every signal pin lies on the die edge. The pins are grouped below by edge, with
their layer and their place along the edge, in um from the south-west corner.

====== ========================================== ======== =====================================
Edge   Pins                                       Layer    Place along the edge
====== ========================================== ======== =====================================
west   lane_clk0, lane_rst_n0, lane_data0[15:0]   Metal3   y 2615.34 to 2697.66, clock at 2638.44
west   lane_clk1, lane_rst_n1, lane_data1[15:0]   Metal3   y 1866.90 to 1949.22, clock at 1890.00
west   lane_clk2, lane_rst_n2, lane_data2[15:0]   Metal3   y 1122.24 to 1204.56, clock at 1145.34
west   lane_clk3, lane_rst_n3, lane_data3[15:0]   Metal3   y 377.58 to 459.90, clock at 400.68
north  scan_en, scan_in[19:0], scan_out[15:0],    Metal2   x 1110.72 to 1152.00, core_clk at
       core_clk                                            1132.80
north  cfg_req, cfg_write, cfg_addr, cfg_wdata,   Metal2   x 1167.36 to 1242.24, cfg_clk at
       cfg_ack, cfg_rdata, cfg_clk, cfg_rst_n,             1188.48
       core_rst_n, test_mode
north  scan_out[19:16]                            Metal2   x 1716.48 to 1719.36
east   m_axis_tdata[63:0], m_axis_tlast,          Metal3   y 1243.20 to 1323.42
       m_axis_tready, m_axis_tvalid
====== ========================================== ======== =====================================

Each lane's pins face the middle of its partition, so the chip's wire from a
lane pin into the partition stays a short straight run. The AXI4-Stream pins
are spread evenly over the 90 um gap between the macros u_row_b and u_merge
(y 1238.25 to 1328.25 um), 5 um in from either end, on a pitch of about
1.21 um snapped to the 0.42 um track grid. They run in bit order from
m_axis_tvalid at the north end to m_axis_tdata[0] at the south end. The west
and east pins are 1.0 by 0.2 um and the north pins 0.2 by 0.72 um (core_clk
0.2 by 1.0 um). The supply pins are described in section 5.

==============================
4 Routing layers and keep-outs
==============================

The layers inside the outline are used as below.

============== ============================================================
Layer          Use over the block
============== ============================================================
Metal1         cell pins and rails, closed to the chip
Metal2-Metal5  the block's signal wiring, closed to the chip
TopMetal1      the block's supply straps only, closed to the chip
TopMetal2      free for the chip, with no shape of the block on it
============== ============================================================

The chip places no cell inside the outline and leaves room to reach each
signal pin on its own layer from outside the edge. The block contains no
TopMetal2 or TopVia2 shape, as ``make check-topmetal2`` measures on both final
layouts. TopMetal2 over the block belongs to the chip, which must keep the
kit's rule TM2.bR there: 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um. The rule holds
for the chip's supply straps and rings over the block too.

=========
5 Power
=========

5.1 Supply pins
---------------

The block has one supply, VDD and VSS, at 1.2 V nominal, and is timed at
1.08 V (slow) and 1.32 V (fast). The SRAMs' array supply is joined to VDD
inside the block. The supply pins are vertical
TopMetal1 straps 3.2 um wide that run over the whole die height, on a pitch of
60 um with VSS half a pitch east of VDD. Their centers are listed below.

====== =========================================== ==========
Net    Strap centers, x in um                      Straps
====== =========================================== ==========
VDD    8.20, and 48.60 + 60 k for k = 0 to 30      32
VSS    14.76, and 78.60 + 60 k for k = 0 to 29     31
====== =========================================== ==========

The straps at 8.20 and 14.76 um run from y 18.27 to 3001.54 um and from 18.68
to 3001.95 um, and every other strap runs from 0 to 3008.88 um. The chip
joins the supply by TopMetal2 straps that cross the TopMetal1 straps east to
west, through TopVia2 onto them. Inside the block, the top's TopMetal1 straps
run on over the partitions' own TopMetal1 supply straps, which lie on the same
pitch and offset, and feed them along their length.

5.2 IR drop and power
---------------------

The block's static IR-drop limit of 3% per rail is shared between its two
levels, because their drops add. The drop is measured from the TopMetal1
straps, so the chip's own drop to the straps is not part of it and comes on top.
The shares and the measured drops are below.

==================== ============ ============================== ==============
Level                Share        Worst static drop (sign-off)    Run
==================== ============ ============================== ==============
``lane_slice``       1.5 %        0.038 % (0.46 mV)               ls-13
``volume_assembler`` 1.5 %        0.110 % (1.32 mV)               va-18
==================== ============ ============================== ==============

In the sustained workload at the typical corner the whole block takes
109.42 mW, of which each partition takes 14.88 mW.

=========
6 Clocks
=========

The chip provides the clocks below. They are asynchronous to one another, and no
phase relation is assumed. The periods are those constrained.

=============== ================== ========== =========== =========== =====================
Clock           Frequency          Period     Setup       Hold        Pin and source
                                              uncertainty uncertainty
=============== ================== ========== =========== =========== =====================
core_clk        133 MHz            7.518 ns   0.25 ns     0.05 ns     north, chip clock
                                                                      generator
core_clk, shift 25 MHz             40.0 ns    0.25 ns     0.05 ns     north, tester
lane_clk0 to 3  100 MHz ±200 ppm   9.998 ns   0.30 ns     0.05 ns     west, lane PHY k
cfg_clk         25 MHz             40.0 ns    1.0 ns      0.05 ns     north, configuration
                                                                      controller
=============== ================== ========== =========== =========== =====================

The block builds its own clock trees. The insertion delays and skews measured
by ``make check-clock-tree`` on the final layouts, flat with the four
partition placements, are below.

============================ ========= ========= =========
Figure                       Slow      Fast      Limit
============================ ========= ========= =========
core_clk insertion, to every 3.023 ns  1.246 ns  5.1 ns
flop and macro
core_clk skew, whole block   0.552 ns  0.210 ns  0.8 ns
lane_clk insertion, each     1.470 ns  0.597 ns  2.7 ns
partition
lane_clk skew, each          0.415 ns  0.168 ns  0.5 ns
partition
============================ ========= ========= =========

Each lane PHY must launch lane_data{k} 0.8 to 3.5 ns after lane_clk{k} as
seen at the block pins, so the chip's wires from the PHY must keep the data
and its clock matched within that window. The four lanes must start each line
from the sensor's common line strobe, and their markers may arrive up to 62
words (620 ns) apart. A line is at least 197 words long. Every clock must be
running while its resets are asserted and released, because a reset clears
the crossings that its domain shares with the others. The clock of a disabled
lane may stop, but it must run through every core reset and through its own
lane reset.

=========
7 Resets
=========

The resets are active low and asserted asynchronously. Each is released inside
the block through a synchronizer in each domain that it clears, so the resets
can be released in any order and at any time. The minimum lengths are below.

=============== ============ ==================================================
Reset           Minimum      Clears
=============== ============ ==================================================
core_rst_n      200 ns       the core domain of both levels, registers included
cfg_rst_n       200 ns       the register port's cfg_clk side
lane_rst_n0..3  100 ns       one lane's receive path
=============== ============ ==================================================

At power-up all resets are asserted together with the clocks running, each for
at least its minimum, and released in any order. The first cycle in which a
domain acts is two cycles of its clock after its pin rises. A lane reset alone
can be used when a PHY relocks, and the block then realigns every lane by
itself. A core reset alone clears every register, so the programming sequence
of section 9 must be repeated after it. The correction table is not cleared by
any reset, and its contents are undefined after power-up. What each reset does
alone is given in the Volume Assembler Specification, section 9.

In func mode a reset pin reaches only synchronizers at each level: those of
its own domain, a core_clk synchronizer of each lane reset in its partition,
and one of core_rst_n on cfg_clk in the register port. Its assertion is
asynchronous, so the wire is bounded like a crossing,
by 6.0 ns from the block pin with the removal check cut, and the bound is
shared between the levels. In shift mode the synchronizers pass the raw
resets to every flop through the same buffer trees. The tester drives them on
the shift clock like its other inputs, so they are timed for recovery and
removal against core_clk, and every reset must be held high while the chains
shift. The timing of each level is below.

========================== ====== ============================= =============================
Reset                      Mode   Top                           Partition
========================== ====== ============================= =============================
core_rst_n, lane_rst_n0..3 func   2.0 ns from the block pin to  4.0 ns from its pin to every
                                  the partition pin             synchronizer
cfg_rst_n                  func   6.0 ns, top only              none
every reset                shift  input delay 20.0 ns at the    input delay 26.0 ns at its
                                  block pin                     pin
========================== ====== ============================= =============================

Flat timing of the final layouts holds every figure at both corners. At the
slow corner in func mode core_rst_n reaches the farthest partition pin, that
of ``u_lane3``, in 1.48 ns, and inside the partition no reset takes more than
0.61 ns to a synchronizer. In shift mode the least recovery slack is 15.49 ns
(core_rst_n into ``u_lane3``, slow) and the least removal slack is 0.18 ns
(lane_rst_n1 into ``u_lane1``, fast).

===============
8 Port budgets
===============

Port delays count from the mean clock arrival at the port registers, except the
lane inputs, which are timed against lane_clk{k} at the pin. The chip's side of
each port may use the outside figure below, and the block keeps its own paths
within the inside figure.

======================== ====== =========== ================== ==================
Ports                    Mode   Clock       Outside            Inside
======================== ====== =========== ================== ==================
lane_data{k}             func   lane_clk{k} 0.8 ns min,        6.198 ns setup,
                                            3.5 ns max         0.75 ns hold
m_axis_* outputs         func   core_clk    3.4 ns             3.868 ns
m_axis_tready            func   core_clk    3.4 ns             3.868 ns
cfg_* inputs and outputs func   cfg_clk     18.0 ns            21.0 ns
scan_in, scan_out        func   core_clk    3.759 ns           3.509 ns
every data port          shift  core_clk    20.0 ns            19.75 ns
resets                   func   none        asynchronous       6.0 ns, removal
                                                               not checked
resets                   shift  core_clk    20.0 ns            19.75 ns
partition core_clk ports func   core_clk    4.887 ns           2.381 ns
partition core_clk ports shift  core_clk    26.0 ns            13.75 ns
partition lane_data      func   lane_clk    0.8 ns min,        6.098 ns setup,
                                            3.6 ns max         0.75 ns hold
partition resets         shift  core_clk    26.0 ns            13.75 ns
======================== ====== =========== ================== ==================

The inside figure is the period less the outside delay and the setup
uncertainty. The partition rows apply at the partition's pins and are the
budgets of its own views. Every partition port on core_clk is registered on
both sides, and the top takes 65% of the period outside it. The top's wire
from a lane pin to the partition pin adds 0.1 ns to the maximum lane input
delay. The share of the reset bound inside the partition in func mode is
given in section 7. The views assume that every input is driven by a cell like
sg13g2_buf_4 and that every output drives at most 10 fF, with transitions of
at most 1.0 ns. The host DMA's AXI4-Stream registers must be clocked by the same
core_clk. In shift mode the lane clocks and cfg_clk are held low.

======================
9 Start-up programming
======================

The block starts with every lane disabled. Imaging is started by the sequence
below, one register access at a time.

1. Read ID and check for 0x5641_0001.
2. For each lane, write 0 to TABLE_ADDR and then write the 256 table entries to
   TABLE_DATA in column order. The address increments after every access. While
   the lanes are disabled every access is served at once.
3. For each lane, write THRESHOLD.
4. For each lane, write SHEAR0 to SHEAR7.
5. Clear FLAGS and every LANE_FLAGS by writing 0x1F, and clear the counters.
6. Set LANE_CTRL.enable in every lane that takes part.
7. Wait one line period (about 2 us) after the last enable, then poll STATUS
   until the aligned bit is set.
8. Clear FLAGS and the counters again. Lanes enabled by separate writes lock in
   different lines, so skew errors can be counted before the lanes align.

Each lane needs two lines after its enable to lock, and the first seven planes
after the lanes align are empty (partial) rows. Records appear from then on. A
table or shear change during imaging is possible at any time. A table write takes
effect from the next line, and a shear write blanks the lane's rows for seven
lines.

=================
10 Record stream
=================

The host receives one record of 128 bits per closed object, as two 64-bit beats
with m_axis_tlast on the second. The fields are given in the Volume Assembler
Specification, section 5. An object's record arrives during the second plane
after its last one, and records of one plane end arrive in no particular object
order. The block never waits for the host. A host should read FLAGS,
LANE_FLAGS and the counters periodically. After a reset, a PHY relock or a
change of the enabled lanes it should expect a few skew errors or a tag
mismatch to be counted while the lanes relock and realign.

=========
11 Scan
=========

Scan uses full scan with clock gating. In shift mode test_mode and scan_en are
1, core_clk carries the 25 MHz shift clock, and every flip-flop is clocked from
it through the clock muxes at the lane clocks and cfg_clk, whose pins are held
low. Clock gates pass the clock. test_mode is static and may change only with
the clocks stopped. In functional mode test_mode and scan_en are 0.

There are 20 chains, each from scan_in[n] to scan_out[n]. Every chain starts
and ends on core_clk flip-flops, and a chain changes clock tree only through a
lockup latch (sg13g2_dllrq_1). The chains of the final layouts are below.

=========================== ============== ================= ==============
Chains                      Owner          Flip-flops each   Lockup latches
=========================== ============== ================= ==============
4k and 4k + 2, k = 0 to 3   ``u_lane{k}``  735               none
4k + 1, k = 0 to 3          ``u_lane{k}``  734               none
4k + 3, k = 0 to 3          ``u_lane{k}``  734               2 on each
16 and 17                   top            1641              none
18                          top            1640              none
19                          top            1640              2
=========================== ============== ================= ==============

In release 1.1 chain 16 holds the ECO's register previous_lossy between two
flip-flops of its clock leaf, one more than in release 1.0, whose chains 16
and 18 hold 1640. The chains hold 18,314 scan flip-flops in all (18,313 in
release 1.0), every flip-flop of the block,
and ``make check-scan-shift`` shifts a pattern through each of them in a
gate-level simulation of the final netlists. Only the shift itself is a
timed mode. A capture cycle with test_mode at 1 and scan_en at 0 is not among
the modes that were timed.

=======================
12 Known limitations
=======================

The limitations below are part of the design. Each is shown by a counter or a
flag that the host can read through the register port.

=================================== ============================================== ==============================
Limitation                          Effect                                         Shown by
=================================== ============================================== ==============================
Records per plane period            With m_axis_tready high, at least 92 closes    RECORD_DROP_COUNT (0x07),
                                    of one plane end are sent as records when the  FLAGS.record_drop
                                    two planes after the objects' last plane
                                    hold no runs (Volume Assembler Interface,
                                    section 6). Runs, and a plane end that comes
                                    early, can leave fewer. Closes beyond that
                                    wait, and those still pending when the next
                                    plane ends are dropped. A host that holds
                                    m_axis_tready low for about a plane period
                                    loses records the same way.
Labels per plane                    One run per cycle holds while a plane          TRUNCATE_COUNT (lane 0x10),
                                    touches at most 132 labels, one of them still  LANE_FLAGS.truncated, and the
                                    in its slot from the plane before, while the   lossy flag of each record
                                    misses are spread among hits. Misses close     affected
                                    together, such as those of objects at random
                                    places in a plane of many runs, cost up to
                                    about R + N cycles for R runs and N misses
                                    (specification, section 4.4), and can
                                    truncate rows below 132 labels. When a plane
                                    needs more cycles than its line, the labeler
                                    holds off runs and rows are truncated at
                                    their deadline.
Lossy objects                       A plane with a run drop, a label drop, a       record bit 127 (lossy),
                                    truncation or a partial row is lossy. Every    RUN_DROP_COUNT (lane 0x0F),
                                    object with a run in it, that its end closes   LABEL_DROP_COUNT (0x06),
                                    or that starts in the next plane carries the   TRUNCATE_COUNT (lane 0x10)
                                    lossy flag. Its figures may be incomplete.
Feature saturation                  A sum that passes its field's maximum, or an   record bit 126 (overflow),
                                    object that spans more than 256 planes, sets   FLAGS.feature_overflow
                                    the record's overflow flag.
False lock of the lane format       Pixel data that imitates a whole gap and a     FRAMING_ERROR_COUNT
                                    marker at the line period can lock a hunting   (lane 0x0E) when the next gap
                                    lane falsely. The next gap check catches it,   check catches it, else
                                    unless the data also imitates that gap.        TAG_MISMATCH_COUNT (0x04) or
                                                                                   SKEW_ERROR_COUNT (0x05) as the
                                                                                   lanes realign
Shear write across a seam           A SHEAR write makes the lane's rows partial    record bit 127 (lossy)
                                    for seven planes, which are therefore lossy.
                                    An object that spans the seam to the
                                    neighbouring lane meanwhile gets a record
                                    whose count, sum and x_max are too small,
                                    with the lossy flag set. Release 1.0 left the
                                    flag clear there.
Lane disabled within a plane        A lane disabled before the run arbiter takes   record bit 127 (lossy)
                                    its end-of-row record leaves that plane and
                                    every queued plane started with it, which end
                                    on the other lanes and are lossy. A disable
                                    close to a row end may go either way
                                    (specification, section 18.2). Release 2.0
                                    and earlier left the flag clear there.
=================================== ============================================== ==============================

The lane format and the label bound are given in the Volume Assembler
Specification, sections 2 and 4.4, and the errors and their counters in its
section 7. From release 2.1 a disable within a plane marks the planes that
the lane leaves, so the records of objects in them carry the lossy flag. A
line that an enabled lane loses, after a lane reset, a framing error or an
elastic buffer overflow, leads to a flush and a realignment of every lane. The
objects across it carry the lossy flag, and plane numbers restart after it.

==================
13 Hand-off views
==================

13.1 Files
----------

The hand-off holds the files below for each level, ``lane_slice`` and
``volume_assembler``, built by ``make handoff`` from the final layouts into
``build/LEVEL/views/``. The views handed over are those of release 1.1: the
partition's of release 1.0 (commit ``8badc47``, run ls-14), and the top's of
functional ECO 1, built by ``make eco1-handoff`` from the ECO's final layout
into ``build/volume_assembler_eco1/views/`` under the same names, read back by
``make eco1-readback``, with the reports of ``make eco1-reports`` in
``reports/volume_assembler_eco1/``. Release 1.0's top views stay buildable by
``make handoff``.

=============================== ========================================== ===========================
View                            Files                                      Make target
=============================== ========================================== ===========================
GDS                             ``LEVEL.gds``                              ``LEVEL-views``
abstract                        ``LEVEL.lef``                              ``LEVEL-views``
netlist                         ``LEVEL.v``                                ``LEVEL-views``
Liberty, func mode              ``LEVEL_slow.lib``, ``_typ``, ``_fast``    ``LEVEL-views``
Liberty, shift mode             ``LEVEL_shift_slow.lib``, ``_typ``,        ``LEVEL-views``
                                ``_fast``
SPEF of each corner's RC        ``LEVEL_slow.spef``, ``_typ``, ``_fast``   ``LEVEL-views``
SDC of each mode and corner     ``LEVEL_func_slow.sdc`` to                 ``LEVEL-views``
                                ``LEVEL_shift_fast.sdc``
read-back of every SDC          ``build/LEVEL/readback/*.rpt``             ``handoff-readback``
Gray-bus report                 ``reports/gray_bus.rst``                   ``report-gray-bus``
occupancy report                ``reports/occupancy.rst``                  ``report-occupancy``
cell counts by unit             ``reports/cell_counts.rst``                ``report-cell-counts``
=============================== ========================================== ===========================

13.2 Constraints
----------------

The hand-off SDC stands alone. The project's constraints count each port
budget from the clock pin of the register nearest the mean clock arrival of
its tree, a pin that is chosen when the SDC is read on the routed layout.
Each hand-off SDC is written from the final layout with the corner's Liberty
and extracted parasitics loaded, and each such reference becomes a number:
an input delay d becomes d + A and an output delay d becomes d - A, where A
is the clock's arrival at the reference pin at that corner, derates
included, late for maximum values and early for minimum values. There is
one file for each mode and corner because A differs by corner. Each file's
header names the reference pin and its arrivals. ``make handoff-readback``
reads every file in a fresh timer session on the hand-off netlist and SPEF
and fails on a warning, an object not found, an unconstrained endpoint, or
a slack more than 0.5 ps from sign-off's.

The parasitics come from the kit's nominal extraction rules, with
capacitance 1.12, 1.00 and 0.88 times nominal at slow, typical and fast and
resistance nominal, as sign-off reads them.

13.3 Liberty views and modes
----------------------------

Each ``LEVEL_CORNER.lib`` models func mode. Each
``LEVEL_shift_CORNER.lib`` models scan shift, with scan_en and test_mode at
1 and the lane clocks held. In it the lane inputs and the raw resets are
checked against core_clk, and the partition's reset trees are inside the
arcs. Chip-level timing of scan shift should read the shift views. With the
func view in shift, the lane inputs and lane_rst_n, which are checked
against the held lane_clk, get no check.

The sign-off command takes a hardened block's view by corner name, and each
mode may have corners of its own. The revision's top (release 2.0) signs
func off at the kit's three corners on the func views, and scan shift at
three shift corners (``shift_slow``, ``shift_typ``, ``shift_fast``, with
the same cell Liberty, macro views and RC as their namesakes) on the shift
views; its read-back in shift compares with those figures. The released
configurations of release 1.0 and ECO 1 take the func view in every mode,
as released; for them the read-back in shift uses the shift views, flat
timing of the block (``make check-flat-timing``) covers the paths through
the partitions, and ``make shift-views-released`` runs sign-off's timing
checks on both released layouts with shift corners, from configurations
written by ``scripts/shift_view_config.py``.

Each view is written in a session of its own, with only its corner loaded:
with several corners loaded, a fast view can carry the slow corner's
delays and hide hold misses at the level above. Each level's read-back
runs ``scripts/check_view_corners.py``, which holds every view's supply
and temperature to its corner and every delay arc to slow > typ > fast.

13.4 Partition in its four places
---------------------------------

The partition's views count from the core_clk edge at its pin. Against the
top's mean register arrival, the abstract assumes the insertion at the pin
below, and the top gives each placement the insertion after it, from the
final top layout. The read-back reports list the arrival at every
hardened block's clock pin.

The figures are in ns, from runs ls-13 and va-18. The partition's own
registers sit 1.541 ns (slow) and 0.654 ns (fast) after its clock pin on
average, and the top's registers at 2.754 and 1.156 ns, so the abstract
assumes 1.213 ns and 0.502 ns at the pin.

============ ========================== ==========================
Placement    core_clk at the pin, slow  core_clk at the pin, fast
             (early / late)             (early / late)
============ ========================== ==========================
``u_lane0``  1.105 / 1.221              0.485 / 0.536
``u_lane1``  1.107 / 1.224              0.487 / 0.538
``u_lane2``  1.099 / 1.215              0.483 / 0.534
``u_lane3``  1.098 / 1.214              0.482 / 0.533
============ ========================== ==========================

The partitions' registers therefore run within 0.011 ns (slow) and 0.036 ns
(fast) of the top's own, and one abstract times in all four places. Each
lane_clk reaches its partition's pin 0.033 ns (slow) after the block pin.

14 Release 2.0
==============

Release 2.0 is the clock-gated revision of release 1.1 (specification,
section 17). It drops into the same place: the outline, the pins of the
block, its clocks, resets, port budgets, register map and record stream are
release 1.1's, and so is the function at every block port, cycle for cycle.
Its layouts are built in ``build/lp/`` (``make lp-handoff``), where the
partition's and the top's views keep their names (``lane_slice.*``,
``volume_assembler.*``) in ``build/lp/LEVEL/views/``.

The partition has no run_empty pin in release 2.0, so its abstract, netlist
and constraints (``constraints/lane_slice_lp_*.sdc``) differ from release
1.1's in that one output. A release 1.1 top does not take the revised
partition, and the revised top does not take release 1.1's.

Every clock gate is open while scan_en is high, so scan shift clocks every
flop as before, and the chains are the 20 chains of section 11. Each
level also carries spare cells for metal-only ECOs: groups named
``spare_N_KIND`` (a reset scan flop, a multiplexer, NAND, NOR, inverter,
buffer, AOI and OAI) with their inputs on tie-low cells ``spare_N_tieK``,
20 groups in each partition and 60 in the top, spread over each level's
logic so that no logic cell is more than 150 um from the centre of a group.
A free spare flop is held in reset and is on no scan chain and no clock
tree. Release 2.1, a functional ECO, puts no spare to use (specification,
section 18.3).

Release 2.0's constraints, the partition's and the top's
(``constraints/volume_assembler_lp_*.sdc``), limit the slew on every clock
path to 0.24 ns in both modes (``set_max_transition -clock_path``), and
the hand-off SDC of each mode and corner carries that limit on each clock.
A chip that drives core_clk, the lane clocks or cfg_clk into the block
should keep its own clock edges at the pins within the same limit; the
block's trees meet it at the slow corner with 0.212 ns at worst.

15 Release 2.1
==============

Release 2.1 is ECO 2 of release 2.0's top (specification, section 18). A
lane disabled before the run arbiter has taken its end-of-row record for a
plane leaves that plane and every queued plane started with it, and those
planes are lossy, so the records of objects in them carry the lossy flag
(section 12). Every port, clock, register and budget is release 2.0's, and
the partition is release 2.0's, with its views in
``build/lp/lane_slice/views/``.

The top's views are built by ``make eco2-handoff`` into
``build/lp/volume_assembler_eco2/views/`` under the names of section 13.1,
read back by ``make eco2-readback``, with the reports of ``make
eco2-reports`` in ``reports/volume_assembler_eco2/``. The top was made as a
functional ECO with 85 new cells, so release 2.1 needs new masks for the
base layers, Metal1 to Metal5 and Via1 to Via4 of the top
(``reports/volume_assembler_eco2/layers.txt``); its TopVia and TopMetal
layers are release 2.0's. The four new registers of the run arbiter joined the
top's own chains, which therefore hold four flops more in all than section
11 lists.
