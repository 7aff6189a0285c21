.. ============================================================================
.. interface.rst : ports, registers and record stream
.. ============================================================================

##########################
Volume Assembler Interface
##########################

==========
1 Overview
==========

The volume assembler receives four sensor lanes on the west edge, is programmed
and read through a four-phase register port on the north edge, and sends its
cell records to the host DMA on an AXI4-Stream on the east edge. The behaviour
behind the ports is given in the Volume Assembler Specification.

=======
2 Ports
=======

2.1 Block ports
---------------

The ports of ``volume_assembler`` are listed below. Input and output delays are
counted from the mean clock arrival at the port registers, except the lane
inputs, which are timed against their lane clock at the pin.

================= ===== ===== ============= ===============================================
Port              Dir   Width Clock         Timing and use
================= ===== ===== ============= ===============================================
lane_clk0 to 3    in    1                   100 MHz ±200 ppm, recovered by the PHY
lane_rst_n0 to 3  in    1     asynchronous  active low, at least 100 ns
lane_data0 to 3   in    16    lane_clk{k}   valid 0.8 ns (min) to 3.5 ns (max) after
                                            lane_clk{k} at the pin
core_clk          in    1                   133 MHz in func, 25 MHz in shift
core_rst_n        in    1     asynchronous  active low, at least 200 ns
cfg_clk           in    1                   25 MHz
cfg_rst_n         in    1     asynchronous  active low, at least 200 ns
cfg_req           in    1     cfg_clk       18 ns input delay
cfg_write         in    1     cfg_clk       18 ns input delay, 1 for a write
cfg_addr          in    8     cfg_clk       18 ns input delay, word address
cfg_wdata         in    32    cfg_clk       18 ns input delay
cfg_ack           out   1     cfg_clk       18 ns output delay
cfg_rdata         out   32    cfg_clk       18 ns output delay
m_axis_tdata      out   64    core_clk      3.4 ns output delay
m_axis_tvalid     out   1     core_clk      3.4 ns output delay
m_axis_tlast      out   1     core_clk      3.4 ns output delay
m_axis_tready     in    1     core_clk      3.4 ns input delay
test_mode         in    1     static        0 in func, 1 in shift
scan_en           in    1     core_clk      1 in shift, 0 in func
scan_in           in    20    core_clk      shift mode only, partition k on bits 4k+3 to 4k,
                                            the top on bits 19 to 16
scan_out          out   20    core_clk      shift mode only, same bit use as scan_in
================= ===== ===== ============= ===============================================

2.2 Partition ports
-------------------

The ports of ``lane_slice`` are listed below. Every port on core_clk is
registered on both sides, and the partition's own part of each such path is at
most 35% of the period.

==================== ===== ===== =========== ===================================================
Port                 Dir   Width Clock       Use
==================== ===== ===== =========== ===================================================
lane_clk             in    1                 the lane's recovered clock
lane_rst_n           in    1     async       the lane's reset, raw
lane_data            in    16    lane_clk    the lane's words, valid 0.8 ns to 3.6 ns after
                                             lane_clk at the pin
core_clk             in    1
core_rst_n           in    1     async       raw, synchronized inside
align_tag_valid      out   1     core_clk    a next-line tag is queued
align_tag            out   8     core_clk    the queued tag
align_idle           out   1     core_clk    the lane can take a start
align_skew_error     out   1     core_clk    words_waiting ≥ DESKEW_DEPTH − 1
align_underflow      out   1     core_clk    underflow in the current line, or the lane
                                             is enabled and not locked
align_start          in    1     core_clk    one-cycle pulse, starts the queued line, sent
                                             only to the lanes that take part
align_flush          in    1     core_clk    one-cycle pulse, empties the deskew FIFO
run_valid            out   1     core_clk    a run or end-of-row record is offered
run_ready            in    1     core_clk    the top takes the record
run_start            out   8     core_clk    first column of the run
run_end              out   8     core_clk    last column of the run, inclusive
run_sum              out   20    core_clk    sum of the run's corrected pixels
run_last             out   1     core_clk    end-of-row record (start, end and sum zero)
run_empty            out   1     core_clk    no run was sent in this row (releases 1.0 and 1.1;
                                             release 2.0 has no such port)
run_truncated        out   1     core_clk    runs were dropped or the deadline hit
run_partial          out   1     core_clk    the row was not fully written
reg_req              in    1     core_clk    one-cycle pulse, a register access
reg_write            in    1     core_clk    1 for a write
reg_addr             in    5     core_clk    register offset
reg_wdata            in    32    core_clk    write data
reg_ack              out   1     core_clk    one-cycle pulse, at least one cycle after reg_req
reg_rdata            out   32    core_clk    read data, valid with reg_ack
lane_enabled         out   1     core_clk    the lane's enable bit
test_mode, scan_en   in    1     core_clk    as at the block
scan_in, scan_out    in,   4     core_clk    the partition's four chains
                     out
==================== ===== ===== =========== ===================================================

Because both sides register the run port, it has a fixed ready latency of two
cycles. Every cycle in which run_valid is high transfers one record, and a record
is never held. run_valid may be high in cycle n only if run_ready was high in
cycle n − 2, so the top keeps run_ready high only while it can take two more
records after dropping it. A record is either a run (run_last low, its flags
low) or an end-of-row record (run_last high, start, end and sum zero).
run_valid falls with lane_enabled, and no record is shown while the lane is
disabled.

The top holds reg_write, reg_addr and reg_wdata stable from three cycles before
reg_req until the next access begins. reg_ack follows reg_req at the partition
ports after two cycles, except for TABLE_DATA. A TABLE_DATA write takes four
cycles and a read five when no pixel reads the table, and otherwise waits until
the gap between two lines. The top sets no time-out, so a lane must acknowledge every
request, and it sends the next reg_req to a lane only after its reg_ack. A lane
ignores ``align_start`` while it is disabled.

============
3 Lane words
============

A lane carries 16-bit words on its own lane_clk. A line is a marker word,
exactly 192 data words and at least four idle words. The word types are listed
below.

========== ================================ ==================================
Word       Value                            Position
========== ================================ ==================================
idle       0x50BC                           between lines only
marker     0xF7 in bits 15:8, tag in 7:0    first word of a line
data       any 16-bit value                 the 192 words after a marker
========== ================================ ==================================

Three data words w0, w1, w2 carry four 12-bit pixels, least significant bits
first, so that {w2, w1, w0} equals {p3, p2, p1, p0}. The pixel bits are below.
Pixel i of lane k's line is column 256k + i.

====== =================================
Pixel  Bits
====== =================================
p0     w0[11:0]
p1     {w1[7:0], w0[15:12]}
p2     {w2[3:0], w1[15:8]}
p3     w2[15:4]
====== =================================

Data words are never examined, so a data word may equal the idle or the marker
code. A line is framed only after four idle words and its marker have been
seen, and the first such line after a reset, an enable or a framing error is a
probation line that is counted but not used. A lane therefore delivers pixels
from the second line whose marker follows four idle words. The framing rule is
given in the Volume Assembler Specification, section 2.

All enabled lanes must carry the same tag sequence, one line per sensor line
strobe, with a skew between lanes of at most DESKEW_DEPTH − 2 words, which is
62 words (620 ns) at the DESKEW_DEPTH of 64.

===============
4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase handshake on cfg_clk. Every cfg input is
captured by a cfg_clk flip-flop, and cfg_ack and cfg_rdata are driven by
cfg_clk flip-flops. An access runs through the phases below.

===== ===================================================================================
Phase Event
===== ===================================================================================
1     The host drives cfg_write, cfg_addr and cfg_wdata and raises cfg_req. They must be
      stable no later than cfg_req rises and held until cfg_req falls.
2     The block raises cfg_ack. From then cfg_rdata holds the read data, or zero after a
      write.
3     The host drops cfg_req.
4     The block drops cfg_ack. The host may raise the next cfg_req once cfg_ack is low.
===== ===================================================================================

The address and data are taken at the cfg_clk edge that first samples cfg_req
high and stay frozen until the handshake has returned to zero. cfg_rdata holds
its value from the rise of cfg_ack until the rise of the next access's
cfg_ack.

4.2 Timing
----------

The inputs have 18 ns of input delay and the outputs 18 ns of output delay,
both against cfg_clk. For a global register cfg_ack rises about 300 ns (seven to
eight cfg_clk cycles) after cfg_req, through one synchronizer into core_clk, two
settling cycles, the access itself and one synchronizer back. A lane register
adds about one cfg_clk cycle, and the first access after a reset one more.
cfg_ack falls about 60 ns after cfg_req falls. These figures are typical, and a host
must rely only on the handshake.

A TABLE_DATA access waits for a cycle in which no pixel reads the correction
table, which occurs only between two lines. That takes up to one line period
(about 270 core cycles, 2 us) in steady imaging, and can take several while the
lanes catch up with back-to-back lines after a stall. cfg_ack falls once cfg_req
is sampled low and the acknowledge of the core side has returned to zero. The
block sets no time-out.

4.3 Addresses
-------------

cfg_addr is a word address. The global registers occupy 0x00 to 0x09 of the
global window 0x00 to 0x3F. Lane k's registers occupy offsets 0x00 to 0x12 of
its window, 0x40 + 0x20 × k to 0x5F + 0x20 × k. A read of any other address
returns zero, and a write to it is acknowledged and ignored.

===========
5 Registers
===========

Registers are 32 bits wide. Bits that no field names read as zero and ignore
writes. Every register resets to zero, except ID. The correction table itself is
not reset, and its contents are undefined until written.

A 16-bit counter saturates at 0xFFFF, and a 32-bit counter wraps. Any write to a
counter clears it. An event in the cycle of the clearing write leaves the counter
at one. A write of one to a bit of a flag register clears that flag, and an event
in the same cycle leaves it set.

5.1 Global registers
--------------------

The global registers are listed below.

======= ==================== ========= ====================================================
Address Register             Bits      Content and side effects
======= ==================== ========= ====================================================
0x00    ID                   31:0      0x5641_0001, read only
0x01    CTRL                 0         realign. Writing 1 flushes every lane and realigns
                                       on the next equal tags. Reads 0.
0x02    STATUS               3:0       lanes enabled, bit k for lane k
                             4         aligned, a line has started since the last flush.
                                       After a CTRL.realign or LANE_CTRL.enable write
                                       the flush comes once every lane is idle, within
                                       one line period of the write, and aligned keeps
                                       its value until then, so a host polls only after
                                       that.
                             15:8      tag of the last started line
0x03    FLAGS                0         tag_mismatch
                             1         skew_error
                             2         label_drop
                             3         record_drop
                             4         feature_overflow, a record was formed with its
                                       overflow bit set
0x04    TAG_MISMATCH_COUNT   15:0      tag mismatches
0x05    SKEW_ERROR_COUNT     15:0      skew errors
0x06    LABEL_DROP_COUNT     15:0      runs dropped for want of a free label
0x07    RECORD_DROP_COUNT    15:0      records dropped from the pending map, counted one
                                       per cycle from two cycles after the plane end
0x08    PLANE_COUNT          31:0      lines started (``align_start`` pulses)
0x09    RECORD_COUNT         31:0      records whose last beat was accepted
======= ==================== ========= ====================================================

5.2 Lane registers
------------------

Lane k's registers are listed below by offset within its window.

====== ==================== ========= =====================================================
Offset Register             Bits      Content and side effects
====== ==================== ========= =====================================================
0x00   LANE_CTRL            0         enable. A change flushes and realigns every lane. An
                                      enabled lane hunts for a line, and its rows are
                                      partial for the next seven lines. A disabled lane
                                      finishes the line it is writing, clears its run
                                      queue at once and sends nothing. Unless the lane
                                      took that line's start before the disable, no
                                      start reads the line, so the elastic buffer can
                                      overflow and set LANE_FLAGS.eb_overflow (for
                                      example, after a disable just after a start
                                      decision). A lane enabled again before that line
                                      ends keeps its lock, so it neither hunts nor
                                      needs a probation line. From release 2.1 every
                                      plane whose end-of-row record of the lane the run
                                      arbiter has not yet taken is lossy.
0x01   THRESHOLD            11:0      a pixel is on when it is greater than this value.
                                      A write applies from the next pixel compared.
0x02   SHEAR0 to SHEAR7     4j+2:4j   shear of group 8n + j in SHEARn, j = 0 to 7, in
to                                    lines. A 7 is taken as 6 and reads back as 7. A
0x09                                  write makes the lane's rows partial for the next
                                      seven lines.
0x0A   TABLE_ADDR           7:0       table address. It increments, wrapping from 255
                                      to 0, after every TABLE_DATA access.
0x0B   TABLE_DATA           31:0      reads or writes the correction table at TABLE_ADDR
                                      in a cycle in which the table is free. A write
                                      applies from the first line that starts after it
                                      is served, at the latest the first after its
                                      acknowledge, and never within a line.
0x0C   WATERMARK            4:0       least elastic buffer occupancy since the restart
                            12:8      greatest elastic buffer occupancy since the restart
0x0D   LANE_FLAGS           0         eb_overflow, a word was lost at a full elastic
                                      buffer and the lane relocks
                            1         eb_underflow, the deskew FIFO was empty when a word
                                      was needed
                            2         framing_error
                            3         run_drop, a row had more than 64 runs
                            4         truncated, a row missed its deadline
0x0E   FRAMING_ERROR_COUNT  15:0      framing errors
0x0F   RUN_DROP_COUNT       15:0      runs dropped past 64 in a row, up to two a cycle
0x10   TRUNCATE_COUNT       15:0      rows truncated at their deadline
0x11   LINE_COUNT           15:0      starts taken by this lane, wrapping (a disabled
                                      lane counts none)
0x12   LANE_STATUS          4:0       elastic buffer occupancy now
                            8         locked
                            9         a next-line tag is queued
                            23:16     the queued tag
====== ==================== ========= =====================================================

The correction table entry holds the offset in bits 11:0 and the gain (Q4.12)
in bits 27:12. Bits 31:28 are kept as written. The watermarks follow the
occupancy in every cycle in which the lane is enabled and locked. A write to
WATERMARK restarts them, and from the next such cycle both start again from the
occupancy of that cycle.

===============
6 Record stream
===============

Each closed object leaves as one 128-bit record in two beats on
m_axis_tdata. The first beat carries record bits 63:0 and the second carries
bits 127:64 with m_axis_tlast high. The record fields are given in the Volume
Assembler Specification, section 5. The stream follows the AXI4-Stream rules.
Once m_axis_tvalid is high, it and the beat's data and m_axis_tlast hold until
m_axis_tready is sampled high, and a beat moves in every cycle in which both are
high. While m_axis_tvalid is low, m_axis_tdata is zero. The stream has no
tkeep, tstrb, tid, tdest or tuser.

The last beat leaves within 12 core cycles of the record's close when the close
meets no contention, as defined in the Volume Assembler Specification, section
4.5. An object that ends in plane q
(no run in plane q + 1) is closed at the end of plane q + 1, and its record
leaves during plane q + 2. Records leave in close order, not in object order,
so a checker compares them as a set per plane. Label numbers are not visible.

The block holds up to four records, and it never stalls the lanes for the host.
Closes wait in a pending map, and a close still pending when the next plane ends
is dropped and counted in RECORD_DROP_COUNT. With m_axis_tready high, at least
92 of the closes of one plane end are sent as records when the two planes after
the objects' last plane hold no runs (Volume Assembler Specification, section
13.3). Of more objects that end in one plane, how many are sent beyond 92 is not
specified, and the rest are dropped. Runs in those planes can hold the closes
back, and a plane whose rows end earlier in their line than those of the plane
before ends sooner, so fewer records can be sent then. RECORD_COUNT counts every
record whose last beat was accepted.

=================
7 Resets at ports
=================

Each reset is asserted asynchronously and may be applied alone or together with
the others. Its minimum length is given in the port table of section 2.1, and
its effect inside the block in the Volume Assembler Specification, section 9.
What is seen at the ports is below.

=============== ======================================== ==========================================
Reset           During the reset                         First cycles after it ends
=============== ======================================== ==========================================
core_rst_n      m_axis_tvalid is low and m_axis_tready   Registers read their reset values, every
                is ignored. A cfg access is not          lane is disabled and lane words are
                acknowledged. Lane words are ignored.    ignored until enabled. A cfg access that
                                                         was pending is served after the core's
                                                         reset synchronizer releases, two core
                                                         cycles after the pin rises.
cfg_rst_n       cfg_ack and cfg_rdata are low and        cfg_req is first sampled two cfg_clk
                cfg_req is ignored. An access in flight  cycles after the pin rises. A new access
                is served completely or not at all.      waits until the core side has completed
                Imaging and the record stream go on.     any access that the reset cut.
lane_rst_nk     lane_data{k} is ignored. Every lane is   The lane hunts for a line and relocks
                flushed and realigned, also when every   after a probation line. Every lane is
                enabled lane is reset, and the other     realigned, and its rows are partial for
                lanes may count skew errors until lane   seven lines after the flush. Plane
                k relocks. Register accesses are         numbers restart at the first start
                served.                                  after it. The line cut by the reset
                                                         yields no row.
=============== ======================================== ==========================================

An access to a lane register in the first cycle after core_rst_n ends is served
with that lane's reset values. A register access during a lane reset is served,
and LANE_STATUS then shows the lane unlocked with an occupancy of zero.

========================
8 Requests that can meet
========================

The cases in which two requests can meet on one address or resource, and their
outcome, are listed below.

======================================== ===================================================
Requests                                 Outcome
======================================== ===================================================
TABLE_DATA access and lane traffic on    The access is served in a cycle in which no pixel
the correction table                     reads the table, which occurs only between lines,
                                         so it waits up to one line. A line never waits for
                                         it. A read returns the table word at that time. A
                                         write applies from the first line that starts
                                         after it is served, at the latest the first after
                                         its acknowledge, and never within a line.
Two register accesses                    Never meet, because the handshake serves one access
                                         at a time.
A register access and core_rst_n         The access is served after the reset ends. If the
                                         reset hits after the core served it but before
                                         cfg_ack rose, it is served again, with the same
                                         result because the registers were cleared.
A register access and cfg_rst_n          Served completely or not at all, never with a
                                         corrupted address or data.
A register access and lane_rst_nk        Served. Lane registers keep their values.
A union and a find on one label          Order is fixed. Unions are carried out one at a
                                         time, each on two current roots. A lookup of the
                                         label that port B links in the same cycle takes the
                                         written data, and every root held in a register is
                                         corrected by the link of that cycle, so no find
                                         returns a root that a union has just merged.
A close while the record queue is full   The close waits in the pending map and is issued
                                         when the queue has room. If it is still pending
                                         when the next plane ends, the record is dropped and
                                         counted in RECORD_DROP_COUNT.
A SHEAR write while lines run            The lane's rows are partial (empty end-of-row
                                         records with partial set) for the next seven lines,
                                         so no row mixes two shear settings. Those planes
                                         are lossy, so the records of objects in them, of
                                         objects they close and of objects that start right
                                         after them carry the lossy flag.
A WATERMARK write and an occupancy       The restart wins. Minimum and maximum start again
update in the same cycle                 from the occupancy of the next counted cycle.
A FLAGS or LANE_FLAGS clear and an       The flag stays set.
event in the same cycle
A counter clear and an event in the      The counter reads one, or two for RUN_DROP_COUNT
same cycle                               when two runs were dropped in that cycle.
A THRESHOLD write while a row is         The new value applies from the next pixel
extracted                                compared, so that row can use both values.
CTRL.realign or an enable change while   The flush waits until every lane is idle, so the
a line runs                              line in progress finishes. Realignment follows on
                                         the next equal tags.
A lane enabled in the cycle after a      The lane is not started with that line. The change
start decision                           of the enabled set then flushes and realigns.
A lane disabled close to its             The plane may or may not be lossy, within the
end-of-row record (release 2.1)          window of the specification, section 18.2. A lane
                                         enabled again before the planes it left end stays
                                         out of them.
A row still being sent when the next     The row is abandoned. Its queued runs are dropped,
line starts                              its end-of-row record is sent with truncated set,
                                         and TRUNCATE_COUNT counts it.
A ring write and an extractor read on    The write waits one cycle in the hold register, and
one bank                                 in that cycle the held word has the bank.
======================================== ===================================================
