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
contains four placements of the hard partition ``lane_slice``. Lanes enter on the
west edge, lane 0 at the north, the register port, clocks, resets and scan pins
on the north edge, and the AXI4-Stream on the east edge. Ports and registers are
specified in the Volume Assembler Interface.

========
2 Clocks
========

The chip provides the clocks below. They are asynchronous to one another, and no
phase relation is assumed.

=============== ================= ============= ===========================================
Clock           Frequency         Source        Notes
=============== ================= ============= ===========================================
core_clk        133 MHz           chip clock    north edge. Also the scan shift clock at
                                  generator     25 MHz in shift mode.
lane_clk0 to 3  100 MHz ±200 ppm  lane PHY k    west edge, at lane k's mid-height. Data is
                                                launched 0.8 to 3.5 ns after this clock.
cfg_clk         25 MHz            configuration north edge
                                  controller
=============== ================= ============= ===========================================

The four lanes must start each line from the sensor's common line strobe, and
their markers may arrive up to 62 words (620 ns) apart. A line is at least 197
words long.

The host DMA's AXI4-Stream registers must be clocked by the same core_clk, with
3.4 ns of the period allowed outside the block in each direction. Every clock
must be running while its resets are asserted and released, because a reset
clears the crossings that its domain shares with the others.

========
3 Resets
========

The four resets are active low and asserted asynchronously. Each is released
inside the block through a synchronizer, so they can be released in any order
and at any time. The minimum lengths are below.

=============== ============ =================================================
Reset           Minimum      Clears
=============== ============ =================================================
core_rst_n      200 ns       the core domain, registers included
cfg_rst_n       200 ns       the register port's cfg_clk side
lane_rst_n0..3  100 ns       one lane's receive path
=============== ============ =================================================

At power-up all resets are asserted together with the clocks running, and
released together. A lane reset alone can be used when a PHY relocks, and the
block then realigns every lane by itself. A core reset alone clears every
register, so the programming sequence of section 4 must be repeated after it.
The correction table is not cleared by any reset, but its contents are undefined
after power-up.

======================
4 Start-up programming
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
7. Poll STATUS until the aligned bit is set.
8. Clear FLAGS and the counters again. Lanes enabled by separate writes lock in
   different lines, so skew errors can be counted before the lanes align.

Each lane needs two lines after its enable to lock, and the first seven planes
after the lanes align are empty (partial) rows. Records appear from then on. A
table or shear change during imaging is possible at any time. A table write takes
effect from the next line, and a shear write blanks the lane's rows for seven
lines.

====================
5 What the host sees
====================

The host receives one record of 128 bits per closed object, as two 64-bit beats
with m_axis_tlast on the second. The fields are given in the Volume Assembler
Specification, section 5. An object's record arrives during the second plane
after its last one, and records of one plane end arrive in no particular object
order. The block never waits for the host. At most about 105 records leave per
plane period, and a host that holds m_axis_tready low for longer than about one
plane period loses records. RECORD_DROP_COUNT counts every lost record.

The records' lossy and overflow flags mark objects whose figures may be
incomplete. FLAGS, LANE_FLAGS and the counters tell why. A host should read them
periodically. After a reset, a PHY relock or a change of the enabled lanes it
should expect a few skew errors or a tag mismatch to be counted while the lanes
relock and realign.

======
6 Scan
======

Scan uses full scan with clock gating. In shift mode test_mode and scan_en are
1, core_clk carries the 25 MHz shift clock, and every flip-flop is clocked from
it through the clock muxes at the lane clocks and cfg_clk. The reset
synchronizers then pass the raw resets, so the resets must be held inactive.
test_mode is static and may change only with the clocks stopped.

There are 20 chains. Partition k drives scan_in and scan_out bits 4k+3 to 4k, and
the top's own logic uses bits 19 to 16. Every chain starts and ends on core_clk
flip-flops, and chains change clock tree only through lockup latches. The chain
lengths are given in the scan report of the hand-off.

===================
7 Power and IR drop
===================

The block's grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.
The chip connects its supply to the block's TopMetal1 straps. The block's static
IR-drop limit of 3% per rail is shared as 1.5% inside the partitions and 1.5% in
the top's grid, measured from the TopMetal1 straps, so the chip's own drop to
those straps is not part of it. Signal routing stays on Metal1 to Metal5, so the
chip can route over the block on TopMetal2.

================
8 Hand-off views
================

The Makefile builds the views below for the block and for the partition
(``make lane_slice-views`` for the partition's). Figures
that rest on an abstract or a typical-only SRAM model are marked as estimates in
the reports.

================= =====================================================================
View              Content
================= =====================================================================
GDS               layout of ``lane_slice`` and of ``volume_assembler`` with its four
                  partition placements merged
LEF               abstract of each, with pins, blockages and the TopMetal1 supply straps
Liberty           timing views of each, at the slow, typical and fast corners
netlist           scan-inserted, routed Verilog netlist of each level
SPEF              extracted parasitics of each level, per corner
SDC               constraints in func and shift mode for each level
Gray-bus report   bit-to-bit spread and launch-to-capture delay of every Gray bus,
                  every instance, both corners (``make check-gray-bus``)
occupancy report  minimum and maximum elastic buffer occupancy of every lane from the
                  sustained run (``test=workload``)
scan report       the chains of each level and a shift simulation through every chain
                  (``make check-scan-shift``)
================= =====================================================================

The die size, core size and the measured timing, area and IR-drop figures are
given in the Volume Assembler Specification, section 14, and are to be set at
the first synthesis and fixed at RTL freeze.
