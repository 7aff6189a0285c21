.. ============================================================================
.. plan.rst : volume assembler specification, floorplan and clocking
.. ============================================================================

##############################
Volume Assembler Specification
##############################

========
1 Design
========

The volume assembler takes the pixel lines of four sensor lanes and sends one
128-bit record for every object found in them to the host DMA. Each lane is
corrected column by column and realigned against the others, runs of pixels
above a threshold are extracted, and runs that touch within a plane or between
consecutive planes are joined into objects. When an object ends, its voxel
count, intensity sum, bounding box and centroid moments leave on a 64-bit
AXI4-Stream. The block is built in IHP SG13G2 for a 133 MHz core clock, with
about 72,000 cells and 17 SRAM macros.

A plane is one deskewed sensor line of 1024 pixels. Lane k carries columns 256k
to 256k+255, and lane 0 is at the north. Above-threshold pixels belong to one
object when they connect within a plane, across a lane seam included, or when
their runs in consecutive planes share at least one column.

The design has two levels. The partition ``lane_slice`` holds one lane's
receive and extraction path. It is hardened once and placed four times as
``u_lane0`` to ``u_lane3``. The top ``volume_assembler`` holds the lane
alignment, the labeling core, the record output, the register port, its own
five macros and the four partitions.

The data flow through both levels is shown below.

::

   lane_data{k} on lane_clk{k}                        lane_slice, once per lane
     elastic_buffer > marker_detect > deskew_fifo > pixel_unpack
     > column_correction (u_table) > shear_writer > u_ring0, u_ring1
     > run_extractor > run_* ----------------------------+
                                                          |
   volume_assembler on core_clk                           v
     lane_aligner <> align_* of every lane      run_arbiter > seam_stitcher
     > labeler <> merge_table (u_merge), label_allocator, u_row_a, u_row_b
     > feature_accumulator (u_feature_lo, u_feature_hi) > record_output
     > m_axis_*
     cfg_* on cfg_clk > register_port > register_file > reg_* of every lane

=============
2 Lane format
=============

Each lane PHY delivers decoded 16-bit words on its recovered clock lane_clk at
100 MHz ±200 ppm. A line is one marker word, exactly 192 data words and then at
least four idle words. The idle word is 0x50BC, and the marker word holds 0xF7
in bits 15:8 and the 8-bit line tag in bits 7:0. Three data words carry four
12-bit pixels, least significant bits first, so a line carries 256 pixels. The
word and pixel layout is tabulated in the Volume Assembler Interface, section 3.

All lanes start each line from the sensor's common line strobe. Their line
rates are therefore equal whatever their clock offsets, and the idle count
takes up the difference. Data words are never examined, so a pixel word may
equal the idle or marker code.

Lines are framed on lane_clk at the write side of the elastic buffer, before
any word crosses into core_clk. The framer counts consecutive idle words up to
four. It moves between the states below.

=========== ================================ ======================================================
State       Word seen                        Action
=========== ================================ ======================================================
HUNT        idle                             idle count increments, saturating at four
HUNT        marker after four or more idles  a probation line starts, its 192 words are counted and
                                             not written
HUNT        any other word                   idle count cleared
PROBATION   any word                         counted up to 192, then GAP
LINE        any word                         counted up to 192 and written after the marker
                                             entry, then GAP
GAP         idle                             counted
GAP         marker after four or more idles  LINE starts and the lane is locked, so this line and
                                             every later one are written
GAP         any other word, or a marker      framing error. The lane returns to HUNT and the word
            after fewer than four idles      is examined as in HUNT.
=========== ================================ ======================================================

The words are registered at the pin before the framer sees them. Idle words are
never written. A written line is therefore always complete, a marker entry
followed by 192 data entries, and the first line written after a reset, an
enable or a framing error is the second line whose marker follows four idles. A
lane whose enable bit is low stays in HUNT. A disable takes effect between
lines, so a line being written is finished first. A framing error is passed to
core_clk as an event toggle, where it is counted (section 7).

Lock needs four idle words and a marker in a row, and then a second marker after
the next gap. Pixel data that imitates a whole gap and marker at the line period
can still lock a hunting lane falsely. The next gap check catches it, unless the
data also imitates that gap. This is a limitation of the lane format.

A write into a full elastic buffer is dropped, and the framer returns to HUNT,
so the rest of that line is not written and the lane relocks after a probation
line. The buffer drains during the two relock lines, and the loss of lock
flushes and realigns every lane (section 4.2). Overflow is not counted as a
framing error. Should a marker entry reach marker_detect inside a line, words
were lost to an overflow. marker_detect then pushes zero words until the line
has 192, so every queued line keeps its length, and the marker then starts the
next line.

The elastic buffer entry is 17 bits wide. A marker entry is {1, 0x00, tag} and
a data entry is {0, word}.

==========================
3 Partition ``lane_slice``
==========================

3.1 Units
---------

The partition pipeline runs west to east through the units below.

===================== ================= ================================================================
Unit                  Clock             Function
===================== ================= ================================================================
``elastic_buffer``    lane_clk to       16 entries of 17 bits. Written by the framer, read on core_clk,
                      core_clk          with 5-bit Gray pointers through ``sync_bits``. A write into a
                                        full buffer is dropped, raises the overflow event and sends the
                                        framer back to HUNT. Read-side occupancy is the synchronized
                                        write pointer less the read pointer (0 to 16), with minimum and
                                        maximum watermarks.
``marker_detect``     core_clk          Pops one entry per cycle while the deskew FIFO has room. Data
                                        entries are discarded until a marker is seen. A marker loads
                                        the next-line tag register (``align_tag_valid``,
                                        ``align_tag``), and the line's 192 data words are pushed.
``deskew_fifo``       core_clk          DESKEW_DEPTH words of flip-flops, 64 (16 to 64 accepted).
                                        It holds data words only. When full it holds off the
                                        elastic buffer's read, so it never overflows.
``pixel_unpack``      core_clk          After ``align_start``, pops 192 words in 256 cycles (three pops
                                        in every four cycles) and emits one pixel and its column per
                                        cycle.
``column_correction`` core_clk          Reads u_table at the pixel's column and computes
                                        (pixel − offset) × gain, rounded and clamped to 12 bits, with
                                        the multiply in two stages.
``shear_writer``      core_clk          Packs four pixels into a 64-bit word and writes group g of line
                                        L into row slot (L + shear[g]) mod 8 of bank g mod 2. A one-word
                                        hold register delays a write by one cycle when the extractor
                                        reads the same bank in that cycle, and in the next cycle the
                                        held word has the bank.
``run_extractor``     core_clk          Reads the finished row one word at a time from alternating
                                        banks, compares each word's four pixels with the threshold, and
                                        queues run records and one end-of-row record per row (16
                                        records) for the ``run_*`` port.
``lane_registers``    core_clk          Threshold, shear, enable, table access, watermarks, flags and
                                        counters of the lane.
===================== ================= ================================================================

The entry arrays of the elastic buffer and of the deskew FIFO are clocked through
a ``clock_gate`` only in cycles that write them, and scan_en passes the clock in
shift mode.

The correction table entry holds the offset in bits 11:0 (unsigned) and the gain
in bits 27:12 (unsigned Q4.12, so 0x1000 is a gain of 1.0). Bits 31:28 are kept
as written and unused. The corrected pixel is
((pixel − offset) × gain + 2048) >> 12, with pixel − offset a signed 13-bit
value and an arithmetic shift, clamped to 0 to 4095.

A ring word holds the pixels of one group of four columns. Pixel j of the word is
in bits 16j+11 to 16j, and the upper four bits of each field are zero. Group g
of a slot s lies at address s × 32 + g/2 of bank g mod 2. The shear of a group
is 0 to 6 lines, and a programmed 7 is taken as 6. The writer counts lines
itself, stepping L at the column-0 pixel of each line in the corrected stream,
because a start can arrive while the previous line is still in the pipeline.

A pixel is on when it is greater than the lane's 12-bit threshold. A run is a
maximal sequence of on columns within the lane, and its record carries the start
column (8 bits), the inclusive end column (8 bits) and the sum of its pixels
(20 bits). A row sends at most 64 runs, the first 64 in column order, and
further runs are dropped (up to two per cycle) and counted. Every row ends with
an end-of-row record whose flags are empty (no run of the row was queued),
truncated (a run was dropped or the deadline hit) and partial.

3.2 Ring slot timing
--------------------

At the start of line L the extractor begins the row in slot (L − 1) mod 8, which
is plane L − 1. Its groups were written by lines L − 7 to L − 1, according to
their shear. During line L the writer fills slots L to L + 6 (mod 8), so the
slot being read is not a write target until line L + 1 starts. The extractor
therefore has one line period, 262 core cycles, to read its 64 words and
queue its records.

A row is complete once its end-of-row record is queued. Its records then
leave as the top takes them, also after the next start, and the next row's
records follow them in the same queue, so a row's records may reach the run
port up to a line period after its words were read. A start that finds the
row not complete drops the row's records still in the queue and cancels its
reads. In the next cycle it queues the end-of-row record with truncated set,
partial as the row had it and empty when no run of the row was transferred,
and counts the truncation. Only then does the next row begin. Records of
earlier rows are kept and sent in order. The queue holds the end-of-row
records of at most 16 abandoned rows, so the top must never hold a lane's
run_ready low for more than about 15 lines.

A row is extracted only when all its groups were written after the last restart
of the lane. A restart is a core reset, a lane reset, a change of the lane's
enable, any write to SHEAR0 to SHEAR7, or an ``align_flush``. A row is partial
when fewer than seven lines have started since the restart, counted before its
own line's start, so the rows of the first seven starts (planes −1 to 5) are
partial. Such a row reads nothing from the ring and sends only its end-of-row
record, with partial and empty set. No unwritten SRAM word therefore reaches a
control decision. The restart of a register write comes one cycle after the
write, so a start just before it can make one more row partial, never fewer.

A disabled lane clears its extractor queue and row state at once and shows no
record. A lane reset clears only the lane's front end. The extractor finishes
its current row, the line cut by the reset is never extracted, and the partial
count restarts. The extractor begins a row at every ``align_start`` that the
lane receives while enabled, also one that the unpacker drops because the reset
has cleared its tag. That row is partial, so every lane started with a plane
sends its end-of-row record for it.

3.3 Pipeline
------------

Every core_clk port of the partition is registered inside, and every SRAM output
is registered before any logic uses it. The pixel path is listed below in core
cycles after the pixel leaves the unpacker.

===== =================================================================
Cycle Pixel path
===== =================================================================
0     pixel and column leave the unpacker, u_table read at the column
1     table word registered
2     pixel less offset
3     products of the low and high gain bytes
4     product sum
5     rounding and clamp
6     corrected pixel registered and packed into its group
7     write register loaded after the group's fourth pixel
8     ring write, one cycle later after a clash with a read
===== =================================================================

The row path is listed below in core cycles after ``align_start`` reaches the
partition port (cycle a).

======== ===========================================================
Cycle    Row path
======== ===========================================================
a + 1    start captured in the input register and taken by the
         unpacker
a + 2    row start registered, first ring read issued
a + 3    bank outputs registered
a + 4    threshold compare and pair sums
a + 5    segments of the word, earliest end-of-row record of a partial
         row at the port
a + 6    run forming
a + 7    queue push
a + 9    earliest run record at the port
======== ===========================================================

A start may reach the unpacker up to eight cycles before its current line ends
(``START_LEAD``). It is taken at once and held, and the new line begins in the
cycle after column 255, so the alignment loop adds no gap between back-to-back
lines. A flush waits for the line to end. The extractor issues a ring read only
while its queue has room for every record that the words in flight may still
add. A word not yet compared with the threshold may add two, and a compared word
adds only the runs that end in it, so words without runs hold up the reads only
while the queue is nearly full. A read also waits while four words are in
flight, so a row is read at four words in five cycles. With run_ready high a
full row takes about 80 cycles, plus one for each record beyond that.

The partition holds three macros: ``u_table`` (RM_IHPSG13_1P_256x32_c2_bm_bist),
and ``u_ring0`` and ``u_ring1`` (RM_IHPSG13_1P_256x64_c2_bm_bist).

==========================
4 Top ``volume_assembler``
==========================

4.1 Units
---------

The top's units are listed below.

======================= =========== ==============================================================
Unit                    Clock       Function
======================= =========== ==============================================================
``register_port``       cfg_clk     Four-phase handshake with the host. Every cfg port is captured
                                    or launched by a cfg_clk flip-flop, and only the request, the
                                    held address and data, the acknowledge and the held read data
                                    cross to core_clk.
``register_file``       core_clk    Global control, flags and counters, and a registered bus to the
                                    four ``lane_registers``.
``lane_aligner``        core_clk    Starts every enabled lane on the next line in one cycle, and
                                    flushes and realigns after a fault.
``run_arbiter``         core_clk    Round robin over the enabled lanes' run streams, one record per
                                    cycle into the labeler.
``seam_stitcher``       core_clk    Records the label given to a run at column 255 of lane k and to
                                    a run at column 0 of lane k+1 in the same plane, and issues a
                                    union of the two.
``labeler``             core_clk    Walks the previous plane's runs, finds or allocates each run's
                                    label, issues unions, writes the current run list, and closes
                                    and frees labels at the end of a plane.
``merge_table``         core_clk    Union-find over 256 labels in the two-port u_merge.
``label_allocator``     core_clk    Free map of 256 labels with find-first.
``feature_accumulator`` core_clk    Features of every label in u_feature_lo and u_feature_hi, with
                                    eight active labels in registers.
``record_output``       core_clk    Forms the 128-bit record of a closed label, queues up to four
                                    records and sends each as two 64-bit beats.
======================= =========== ==============================================================

4.2 Alignment
-------------

Each lane reports its queued next-line tag as soon as the marker is popped, and
reports itself ready once it can take a start, which is up to eight cycles
before its current line ends. The aligner captures every lane's ``align_*``
outputs in port registers. The enabled set is taken from the captured
lane_enabled. The aligner takes at most one decision per cycle by the rules
below.

======== ============================================== ==========================================
Rule     Condition                                      Action
======== ============================================== ==========================================
1        CTRL.realign written, the enabled set          flush pending, not counted. Taken at any
         changed, or an enabled lane's                  time.
         ``align_underflow`` rose
2        some enabled lane has no tag, and an enabled   SKEW_ERROR_COUNT, flag, flush pending
         lane reports a skew error
3        every enabled lane holds a tag, not all equal  TAG_MISMATCH_COUNT, flag, flush pending
4        every enabled lane holds the same tag and is   ``align_start`` to exactly the enabled
         ready                                          lanes, PLANE_COUNT, STATUS updated
======== ============================================== ==========================================

Rules 2 to 4 are judged in that order, and only while no flush is pending, no
hold-off runs and no flush is settling. Nothing starts and no error is judged
while no lane is enabled. Once every enabled lane holds a tag, skew errors are
ignored, because the leading lane keeps counting while the previous line
finishes. The aligner latches the lanes that take part when it decides a start
and pulses their ``align_start`` in the same cycle. A lane enabled after that
decision is not started, and the change of the enabled set flushes and realigns
once every lane is idle.

A lane raises ``align_underflow`` for an underflow in its current line and for
as long as it is enabled without lock. A lane reset, a framing error or an
elastic buffer overflow takes the lock, and the lane loses lines until it has
relocked after a probation line. Every line that an enabled lane loses therefore
leads to a flush, also when every enabled lane loses the same lines and no skew
error can arise.

A pending flush is sent once all four lanes, enabled or not, report ready. The
``align_flush`` pulse reaches the four lanes in the same cycle. It empties the
deskew FIFOs, clears the tags and sends the lanes back to hunting, and the line
numbering restarts. A lane that receives the flush in the last eight columns of
a line keeps it pending until the line ends. Decisions resume only after every
lane reports ready again, at which point the old tags are already cleared.

For six cycles after a start or a flush the captured lane status is ignored. The
lane's status reflects the pulse five cycles after the aligner's own start or
flush register, one port register on each side included, so one cycle of margin
remains. A lane's ``align_*`` outputs must reflect a start or a flush by the
fourth core_clk edge after its input register captures the pulse, and
``lane_slice`` does so after the second.

From the cycle in which the last lane pops its marker to the cycle in which its
unpacker needs the first word, at least four core cycles must pass, because the
unpacker needs three words in its first three cycles and three lane words arrive
in four core cycles. The registered loop (lane tag register, top input register,
aligner decision, top output register, lane input register) gives five.

Any disturbance costs at most one skew error and two flushes. After a flush each
lane takes the first marker that reaches it. If the lanes took different
markers, the late lanes hold marker N while the early lanes wait for N + 1,
which comes about 197 − s words later for a skew of s words. The late lanes
reach DESKEW_DEPTH − 1 waiting words long before that, while the early lanes
still have no tag, so rule 2 fires, not rule 3. That flush comes at least
DESKEW_DEPTH − 1 words after the earliest late lane's marker, and with a legal
skew every lane has passed marker N by then. All lanes take N + 1, and the next
decision is a start. A tag mismatch with a legal skew follows only a different
tag stream or a lost marker. A lane whose tags differ for good counts one
mismatch per line.

4.3 Labeling
------------

The run arbiter captures each lane's ``run_*`` ports in a register and queues four
records per lane behind it. Each start pushes the plane number and the set of
lanes started into a queue of four planes, and the head of that queue is the
current plane. An end-of-row record marks its lane done, and its truncated or
partial flag marks the plane lossy. Runs are granted round robin among the
lanes that take part and are not yet done, one item per cycle. Once every such
lane is done, a plane-end item follows. A lane disabled before its end-of-row
record is taken leaves the plane and every queued plane started with it, and
each plane that it leaves is lossy (section 18.1).

The run lists in u_row_a and u_row_b swap at each plane end. Lane k owns
addresses 64k to 64k+63, and an entry holds the start column in bits 7:0, the
end column in bits 15:8, the label in bits 23:16 and a valid bit in bit 24, with
lane columns. Runs are written in column order. The current list is only
written and the previous list only read, and only entries below the previous
plane's count for the lane are read.

For each lane a window holds the next three unread entries of the previous list
with their current roots. A prefetch reads one entry per cycle, registers it and
looks up its root, which reaches the window six cycles after the read. The first
three runs that each lane writes are also kept with their roots, and they become
the window at the plane end, so a plane's first runs never wait for the
prefetch. Every register that holds a root is corrected by the link written in
the same cycle, so a root seen anywhere is never older than the merge table.

A walk step takes the run at the head against the first two window entries of
its lane. Two runs overlap when they share at least one column. An entry that
ends at or before the run's end is consumed, and an entry that ends at or after
it ends the walk. The first overlap's root is the winner, and each further
overlap with a different root is unioned into it, at most one union per step.
A run without an overlap takes the label offered by the allocator, and a run
that finds none is dropped and counted, and its plane is marked lossy. The run
is written to the current list with its label. A run that ends at column 255
(lanes 0 to 2) or starts at column 0 (lanes 1 to 3) is also marked at its seam.

Unions are carried out one at a time, and each compares two current roots in
one cycle, so two unions can never make two roots each other's parent. The
winner stays root, the loser's parent is set to the winner, the loser's features
are added into the winner's, and the loser is marked merged. A label keeps no
member list. For a seam union the root of the run in the western lane wins. The
seam stitcher compares the two roots of each seam one cycle after both are
known, and the plane end waits until every seam is settled.

The walk performs one action per cycle, in this order: the next step of a run
in progress, a seam union, a close, and the next item. Each action registers at
most one feature operation, one u_merge port-B write and one list write for the
following cycle.

A plane end takes two cycles. In the first the lists swap, the windows load and
the feature accumulator is told. In the second the label maps are updated as
follows:

* every live root that the finished plane's list does not refer to is closed and
  enters the pending map
* every merged label that the list does not refer to is freed
* every label still pending from the previous plane end is dropped, counted and
  freed.

A live root that the list does not refer to got no run and won no union in that
plane, because the winner of every union is referred to by the current list.
Only merged labels that the list does not refer to are freed, so every label on
a path from the previous list to its root stays allocated while that list is
read, and a merged label lives at most until the end of the plane after the one
that last referred to it. The pending map is drained in ascending label order,
one close at a time, whenever the record output grants a credit. A close frees
its label at once.

A u_merge entry holds the parent in bits 7:0 and a root flag in bit 8, and its
other bits are zero. An allocation writes {root, label} at the new label, and a
union writes {0, winner} at the loser, both on port B. Port A does one parent
lookup per cycle from a queue of eight requests, so a chain of depth d takes d
cycles. Its data output drives its own address through the forwarding and
root-bit multiplexers, without a register. This is the one unregistered SRAM
output of the design (about 6.4 ns at the slow corner against 7.518 ns, an
estimate until routed), and A_MEN and A_REN are kept out of the loop. The macro
resolves no same-address conflict, so a port-B write to the address that port A
read in that cycle is taken as the lookup result in the next cycle.

4.4 Feature accumulator
-----------------------

The accumulator holds the 128 bits of every label in the record layout of
section 5, the low half in u_feature_lo and the high half in u_feature_hi. Eight
slots hold labels in registers. The front end takes one operation per cycle,
assigns a victim slot to each label that misses, and queues a fill job that
writes back the victim in one cycle and reads the new label in the next. Fills
are thus issued as soon as the walk names a label, ahead of its update, and a
hit never waits behind a miss. A new label reads nothing, and a merged or closed
label gives up its slot without a write-back. Operations execute in order
through three stages: ages and counts, products, and the read-modify-write of
the slot or the forming of a record.

One run per cycle is sustained while a plane touches at most 132 labels, one of
them still in its slot from the plane before, while the misses are spread among
hits (misses close together cost more, as given below). Each
single-port macro serves one access per cycle, and a label that misses costs one
write-back and one read, two cycles of each macro. A line of 197 words lasts 262
core cycles, so a plane fits 131 misses, and a label still in its slot costs
nothing.

An operation on a missing label issues about five cycles after it is accepted
(write-back, read, registered macro word and slot fill). The operation queue
holds eight operations, so hits keep being accepted behind it, and a plane of R
runs with N labels that miss needs about max(R, 2N) cycles while the misses are
spread among hits. The front end holds every operation, hits included, while
more than two fill jobs wait or fewer than two slots are free, so misses close
together cost more, up to about R + N cycles: misses at the same position in
every lane's row, or those of objects at random places in a plane of many runs.
Such a plane can exceed the line, and have rows truncated, below 132 labels. A
merge waits for the operations ahead on its slots, so k merges into one winner
in a row take up to 3k cycles.

A plane that needs more cycles than the line delays the next plane's runs. The
run extractors' queues of 16 records (section 3.1) take up a delay of a few
cycles a plane for several planes, so the bound above holds for a sustained
load and a short stretch of planes may exceed it a little. Past that the
labeler holds off runs and the row deadline of section 3.2 applies. This is a
limitation of the single-port macros that the design requires.

4.5 Record output
-----------------

A close forms the record of section 5 in the accumulator's last stage and
passes it to a queue of four records. Each record leaves as two 64-bit beats,
low half first, with m_axis_tlast on the second. A credit keeps the queued
records and the closes in flight below four, so a record always finds room and
the labeler never waits on the host.

The latency from the close to the last beat is listed below for a close without
contention. The close then finds the record queue and the output register empty,
no record in flight and no other slot work in the feature accumulator, and
m_axis_tready is high for the 12 cycles. An RTL assertion checks the bound under
these conditions. Slot work for other labels ahead of the close can add a cycle
or two.

======================================= ==========
Label of the close                      Cycles
======================================= ==========
resident in a slot                      7
filled into a free slot                 10
filled after a write-back               11
bound                                   12
======================================= ==========

An object that ends in plane q (no run in plane q + 1) is closed at the end of
plane q + 1 and sent during plane q + 2. Records leave in close order, which is
ascending label order within a plane end.

The top holds five macros: ``u_row_a`` and ``u_row_b``
(RM_IHPSG13_1P_256x32_c2_bm_bist), ``u_merge`` (RM_IHPSG13_2P_256x16_c2_bm_bist),
and ``u_feature_lo`` and ``u_feature_hi`` (RM_IHPSG13_1P_256x64_c2_bm_bist).
Every macro, clock gate, clock mux and synchronizer is instantiated through its
wrapper (``sram_1p_256x32``, ``sram_1p_256x64``, ``sram_2p_256x16``,
``clock_gate``, ``clock_mux``, ``sync_bits``, ``reset_sync``). Inside its wrapper a
macro is ``u_mem`` and a library cell is ``u_cell``.

=============
5 Cell record
=============

Each closed object gives one record of 128 bits. Its fields are listed below.

========== ============== ===== ===========================================================
Bits       Field          Width Content and limit
========== ============== ===== ===========================================================
15:0       count          16    voxels, saturating at 65,535
43:16      sum            28    intensity sum, saturating at 2^28 − 1
53:44      x_min          10    least global column, 0 to 1023
63:54      x_max          10    greatest global column
71:64      plane_first    8     number of the first plane, mod 256
79:72      plane_last     8     number of the last plane, mod 256
105:80     moment_x       26    sum of the column over all voxels, saturating
125:106    moment_p       20    sum of (plane − plane_first) over all voxels, saturating
126        overflow       1     a sum passed its field's maximum, or the object spans more
                                than 256 planes
127        lossy          1     the object had a run in a lossy plane, ended there or began after it
========== ============== ===== ===========================================================

The widths keep sum and moment_x from saturating before count does, because
4095 × 65,535 is below 2^28 and 1023 × 65,535 is below 2^26. moment_p can
saturate first (an object of about 4,100 voxels at a plane offset of 255), and the
overflow flag marks that case. The centroid is moment_x / count in columns and
plane_first + moment_p / count in planes, and it is exact when overflow is clear.

A new label starts from its first run. A run of length n from column s to e in
plane P adds n to count, its pixel sum to sum, (s + e) × n / 2 in global columns
to moment_x and n × (P − plane_first) mod 256 to moment_p. It widens x_min and
x_max and sets plane_last to P. The span test sets overflow when an update or a
union, a seam union included, takes a set into its 257th plane. Each operand is
tested on its own fields, and it is in its 257th plane when its plane_last
differs from the plane of the operation and its plane_first equals it. The
merged plane_first is the older one by age modulo 256, so it can hide the wrap
of the other set.

A union merges the loser's fields into the winner's. Count, sum and moment_x are
added with saturation, x_min takes the lesser and x_max the greater value,
plane_first takes the older plane and plane_last the later one, moment_p is
re-based to the older plane_first (the younger set's count times the age
difference is added), and the flags are ORed. Ages are taken modulo 256 from the
plane of the operation.

A plane is lossy when one of its end-of-row records is marked truncated or
partial, one of its runs found no free label, or a lane that took part in it
was disabled before its end-of-row record was taken (section 18.1). A partial row sends no runs,
so an object that reaches into it loses that part of the plane. Truncation is
known only at the plane's end, so the accumulator keeps the lossy flags of the
last four planes and applies them to an object at its next update, merge or
close. An object closes at the end of the first plane in which it gets no run.
If that plane is lossy, the object may have lost its runs there rather than
ended, so its record carries the lossy flag too. In the same way an object
whose first run lies in the plane after a lossy plane may continue one that
lost its runs there, so it carries the flag from its first run on. Both take
the flag of the plane end just before, not of a plane number, since plane
numbers restart at a flush.

The lossy flag is therefore set exactly when the object, or one merged into
it, had a run in a lossy plane, closed at the end of a lossy plane, or started
in the plane after a lossy plane. It is conservative, because a plane is marked as a whole: an
object that lies wholly in other lanes of a plane with a partial row carries
the flag as well. After a reset, an enable or a realign the first planes are
partial, so every object that starts in the first full plane carries the flag.
Release 1.0 counted no partial row as lossy and marked neither an object closed
by a lossy plane nor one started after it. Releases before 2.1 did not mark a
plane that a lane left.

For an object that spans more than 256 planes, overflow is set and plane_first,
plane_last and moment_p are not meaningful, because ages are taken modulo 256.

Plane numbers count from 0 at the first ``align_start`` after a reset or a
flush. The row extracted at the start of line L belongs to plane L − 1. Lost
lines lead to a flush (section 4.2), so the numbers restart after them and never
skip a line.

==============
6 Register map
==============

Registers are 32 bits wide and addressed by word on cfg_addr. The global
registers are at 0x00 to 0x09, and lane k's registers are at
0x40 + 0x20 × k plus the offset. Fields, reset values and side effects are given
in the Volume Assembler Interface, section 5. The map is given below.

======= ======= ==================== =========================
Address Offset  Register             Access
======= ======= ==================== =========================
0x00            ID                   read only
0x01            CTRL                 read and write
0x02            STATUS               read only
0x03            FLAGS                write 1 to clear
0x04            TAG_MISMATCH_COUNT   read only, write clears
0x05            SKEW_ERROR_COUNT     read only, write clears
0x06            LABEL_DROP_COUNT     read only, write clears
0x07            RECORD_DROP_COUNT    read only, write clears
0x08            PLANE_COUNT          read only, write clears
0x09            RECORD_COUNT         read only, write clears
lane k  0x00    LANE_CTRL            read and write
lane k  0x01    THRESHOLD            read and write
lane k  0x02    SHEAR0 to SHEAR7     read and write
        to 0x09
lane k  0x0A    TABLE_ADDR           read and write
lane k  0x0B    TABLE_DATA           read and write
lane k  0x0C    WATERMARK            read only, write restarts
lane k  0x0D    LANE_FLAGS           write 1 to clear
lane k  0x0E    FRAMING_ERROR_COUNT  read only, write clears
lane k  0x0F    RUN_DROP_COUNT       read only, write clears
lane k  0x10    TRUNCATE_COUNT       read only, write clears
lane k  0x11    LINE_COUNT           read only, write clears
lane k  0x12    LANE_STATUS          read only
======= ======= ==================== =========================

=====================
7 Errors and overload
=====================

The lanes cannot be stalled, so every overload ends in a counted drop and never
in a wait that could overwrite a ring slot. Every counter and sticky flag can be
read through the register port, and the record's lossy and overflow flags mark
the objects that a drop or a saturation may have affected. The rules are listed
below.

=============================== ================================ ========================== ===============
Event                           Action                           Counter                    Flag
=============================== ================================ ========================== ===============
Framing error on a lane         lane returns to HUNT, flush and  FRAMING_ERROR_COUNT        framing_error
                                realign
Skew error (see below)          all deskew FIFOs flushed,        SKEW_ERROR_COUNT           skew_error
                                realign on the next equal tags
Unequal tags from all lanes     flush and realign                TAG_MISMATCH_COUNT         tag_mismatch
Deskew FIFO empty when the      word taken as zero, line         none                       eb_underflow
unpacker needs a word           finishes, then flush and realign
More than 64 runs in a row      excess runs dropped, row         RUN_DROP_COUNT             run_drop
                                marked truncated
Row unfinished at its deadline  row truncated in every lane      TRUNCATE_COUNT             truncated
No free label                   run dropped, plane lossy         LABEL_DROP_COUNT           label_drop
Close still pending when the    record dropped                   RECORD_DROP_COUNT          record_drop
next plane ends
A feature sum passes its        record flagged overflow          none                       feature_overflow
field's maximum
Elastic buffer full at a write  entry dropped, framer to HUNT,   none                       eb_overflow
                                flush and realign
=============================== ================================ ========================== ===============

The 16-bit counters saturate at 65,535. A plane that has any run drop, label
drop, truncation or partial row is lossy. Every object with a run in it, every
object that the plane's end closes and every object that starts in the next
plane carries the lossy flag. Lines that an enabled lane loses lead to a flush
(section 4.2), after which the rows of seven lines are partial. An object with
runs before the lost lines therefore closes at a lossy plane end, and one after
them starts in or right after a lossy plane, so both carry the flag.

A lane counts ``words_waiting``, the data words pushed after its queued marker
while that line is not started, and raises ``align_skew_error`` when the count
reaches DESKEW_DEPTH − 1. The aligner counts a skew error only while some
enabled lane has not yet queued its tag. Because each crossing is resolved to one
core cycle, a skew of s words gives the leading lane a count of s or s − 1 when
the last lane's tag is queued. A skew of at most DESKEW_DEPTH − 2
words therefore never reports an error, and a skew of DESKEW_DEPTH words or more
always does. At exactly DESKEW_DEPTH − 1 the outcome depends on the clock phases.
This rule keeps a lane that was enabled between two markers, and so sits at a
legal skew, from being realigned again on every line.

An underflow cannot occur within the lane format (section 13.4). A row deadline
miss comes from the label bound of section 4.4. A plane closing many
objects cannot send them all in one plane period (256 records need 512 beats in
262 cycles), so closes wait in the pending map, and only those still pending at
the end of the next plane are dropped. With m_axis_tready high and no run in
the labeler, at least 92 of the closes of one plane end are issued before the
next plane end (section 13.3). How many are issued beyond 92 is not specified,
and a plane in which more objects end drops the rest. A run that walks over
several entries holds the closes back (section 4.3), and a plane whose rows end
earlier in their line than those of the plane before ends less than a line
period after it, so fewer closes are issued then. The drops of a plane end are
counted one per cycle, starting two cycles after it.

=============================
8 Clocks, modes and crossings
=============================

The clocks are listed below. The periods are the values constrained in the
timing constraints, and the hold uncertainty is 0.05 ns on every clock.

=============== =========================================== ============ ============ ============
Clock           Source                                      func         shift        Setup
                                                                                      uncertainty
=============== =========================================== ============ ============ ============
core_clk        north pin, chip clock generator, 133 MHz    7.518 ns     40.0 ns      0.25 ns
lane_clk0 to    west pins, recovered by each PHY,           9.998 ns     core_clk     0.30 ns
lane_clk3       100 MHz ±200 ppm
cfg_clk         north pin, configuration controller,        40.0 ns      core_clk     1.0 ns
                25 MHz
=============== =========================================== ============ ============ ============

Inside a partition the clocks are called core_clk and lane_clk. The lane
clocks, cfg_clk and core_clk are asynchronous to one another. Setup is signed
off at the slow corner (1.08 V, 125 C), and hold at the slow and fast corners.

The design has two modes. In ``func`` every clock runs from its pin. In
``shift``, test_mode and scan_en are 1, and every flip-flop is clocked from the
core_clk pin at 25 MHz through a ``clock_mux`` at each lane_clk and at cfg_clk.
Clock gates pass the clock, and the reset synchronizers pass the raw reset.

Between shifts the tester captures with test_mode at 1 and scan_en at 0. Every
flip-flop is still clocked from the rising edge of the core_clk pin through the
clock muxes, the clock gates follow their functional enables, and the reset
synchronizers pass the raw resets. Every input, lane_data included, is sampled
at that edge within the input delays of the shift constraints, and each lane
takes one word in every core_clk cycle. Lanes that receive the same words in the
same cycles therefore pass through the same states, and their LANE_STATUS,
WATERMARK, LANE_FLAGS, LINE_COUNT and FRAMING_ERROR_COUNT read equal. Capture
changes nothing in ``func``.

Scan chains stay inside each partition instance. There are four chains per
partition and four at the top, on scan_in[19:0] and scan_out[19:0], and partition
k uses bits 4k+3 to 4k. A chain changes clock tree only through a lockup latch
(sg13g2_dllrq_1), and no chain ends on the first stage of a synchronizer.

The crossings are listed below. Each has a set_max_delay -ignore_clock_latency
of 6.0 ns and a set_false_path -hold, and nothing else crosses.

======================================= =================== ===================
Crossing                                From                To
======================================= =================== ===================
Elastic buffer write pointer (Gray)     lane_clk            core_clk
and the entries it qualifies
Elastic buffer read pointer (Gray)      core_clk            lane_clk
Lane enable and core reset state        core_clk            lane_clk
Lock state, framing and overflow        lane_clk            core_clk
event toggles
Register request with held address,     cfg_clk             core_clk
write flag and write data
Register acknowledge and held read      core_clk            cfg_clk
data
Core reset, to the register port's      core_rst_n pin      cfg_clk
acknowledge check
Lane reset, assertion and release       lane_rst_nk pin     core_clk
======================================= =================== ===================

Every Gray bus must arrive at its first synchronizer flops with a bit-to-bit
spread of at most 1.0 ns, and within 6.0 ns of its launch, in every instance and
at both corners.

========
9 Resets
========

9.1 Reset domains
-----------------

The resets are core_rst_n, cfg_rst_n and lane_rst_n0 to lane_rst_n3. All are
active low, asserted asynchronously and released through a ``reset_sync`` in each
domain at each level, except that a lane reset reaches the core domain only at
core_clk edges. Each partition receives the raw core_rst_n and its own
lane_rst_n. A reset empties every crossing that its domain owns, the peer side
holds until the crossing is clear, and no port accepts a transfer while the logic
behind it is in reset. What a reset of one domain alone does is listed below.

=============== ==================================================================
Reset           Effect when asserted alone
=============== ==================================================================
core_rst_n      Clears the core domain of every level: the registers (lanes
                disabled), the alignment, the labeling core, the record queue
                and the core sides of the elastic buffers and of the register
                port. Records not yet sent are lost. Each lane's write side
                clears its pointer and stays in HUNT until a restart handshake
                with the core side completes, which needs lane_clk running, and
                then the enable is low. A register access pending at the cfg
                side is served after the reset ends. The cfg side takes the
                reset through a ``reset_sync`` of its own on cfg_clk and raises
                no cfg_ack while that is low, so an access that the reset hits
                before cfg_ack rises is served again. The SRAM contents are
                kept but not used until rewritten.
cfg_rst_n       Clears the cfg side of the register port, and cfg_ack falls. The
                core side drops an access whose request disappears before it is
                decoded, and otherwise completes it. A lane access whose request
                falls before the lane answers raises no acknowledge, and any
                other drops its acknowledge when it sees the request low. The
                core side takes a new request only after that, so a new access
                never receives the acknowledge of a cut one. Imaging continues.
lane_rst_nk     Clears the lane domain of partition k at once. A two-stage
                synchronizer on core_clk and a core-domain ``reset_sync`` then
                clear the read side of its elastic buffer and its marker
                detect, deskew and unpack state, from just after the second or
                third core_clk edge after the pin falls to the fourth or fifth
                edge after it rises. The lane loses its line, which is never
                extracted, and relocks after a probation line.
                The lane's loss of lock flushes and realigns every lane
                (section 4.2). The lane's registers and extractor keep
                running, and a start that reaches the lane during the reset
                begins a partial row (section 3.2).
=============== ==================================================================

Lane resets applied together flush and realign every lane in the same way as
one alone. So does a lane that returns to HUNT after a framing error or an
elastic buffer overflow, whether or not the other lanes lose the same lines.

9.2 Minimum reset lengths
-------------------------

A reset must be held for at least four cycles of the slowest clock whose logic
or crossing it has to clear. The longest chain of each is a handshake through a
two-stage synchronizer and one output register in the peer domain, three peer
cycles, and the fourth cycle covers the unknown phase between the domains. The
minimum lengths are derived below.

=============== ======================== ============== ============= ==========
Reset           Slowest clock it clears  Cycle          Four cycles   Minimum
=============== ======================== ============== ============= ==========
core_rst_n      cfg_clk (acknowledge)    40.0 ns        160 ns        200 ns
cfg_rst_n       cfg_clk (own domain)     40.0 ns        160 ns        200 ns
lane_rst_nk     lane_clk (−200 ppm)      10.002 ns      40 ns         100 ns
=============== ======================== ============== ============= ==========

The minimum includes one further cfg_clk cycle of margin for the two resets that
touch the register port. The lane reset minimum is rounded up to ten lane cycles,
which also covers two core-domain synchronizer stages with margin. The release of
every reset adds two cycles of its own domain in the ``reset_sync``, so the first
cycle in which a domain's logic can act is two cycles after the pin rises. A
partition's front end takes two core cycles more, in the lane reset's
synchronizer, after core_rst_n as after lane_rst_n.

9.3 Reset timing
----------------

In func mode a raw reset pin reaches only the ``reset_sync`` flops of its domain
at each level, in a partition the lane reset's synchronizer on core_clk, and at
the top the register port's ``reset_sync`` of core_rst_n on cfg_clk.
Its assertion is asynchronous, so the wire is bounded like a crossing, by 6.0 ns
from the block pin with the removal check cut. That is less than one core
cycle, so the synchronizers of one domain at the two levels release within two
core cycles of each other. The first access that the top's
register file sends to a lane leaves at least five cycles after the top's own
release, so no lane sees it while still in reset. The synchronized
reset leaves the second ``reset_sync`` stage on its domain's clock and reaches
every flop of the domain through a buffer tree. Its release is timed as any
register path, by recovery and removal against the domain's clock in the same
cycle. The lane reset's synchronizer asserts the front end's reset from its
second stage on core_clk, so the path through ``u_front_reset``, the front reset
tree and the cleared flops to the next edge must meet setup like a register
path.

In shift mode the synchronizers are bypassed and the raw pins drive every flop
through the same trees. The tester drives the resets on the shift clock like
its other inputs, so they are timed by recovery and removal against core_clk
with the tester's budget. The 6.0 ns bound does not apply there, since it
would leave the removal check cut for a signal that the tester does change
next to a clock edge.

The partitions share the bound with the top as follows.

========================== ====== ================================= ===========================
Reset                      Mode   Top                               Partition
========================== ====== ================================= ===========================
core_rst_n, lane_rst_nk    func   2.0 ns from the block pin to the  4.0 ns from its pin to every
                                  partition pin                     synchronizer
cfg_rst_n                  func   6.0 ns, top only                  none
every raw reset            shift  input delay 20.0 ns (half the     input delay 26.0 ns (65% of
                                  period) at the block pin          the period) at its pin
every synchronized reset   func   recovery and removal against the  recovery and removal against
                                  domain's clock                    the domain's clock
========================== ====== ================================= ===========================

The top's share in func covers its longest reset wire, from the north pin to
u_lane3 at the south (1.48 ns at slow in the final layout, va-18). In shift the 6.0 ns between
the two input delays is the top's wire to the partition pins, and the partition
keeps 13.75 ns for its tree, less the recovery time. Flat timing of the routed
block holds the sum at both corners.

Every synchronized reset with more than eight loads is built as a buffer tree
after placement. Its loads are split by halves along the wider side of their
spread until a group fits one buffer, which is placed at the group's centre.
The tree of a partition's core domain has three levels. A chain of slew-repair
buffers on the same net gave 5.27 ns to its last load.

The entries of the deskew FIFO and the elastic buffer keep their reset, although
the pointers alone qualify them. Every flop of the cell library has a reset pin,
and a flop without reset takes a tie cell of its own after tie repair (about
1,300 per partition, 9,400 um2), where the tree spends about 185 buffers
(2,700 um2) on the same loads.

============
10 Floorplan
============

10.1 Regions
------------

The outline is rectangular. The four partitions stack along the west edge, lane 0
at the north, all in the same orientation (R0), so that one abstract serves the
four places. Plain channels of 20 um lie between them, within the 30 um
allowed. The top's logic and its five macros sit in a strip to the
east. The regions are listed below. Their sizes are estimates from about
19 um² per cell (section 13.6). The first synthesis replaces them, and the
outline is fixed at RTL freeze.

================= ===================== ==================================================
Region            Size (estimate)       Content
================= ===================== ==================================================
``lane_slice``    1,080 by 710 um       Elastic buffer and deskew at the west pins, then
                                        correction, writer and extractor eastward between
                                        the ring banks. Runs leave on the east edge.
top strip         about 360 um wide     Logic on the west side, facing the partitions' east
                                        pins. Five macros in one column on the east side.
core              at least 2,990 um     The macro column is 2,822 um of macros, three
                  tall                  gaps of 26 um and a 90 um gap for the stream pins.
die               1,520 by 2,980 um
================= ===================== ==================================================

Partition utilization starts at 56%. It is counted as the standard-cell area of
the scan-inserted, placed netlist before timing repair, over the core area less
the macros and their halos of 12 um. The partition's outline keeps the aspect
ratio of the estimate and grows until its rows give that utilization. The top
strip is sized for its cells at 42% of its rows and is at least 150 um wide. At
50% the padded cells filled the rows to the placement density and spread
evenly, and the strip ran out of vertical tracks. A channel of 40 um without
cells east of the partitions carries the core_clk trunk, and one of 24 um lies
in front of the macro column.

The partition's west third holds u_table, and a channel of rows at least 20 um
wide stays between u_table and the ring banks, so that the supply rails join the
west part of the partition to the rest.

10.2 Macro placement
--------------------

The SRAM pins lie on one long edge of the unrotated macro, the south edge. The
macros are placed and oriented as below, so that every pin edge faces the logic.

================= ======================================= ============== ==========
Macro             Place                                   Pins face      Rotated
================= ======================================= ============== ==========
``u_ring0``       partition north edge, east-justified    south          no (R0)
``u_ring1``       partition south edge, east-justified    north          no (MX)
``u_table``       upright in the west third of the        east           yes (R90)
                  partition, on the TopMetal1 pitch
``u_feature_lo``  top macro column, first from north      west           yes (R270)
``u_row_a``       top macro column, second                west           yes (R270)
``u_merge``       top macro column, third                 west           yes (R270)
``u_row_b``       top macro column, fourth                west           yes (R270)
``u_feature_hi``  top macro column, fifth                 west           yes (R270)
================= ======================================= ============== ==========

10.3 Pins
---------

The block's pins are placed by edge as below. The partition's pins are lane_clk,
lane_rst_n and lane_data[15:0] on its west edge, and every core_clk port, the
scan and test pins, core_clk and core_rst_n on its east edge.

======= ==============================================================================
Edge    Pins
======= ==============================================================================
west    lane_clk{k}, lane_rst_n{k} and lane_data{k}[15:0], each level with its
        partition pin at partition k's mid-height
north   core_clk above the boundary between the partitions and the top strip, and
        core_rst_n, cfg_clk, cfg_rst_n, cfg_*, test_mode, scan_en, scan_in and
        scan_out over the top strip
east    m_axis_*, in the gap between u_merge and u_row_b
======= ==============================================================================

10.4 Routing and power
----------------------

Signals route on Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and
TopMetal2 is not used, because it belongs to the chip. A partition's TopMetal1
straps are its supply pins, on the pitch and offset of the top's TopMetal1
straps, which run across the die and join them by overlap.

The SRAM supply pins are vertical Metal4 bars in the unrotated macro. The ring
banks are crossed by the horizontal Metal5 straps. In the rotated macros the bars
run parallel to Metal5, so u_table and the five top macros are fed from the
vertical TopMetal1 straps through stacked vias to their bars, the VDDARRAY band
included. This is why u_table is placed on the TopMetal1 pitch.

The static IR drop is at most 3% per rail. Because the drops of the two levels
add, the limit is shared as 1.5% inside the partition and 1.5% in the top's grid.

=============
11 Clock plan
=============

core_clk enters on the north edge above the boundary between the partitions and
the top strip. A trunk runs south in the 40 um channel east of the partitions
to each partition's core_clk pin, at mid-height on its east edge, and taps the
top's own tree. The
four partitions sit at different distances along the trunk, so the top's tree
balances each partition pin against the partition's internal insertion read from
its abstract. The budgets are below.

=================================== ============
core_clk budget                     Limit
=================================== ============
insertion inside the partition      1.6 ns
insertion to the partition pin      3.3 ns
insertion to every flop and macro   5.1 ns
skew across the block               0.8 ns
SRAM clock pins ahead of registers  0.3 ns
=================================== ============

The SRAM clock pins are taken 0.3 ns ahead of the register tree. That leaves
0.5 ns of the 0.8 ns skew to the registers, and the SRAM inputs still need about
0.5 ns of hold padding (about 200 cells per partition, counted in the area),
because the SRAMs' input hold is 0.9 to 1.4 ns at the slow corner.

Each lane_clk goes straight from its west pin into its partition and builds a
tree of at most 2.7 ns insertion and 0.5 ns skew. The 16 lane input flip-flops
sit at the west pins on the tree's first branch, so that the 0.8 ns minimum input
delay needs the fewest hold buffers. cfg_clk reaches only the register port's
flip-flops at the north edge.

===============
12 Port budgets
===============

Port delays count from the mean clock arrival at the port registers, except the
lane inputs, which are timed against lane_clk at the pin. Each partition port on
core_clk is registered on both sides. The partition's constraints give the
outside 65% of the period and keep its own port paths within 35%. The budgets
are below.

======================== ========= =========== ============== ==============
Port group               Mode      Clock       Outside        Inside
======================== ========= =========== ============== ==============
lane_data{k}             func      lane_clk{k} 0.8 ns min,    6.198 ns setup,
                                               3.5 ns max     0.75 ns hold
m_axis_* out             func      core_clk    3.4 ns         3.868 ns
m_axis_tready in         func      core_clk    3.4 ns         3.868 ns
cfg_* in and out         func      cfg_clk     18.0 ns        21.0 ns
scan_in, scan_out        func      core_clk    3.759 ns       3.509 ns
every data port          shift     core_clk    20.0 ns        19.75 ns
partition core_clk       func      core_clk    4.887 ns       2.381 ns
ports
partition core_clk       shift     core_clk    26.0 ns        13.75 ns
ports
partition lane_data      func      lane_clk    0.8 ns min,    6.098 ns setup,
                                               3.6 ns max     0.75 ns hold
resets                   func      own clock   asynchronous   6.0 ns at the
                                                              block, 4.0 ns
                                                              in a partition
resets                   shift     core_clk    20.0 ns        19.75 ns
partition resets         shift     core_clk    26.0 ns        13.75 ns
======================== ========= =========== ============== ==============

The inside figure is the period less the outside delay and the setup
uncertainty. For the lane inputs the hold figure is the minimum input delay less
the hold uncertainty, against which the capture flop's clock insertion and hold
time must be padded. The top's wire from a lane pin to the partition pin is a
short straight run, and 0.1 ns is added for it to the partition's maximum lane
input delay. In func mode the resets are asynchronous inputs, bounded by a
maximum delay from the pin with the hold check cut, and in shift mode they are
timed like the other inputs (section 9.3). Every input is driven by an
sg13g2_buf_4 and every output loads 10 fF, with a maximum transition of 1.0 ns,
a maximum fanout of 8 and derates of 5% on cells and nets.

============================
13 Derived sizes and margins
============================

13.1 Line rate
--------------

A line is at least 197 lane words. At the nominal lane clock that is 1,970 ns,
or 262 core cycles of 7.518 ns. The core takes one pixel per cycle in each lane,
so a line's pixels occupy 256 cycles, and at most six cycles per line are left
for overhead. The alignment loop is a latency and not a cost per line, because
each lane reports the next tag as soon as its marker is popped and the next start
is decided while the current line is unpacked. The most the lanes can offer is
1024 pixels in 262.1 cycles (3.907 pixels per cycle), and the sustained workload
must reach 3.85.

13.2 Ring and extraction
------------------------

Eight row slots hold a shear of up to six lines with one slot being read. The
extractor reads 64 words per row and has 262 cycles for it (section 3.2). The
labeler takes one record per cycle, and a plane brings at most 256 runs and four
end-of-row records, 260 records in 262 cycles.

The extractor's queue holds 16 records. It is sized for 64 runs two to a word
in groups 0 to 31 while four lanes are busy, when the arbiter takes a lane's run
about every four cycles. The last run word is read with 14 records queued, and
the 32 words after it take about 57 cycles, because a read waits while the
queue lacks room for two records of every word not yet compared. The 14 records
last about 56 cycles, so the end-of-row record is queued before the lane's runs
are used up, and the row ends by a + 257. With 12 entries some of these rows are
truncated, and with eight every one.

A run in group g reaches the run port no earlier than about a + 9 + 5g/4
(section 3.3), so runs that lie late in their rows keep the labeler busy past
the next start. A row must only be complete, its end-of-row record queued,
by the next start at about a + 262, and its records leave after it (section
3.2). A lane's last run word is read once all but about 14 of its records
have left, and with four lanes busy the labeler takes a lane's record about
every fourth cycle. With 64 one-pixel runs a lane two to a word from column
128 (first run at a + 49), every row was complete by a + 237 in simulation,
and its end-of-row record reached the run port by a + 89 of the next line.
The next row's reads begin at its start behind those records, and its first
runs are queued before the older ones are used up, so the labeler takes 256
runs a plane at one a cycle wherever they lie in the rows.

13.3 Labels and records
-----------------------

A plane holds at most 64 runs per lane, 256 in all, which matches the 256 labels
of u_merge and the 64-entry lane regions of the run lists. The feature
accumulator sustains one run per cycle up to 132 labels per plane while the
misses are spread among hits (misses close together cost up to about R + N
cycles, section 4.4). With 256 runs per plane over a few resident objects, a 262-cycle line
needs 256 run cycles and one plane-end cycle and leaves five idle, so 0.977
runs per cycle can be offered against the 0.95 required. A record leaves within
12 core cycles of its close (section 4.5).

A close holds one of the four credits of section 4.5 until its record's second
beat is loaded. With m_axis_tready high and no run in the labeler, the first
four closes after a plane end can be issued in consecutive cycles. Their fills
and records then follow one another, and each holds its credit for at most 14
cycles. The beats return the credits at least two cycles apart, so every later
close meets no queue and holds its credit for at most 11 cycles, a fill after a
write-back. Each credit therefore serves two closes within 20 cycles of the
plane end and one more at least every 11 cycles, 23 before the next plane end
262 cycles later, and at least 92 records leave per plane period (section 7).

13.4 Elastic buffer and deskew
------------------------------

The deskew FIFO and the elastic buffer are sized for the alignment loop at the
largest legal skew, DESKEW_DEPTH − 2 words. The leading lane then holds
DESKEW_DEPTH − 2 data words when the last marker is queued, because its own
marker sits in the tag register. The loop from that marker to the start takes
five core cycles (section 4.2), 37.6 ns, in which up to four more words arrive.
The leading lane therefore needs DESKEW_DEPTH + 2 words, and the two that do not
fit wait in the elastic buffer, because a full FIFO holds off its read. With the
words in the synchronizer the elastic buffer holds about six entries at most, so
its 16 entries leave about ten words of margin. At DESKEW_DEPTH 64 this is a
skew of 62 words and 66 words held in all.

The trailing lane starts with the loop's words in hand, at least the three that
its first three cycles need (section 4.2). The unpacker consumes 0.75 words per
core cycle (99.76 Mwords/s), which is slower than the slowest lane delivers
(99.98 Mwords/s), so it falls no further behind during a line and never finds
its FIFO empty. An underflow can only follow a fault. The elastic buffer empties
between lines, so its minimum watermark reads zero in normal operation.

13.5 Macros and cells
---------------------

There are 17 macros, three in each partition and five at the top. The top
column holds two 256x64 macros of 784.48 um, two 256x32 macros of 416.64 um and
the 256x16 two-port macro of 419.95 um along their rotated length, 2,822 um in
all.

13.6 Area
---------

The planned sizes were 14,000 cells per partition and 16,000 at the top, about
72,000 in all, counted as synthesized logic cells. At about 19 um² per cell a
partition has 266,000 um² of cells, which at 56% needs 475,000 um² of rows. Its
three macros take 236,000 um² before their halos, which gives the estimated
1,080 by 710 um. Four partitions with three channels are 2,930 um tall, which
holds the top's macro column and its gaps.

DESKEW_DEPTH is set once at the first synthesis, within 16 to 64, to bring
``lane_slice`` nearest 14,000 cells. That synthesis gave 9,485, 10,508 and
12,545 logic cells at depths 16, 32 and 64, so DESKEW_DEPTH is 64. The lane skew
tolerated, and the skew of the sustained run, is therefore 62 words.

Synthesis of the final RTL gives 13,424 cells per partition (2,938 registers)
and 40,446 in the top's own logic (6,561 registers), 94,142 in all, so the
planned size of the top is corrected to 40,500 cells. The partition came within
4% of its estimate. The top came to 2.5 times its estimate, because the
estimate counted its datapaths but not the state that sections 4 and 7 keep in
flip-flops, and the restructuring of the top for its clock added about 1,500
cells of duplicated selects and registered decodes. Every cell serves that
function, and nothing was added or cut to reach a size. The largest units are
listed below, from the Cell Counts report (``make report-cell-counts``, runs
ls-13 and va-18).

========================= ======= ========= ============================================
Unit                      Cells   Registers Reason for the size
========================= ======= ========= ============================================
``u_feature_accumulator`` 14,428  2,031     eight slots of 128 bits in flip-flops, each
                                            with its own update of count, sum, bounding
                                            box and moments, the three-stage operation
                                            pipeline with its products, the victim
                                            choice beside the tag compares, and the fill
                                            and write-back queues of the single-port
                                            macros
``u_labeler``             12,424  1,781     three 256-bit label maps (live roots,
                                            referenced, pending closes) with set, clear
                                            and find over 256 labels, and the windows of
                                            the previous plane's runs for the walk
``u_run_arbiter``         3,753   969       a four-record queue per lane for the
                                            two-cycle ready latency of the registered
                                            run ports, and the round robin
``u_record_output``       2,531   591       four queued records of 128 bits and the
                                            two-beat stream
``u_label_allocator``     2,242   266       the 256-label free map with find-first
``u_register_file``       1,674   363       global registers and counters, and the
                                            registered bus to the four lanes
``u_merge_table``         1,204   281       link queue, port-B forwarding and the
                                            port-A lookup loop
========================= ======= ========= ============================================

In the partition the deskew FIFO (3,890 cells, 64 entries of 16 bits) and the
run extractor (3,109) are the largest units. The final layouts hold 16,601
cells per partition and 49,175 at the top, with the clock trees, reset trees,
port buffers, hold and slew buffers and the ties of the SRAM pins.

===================
14 Measured figures
===================

The figures below rest on the implementation and are entered from the runs named
beside them, the final layouts of the partition (ls-13) and the top (va-18).

================================== ==================================== ================================
Figure                             Value                                Source
================================== ==================================== ================================
DESKEW_DEPTH                       64                                   cell count of ``lane_slice``
``lane_slice`` cells               13,424 (12,437 logic, 2,938 flops)   synthesis, run ls-13
``volume_assembler`` own cells     40,446 (6,561 flops)                 synthesis, run va-18
``lane_slice`` die and core        1080.00 x 725.76, 1070.40 x 710.64   floorplan, fixed
``volume_assembler`` die and core  1861.44 x 3008.88, 1851.84 x 2993.76 floorplan, fixed
partition utilization              56.0 %                               floorplan check, run ls-13
elastic buffer occupancy,          0 and 3 of 16 (lane 0), 0 and 1      ``reports/occupancy.rst``
minimum and maximum                (lanes 1 to 3)
core_clk insertion and skew        3.023 and 0.552 ns slow,             ``make check-clock-tree``,
                                   1.246 and 0.210 ns fast              runs ls-13 and va-18
lane_clk insertion and skew        1.470 and 0.415 ns slow,             ``make check-clock-tree``
                                   0.597 and 0.168 ns fast
Gray-bus spread and delay          at most 0.063 and 0.673 ns, slow     ``reports/gray_bus.rst``
static IR drop, ``lane_slice``     0.038 %                              sign-off, run ls-13
================================== ==================================== ================================

The sizes of section 10.1 are the plan's estimates. The top's die is wider than
estimated because its own logic is 40,446 cells against the 16,000 first
estimated (section 13.6). The top's static IR drop is given by its whole
sign-off run (``runs/``).

===================
15 Protocol models
===================

The lane alignment protocol and the labeling pipeline are model-checked at the
smallest sizes at which their requests collide. The models run outside CI. They
are listed below with what each checks.

==================== ============================================ ============================================
Model                Size                                         Checks
==================== ============================================ ============================================
lane alignment       Two lanes at equal word rates, one lagging   A started line is the same line in every
                     by two words. Lines of three data words and  lane. No elastic buffer or deskew FIFO
                     at least two idles, a deskew depth of four,  overflows. Lines keep starting in both
                     an elastic buffer of three entries and four  lanes. Lanes are enabled at any word and
                     tags. One step is one lane word, and each    in any order, one marker may be corrupted,
                     crossing may take one extra step.            and a data word may carry either code.
labeling pipeline    Lanes of three and two columns, three        No run list names a free label. A merged
                     labels, a two-entry feature cache, two runs  label points to an allocated label. A label
                     a row, a record queue of one and every       is cached once. No voxel is lost or counted
                     sequence of four planes. One step is one     twice. The labeler returns to idle with
                     core cycle, with the port-A lookup and the   nothing pending.
                     forwarding of u_merge.
==================== ============================================ ============================================

The alignment model fixed four rules. A skew error counts only while some lane
has no tag, the start goes only to the lanes latched at the decision, and at
least four core cycles pass from the last marker's pop to the first word needed
(section 4.2). The lock rule's limitation stated in section 2 was also found
there.

The alignment model leaves out unequal lane clock rates, the pixel values, data
that imitates a whole gap and marker, and the register port. The labeling model
holds voxel counts modulo two as its only feature, so saturation and the other
record fields are left to the testbench, and it leaves out the ring, the
extractor and the record stream's timing.

===============
16 Verification
===============

The self-checking testbench drives the block's ports from the lane, register
and stream models and compares every record with the reference model. Release 1.0 has seven
runs (workload, resets, align, labels, topology, backpressure, lanes), and
release 1.1 adds lossy, whose scenes cut objects by partial rows at a seam
and by a truncated row. Release 2.0 adds reuse and capture. In reuse, labels
240 to 255 are freed by closes between two plane ends and taken again before
the second, and the accumulator ages its reference bits on a miss while its
first four slots are busy. Capture runs every lane from core_clk in test mode
with the same words (section 8). The runs and the labeler testbench are listed
in the README. One scene of test=resets moves
cfg_addr and cfg_wdata a cfg_clk cycle after the edge that samples cfg_req,
which the interface does not allow the host. It checks the statement of the
interface, section 4.1, that the address and data are taken at that edge and
stay frozen.

16.1 Mutants that no port shows
-------------------------------

The sign-off draws mutants at both levels, and the testbench catches every
drawn mutant that can change a port of the block. The survivors below change no
port in func mode with the lane format of section 2 and the reset lengths of
section 9.2, for the reasons given in the table. In shift mode every clock gate
passes the clock and the reset synchronizers pass the raw reset, so no mutant
of the table changes that mode either.

The survivors and the reasons are listed below.

================================== ==========================================================
Mutant                             Reason that no port shows it
================================== ==========================================================
First stage of the status          The stage keeps sampling during a reset. A lane reset holds
synchronizer in the elastic        the lane side at zero until after the core side is released,
buffer never reset                 and a core reset clears the lane's lock and event toggles
                                   within three lane cycles, so the stage holds only lane_held
                                   at the release. The restart handshake then ends one core
                                   cycle early. A core reset disables every lane, and the enable
                                   reaches the buffer at least six core cycles after the
                                   handshake, even for a LANE_CTRL write held through the reset,
                                   so the framer starts hunting in the same cycle.
Second stage of that synchronizer  A reset of the core side spans at least one core_clk edge,
never reset                        at which the stage takes the cleared first stage. Until then
                                   every reader is held by the same reset, and lane_locked is
                                   gated by core_active, which is low.
pixel_valid of pixel_unpack never  A lane reset within a line leaves one pixel of value 0 at
reset                              column 0, which column_correction still takes, so the shear
                                   writer's line index steps once more. Writes and reads use
                                   that index alike, no start comes before the lane relocks,
                                   and the seven partial rows after the restart cover every slot
                                   that the skipped index leaves stale.
Empty flag of a finished row       run_empty feeds only assertions of run_arbiter, whose
inverted in run_extractor          lane entry holds last, lossy (truncated or, from release
                                   1.1, partial), sum, end and start. No port shows it.
u_ring1 read enable taken from     The extra read of bank 1 comes in a cycle in which the
read_bank alone                    extractor issues no read of that bank. The registered bank
                                   word of the next cycle is used only after a read, so the
                                   extra output is never used. A write in that cycle still
                                   writes the same word.
Test enable of the elastic-buffer  The entry array is written in every lane cycle at the write
entry gate stuck at 1              pointer. That entry is published only by its own write,
                                   which lands in both designs, unless the buffer is full at a
                                   write, which the lane format excludes (section 13.4).
access_busy of column_correction   A TABLE_DATA read is issued a second time at the same
cleared without table_done         address in the cycle after it completes, if no pixel reads
                                   the table then. Its table_done finds the request low, the
                                   next request is at least 30 core cycles away, and its data
                                   reaches no register.
west_root of seam_stitcher loaded  west_root is read only while west_valid is set, and the
in a clear cycle                   step that sets west_valid also loads west_root. A clear
                                   leaves west_valid low.
run_active of the labeler cleared  A seam union or a close can then go between two steps of a
after every step                   run. The unions of a plane give the same sets and, while
                                   overflow is clear, the same fields in any order, because each
                                   field is a sum, a minimum or a maximum. Closes keep their
                                   order, so only the timing of the record stream changes.
================================== ==========================================================

17 Release 2.0, the clock-gated revision
=========================================

Release 2.0 gates the clock of every register bank that idles while the
block images, and changes nothing else. Every port, clock, limit, the
outline of both levels and the top's pins stay as in release 1.1, and the
function is release 1.1's at every block and partition port, cycle for
cycle. The revision's sources are release 1.1's with the patches in
``revision/lp/``, applied in name order to a copy. The partition module
keeps its name ``lane_slice``, and its revision is signed off as
``lane_slice_lp``, the top's as ``volume_assembler_lp``.

17.1 Gated banks
----------------

The gated banks are listed below with the share of core cycles in which
each gate is open over the imaging window (section 17.6). The load shares
of every register in release 1.1 are in ``reports/lp/activity.rst``.

================== ========================================== ===== ===== ========
Unit               Bank                                       Flops Gates Open
================== ========================================== ===== ===== ========
deskew_fifo        entries, one gate an entry                 1,024 64    0.011
run_extractor      queue entries                              312   8     0.03
run_extractor      run record; open run                       68    2     0.09; 0.25
elastic_buffer     entries, one gate per four (lane_clk)      272   4     0.25
lane_registers     control, access, status and counters       347   3     0.004
shear_writer       pack words; write word                     93    4     0.24
feature_accum.     slot_data, one gate a slot                 1,024 8     0.045
feature_accum.     tags, op and job queues, read data, stages 919   13    0.01-0.40
run_arbiter        capture, lane queue entries, output queue  856   22    0.02-0.17
record_output      queue entries; stream beat                 579   5     0.002
register_file      request, read data, counters               336   6     0.01
register_port      request and read capture (cfg_clk)         105   2     0
merge_table        queue entries; last write                  240   9     0.04
lane_aligner       next-line tags                             32    1     0.33
seam_stitcher      west and east roots                        48    1     0.37
labeler            root_live, referenced, pending_map, banks  768   48    0.004-0.34
                   of 16 labels
label_allocator    map, banks of 16 labels                    256   16    0.005
labeler            walk windows, preloads, last labels, rows  688   14    0.07-0.23
================== ========================================== ===== ===== ========

The partition has 85 gates over 2,116 of its 2,926 flops, and the top 145
over 5,851 of its 6,562. Left free are registers that load in most cycles
of the window (the column correction and extraction pipelines, the elastic
buffer's read side, the labeler's operation and list registers, the stage
valids), every synchronizer and Gray pointer, and registers too small to
pay for a gate.

17.2 Gating rules
-----------------

Every gate is a ``clock_gate`` with scan_en as its test enable, so every
gate is open in scan shift, and the capture cycle sees the functional
enables. A gate's enable is a register, or a decode of registered indexes
and requests of at most a few levels. The labeler drives the allocator's
bank enables from a register of its own (free_mask_idle), because an
enable taken from the 256-bit free mask was 19 cells deep. Every register
keeps its asynchronous reset, each gate is also open while its domain's
reset is asserted, and a synchronous clear (flush, plane end, lane
disable) is part of the enable of the registers it clears.

Where a gate's enable is exactly the load condition, the hold multiplexer
is gone. Registers that loaded in every cycle in release 1.1 and reached
no port then (the accumulator's read data and later stages, the arbiter's
capture registers, the aligner's tags, the register port's request copy)
now hold their value while their gate is closed. No port shows the
difference.

A gate whose enable is held at 1 changes no port either, because every
gated register keeps its value, or its own load condition, behind the gate.
Such mutants survive every functional test and cost only power. The gating
testbench (``make lp-gating``) fails a gate that never closes in its
traffic case.

17.3 Partition changes
----------------------

The partition's run_empty output and the 12 flops behind it are removed,
as design review row 22 planned for the partition's next full build. The
check that a partial row sends no run moves from the top's run arbiter
into the run extractor, where runs are queued. The arbiter keeps a
run_empty input, tied low at the top, because the labeling core's
testbench drives it. The revision's partition constraints
(``constraints/lane_slice_lp_*.sdc``) drop the port.

17.4 Clock trees
----------------

The partition's tree is built as in release 1.0 and balances its gates
unaided. At the top, whose tree is built on listed nets, a gate of more
than 40 registers is split by place into copies of at most 32 registers,
each beside its registers (96 copies of 24 gates). The trees below the
gates are built first, and each gate's clock pin is then asked to be early
by its measured delay to the mean of its registers, which the top's tree
builds as skew. Gate clock pins thus sit 0.5 to 2.4 ns ahead of the
registers, and the clock-gating setup check of each enable is timed in
every mode and corner.

The revision's constraints at both levels, in both modes, limit the slew
on every clock path to 0.24 ns (``set_max_transition -clock_path`` on
each clock). The tree builder balances arrival at the clock pins, and the
clock tree check measures that arrival, but a sink's own delay from its
clock pin still grows with the slew there. The limit keeps that growth
within 0.1 ns at the slow corner, a fifth of the 0.5 ns skew that section
11 leaves to the registers under core_clk and that lane_clk allows, for a
sink at the limit against one at the library's smallest characterized
slew (0.0186 ns). The growth of each kind of clock sink at the slow corner
is given below, from the Liberty tables at a load of 0.0234 pF for the
cells and 0.0051 pF for the SRAMs.

=============================== ========== ========== ========== ===========
Clock sink, slow corner         0.0186 ns  0.174 ns   0.3294 ns  0.1 ns at
=============================== ========== ========== ========== ===========
scan flop sg13g2_sdfrbpq_1,     0.392 ns   +0.077 ns  +0.130 ns  0.239 ns
clock to Q (fall: +0.078,
+0.131)
clock gate sg13g2_slgcp_1,      0.222 ns   +0.065 ns  +0.114 ns  0.28 ns
clock to gated clock rising
(falling: +0.077, +0.130)
SRAM, clock to data out         5.17 ns    +0.06 ns   +0.11 ns   0.33 ns
(slews 0.008, 0.192, 0.3496)
=============================== ========== ========== ========== ===========

The flop and the gate's falling edge bind (0.1 ns at 0.239 and 0.241
ns), and the limit is 0.24 ns. It lies well inside every clock
pin's characterized range (2.507 ns for the cells, 0.5952 ns for the
SRAMs' clock pins), and at the limit the SRAMs' input hold grows by about
0.11 ns over its sharpest-edge figure, which the hold repair already
covers. The limit binds the tree builder, which aims below it, and the
project's clock-slew check reads the slew at every pin of every clock
tree (buffers, gates, muxes and clock pins) at slow and fast in both
modes, and fails where one is over or where a clock has no limit. The
hand-off SDC carries the limit, and its read-back compares it with the
source constraints.

The trees are built to meet the limit at the slow corner. At the top, each
gated subtree's root buffer is moved beside its gate, since the tree
builder put it among the registers, up to 260 um away, and the gate's weak
output then drove that wire at 0.26 ns. The span between the cells of the
top's own tree is bounded to 600 um, as its first level crossed the 3 mm
strip in one net. After the tree, a clock net whose placement estimate at
the slow corner exceeds 0.17 ns gets a larger driver, or a buffer beside
its gate, since routed clock nets came up to a third above their estimate
(one deskew entry gate in the partition).

17.5 Spare cells
----------------

Both levels carry groups of spare cells for metal-only ECOs, about 1% of
each level's cells: 20 groups in the partition and 60 in the top. The
groups are spread over each level's logic area, the rows as the floorplan
cuts them around the macros and partitions. Each group is placed in turn
at the point of the rows farthest from those already placed, and each is
then moved to the middle of the rows nearest to it. No logic cell may be
more than 150 um from the centre of its nearest group in the final
layout, and the cell-count report gives the largest distance at each
level. In release 2.0 as first built the groups stood at equal steps
along the rows taken end to end, which put the partition's on one
diagonal of its core, 252 um from the farthest logic, and left the top's
286 um from a strip beside a partition. Each group holds a reset scan flop
(sg13g2_sdfrbpq_1), a two-input multiplexer, NAND, NOR, inverter, buffer,
AOI and OAI, named ``spare_GROUP_KIND``, with every input on one of three
tie-low cells (``spare_GROUP_tieN``, at most eight pins each). A free
flop is held in reset and joins no scan chain or clock tree. The spares are
placed after global placement and count in a row of their own in the
cell-count report, which also gives the spares in use and left by kind.
Since the clock pins of free spare flops are tied, the timer reports them as
unclocked: the read-back of the hand-off SDC passes that warning only when
its pins are exactly the clock pins of the free spare flops of the level,
and the scan-shift check leaves free spare flops out of its chain count.
Section 18.3 says how a spare is put to use, and how the checks tell it
from a free one.

17.6 Outline, utilization and power
-----------------------------------

The revision keeps release 1.0's outline: partition die 1080.00 by 725.76
um, top die 1861.44 by 3008.88 um. The partition's cells fill 52.8% of its
rows before timing repair, against 56% in release 1.0, and the floorplan
check holds the outline and reports the utilization.

Power is judged while imaging: over the workload's sustained phase, from
699 to 847 us of the workload run, 2 us inside the two reads of
PLANE_COUNT. Release 1.1 measured over the same window gives the baseline
below, and each revision figure must be at least 30% lower.

=============================================  ===========  ============
Figure                                         Release 1.1  Goal
=============================================  ===========  ============
lane_slice power                               26.42 mW     <= 18.49 mW
block power, each partition at its own run     156.16 mW    <= 109.30 mW
the top's own power (block less its macros)    49.46 mW     <= 34.62 mW
=============================================  ===========  ============

17.7 Equivalence with release 1.1
---------------------------------

``make lp-rtl-equivalence`` compares the revision's RTL with release 1.1's,
unit by unit and with the partition flat, with every clock gate taken as an
enable: each gated register moves to the gate's clock and holds its value
unless the gate's enable or test enable is set at the edge. Registers are
paired by name. A unit that pairing leaves unproven is checked again from
reset as a miter, without pairing. A level is proved when its flat job
passes, or when its units job (every unit a box, so the logic between
them) and every unit job pass.

The registers of section 17.2 that now hold their value while their gate is
closed differ from release 1.1 in cycles in which nothing reads them. For
those the unit's job names conditions, and the unit is proved by induction
over every output and every register pair at once, each named point
compared only while its condition holds: a base case of two cycles from
reset, and a step from any state in which all the assertions hold. In the
step the revision's logic reads the reference's registers wherever the
hypotheses make them equal, so that the two sides share their unchanged
logic; the step is taken once for each combination of the conditions'
values and proves each assertion on its own. The accumulator's induction
also carries two invariants of the reference, that a slot update comes with
a valid stage 3 and a slot fill with a valid read word. Each condition is
matched where the value goes:

.. table::

   ===================  ==============================  ==================  =====================================
   Unit                 Compared only while             Points              Matched by
   ===================  ==============================  ==================  =====================================
   feature_accumulator  stage_2_valid                   stage 2 fields      read only behind the stage's valid
   feature_accumulator  stage_3_valid                   stage 3 fields,     read only behind the stage's valid
                                                        operand and loser
                                                        selects
   feature_accumulator  read_valid_2                    read_data           read only into a slot that fills
   feature_accumulator  record_valid                    output record_data  record_output is proved equal with
                                                                            record_data a free value of the
                                                                            revision's own while record_valid
                                                                            is low
   register_port        host_req, request or cfg_ack    outputs             register_file is proved equal with
                                                        request_write,      them free while its request_synced
                                                        request_addr,       is low; the link across the crossing
                                                        request_wdata       is argued, below
   label_allocator      input free_mask assumed zero    (assumption)        the labeler is proved to drive
                        while free_mask_idle                                free_mask zero whenever it drives
                                                                            free_mask_idle high, from any state
   ===================  ==============================  ==================  =====================================

The run arbiter's run_empty input, tied low at the top (section 17.3), is
read by neither release's run arbiter outside its assertions, which the
units job checks on both trees before it leaves that input out.

One link is argued and not proved: register_file copies the request fields
in IDLE while request_synced is high, two core_clk flops after request, and
register_port holds them equal from the cfg_clk edge that first samples
cfg_req until cfg_ack falls, which waits for the core's acknowledge to fall.
A proof would need both clocks and each reset alone in one model. The
locked testbench's register accesses and its resets test (each reset alone
in mid-traffic) stand in, and the run's summary keeps the top open.

18 Release 2.1, a lane leaving a plane
======================================

Release 2.1 changes one rule of the top: a plane that loses a lane before
the lane's end-of-row record is taken is lossy. The partition, every port,
clock, limit and the outline stay as in release 2.0, and the top keeps
release 2.0's partition views. The change is built as ECO 2 of release
2.0's routed top and signed off as ``volume_assembler_eco2``. It was
planned as a metal-only ECO on the top's spare cells, and is a functional
one, with new cells, for the reasons given in section 18.3. Its RTL, model and test changes are the patches
in ``eco/volume_assembler_eco2/``, applied in name order after
``revision/lp/``.

18.1 Rule
---------

The rule is judged in the run arbiter, which keeps the planes. A lane takes
part in a plane when it is in the set of lanes started with it. Such a lane
leaves the plane when it is disabled before the arbiter has taken its
end-of-row record for that plane, whether the record was still in the
partition or queued in the arbiter. A plane that a lane leaves is lossy, and
the flag reaches objects as for every lossy plane (section 5). A disable
after the arbiter took the lane's end-of-row record, or between planes,
marks nothing.

The arbiter applies the rule to the current plane and to every queued plane
at once, since a queued plane has had no record taken yet, and to a plane
pushed in the cycle of the leave. A start decided up to three cycles before
the partition's enable falls still lists the lane, which then ignores it
and never sends that row, so such a plane is left too. A lane that leaves a
plane stays out of it, and out of every other plane it was started in,
also when it is enabled again while those planes are open or queued.
Its records after the realign therefore count only for planes started
later, and the planes that it left still end on the remaining lanes. When
the lane that leaves is the last one that the plane waits for, the plane
ends in the same cycle, and its plane-end item already carries the flag.

Release 2.0 and earlier took a plane's lanes as those started with it and
still enabled. A lane disabled within a plane dropped out of it without
marking it, and a lane enabled again before the plane ended rejoined it, so
that its next end-of-row record after the realign was taken for that plane.
From then on the lane's records counted one plane early, its runs of plane
n being issued with the other lanes' plane n − 1, until the next disable or
core reset.

18.2 Window
-----------

A disable reaches the partition and the arbiter on different cycles, so a
disable close to a lane's end-of-row record can go either way. Cycles are
counted at core_clk. Let D be the cycle in which the partition's
lane_enabled output falls, and R the cycle in which the partition shows the
lane's end-of-row record for the plane at its run port (run_valid and
run_last high). The partition's enable register falls one cycle before D
and stops run_valid from D on. The arbiter sees the fall in D + 1 through
the aligner's register, or in D + 2 when a start is decided in D, since in
that cycle the register holds the aligner's captured set. A record shown in
R is taken by the arbiter no earlier than R + 2 and only while it sees the
lane enabled. The outcomes are listed below, with W the cycles that the
record waits in the arbiter's lane queue beyond those two.

========================================== =====================================
Condition                                  Outcome
========================================== =====================================
R >= D − 1, or the record is never shown   the plane is lossy, but for R = D − 1
                                           with a start decided in D and W = 0
R <= D − 2 − W                             the plane is not lossy
D − 2 − W < R <= D − 2                     either, decided by the lane queue
========================================== =====================================

W counts every cycle from the record's entry in the lane queue to its take:
runs of the lane ahead of it, cycles in which the labeler takes no item
(closes, walks over several entries, seam unions, the two-cycle plane end)
and the time that an earlier plane stays open. With a current plane whose
items are taken as they are offered, three runs ahead of the record are
each granted within four cycles, so W is at most 12. Otherwise W has no
fixed bound, and the window widens with it.

From the host's side, D follows the LANE_CTRL write through the register
port's synchronizer, the top's request to the lane and the lane's own
register (section 8, and the interface specification, section 5). In
simulation D came 17 or 18 core cycles after the host raised cfg_req for
the write, 13 to 15 after the cfg_clk edge that sampled it. A lane sends
its end-of-row record for plane P at a + 5 after line P + 1 starts for a
partial row, and at a + 88 or a + 89 for a full row with run_ready high. A row
whose runs wait for the labeler ends later, and may end after the next start:
in simulation by a + 257 with 64 runs a lane two to a word from column 0, by
a + 244 at 131 labels a plane, and by a + 89 of the next line with 64 runs a
lane from column 128. A row whose runs are held ends when the top takes its
records (sections 3.2 and 3.3). A host can
therefore place a disable well away from a row end only with knowledge of the
line timing.

18.3 ECO
--------

ECO 2 starts from release 2.0's final top database. The logic difference
between the synthesized netlist of the patched RTL and release 2.0's
netlist is found by simulating both with the same random values on every
register, macro and port, which match by name. A changed register input
that is one gate of its present net and another net of the layout takes
that gate. Otherwise the smallest set of the new netlist's gates that
rebuilds the changed registers' inputs from nets that the layout already
has is copied. The change adds four registers (plane_left), changes the
inputs of the sixteen lane bits of the plane queue and of the lossy bit of
the two output entries, and needs 70 gates.

Release 2.1 was planned as a metal-only ECO on the spare cells of section
17.5, and is built as a functional one, with new cells in free sites as
ECO 1 was, so it needs new base-layer masks. Mapped onto the spare kinds,
the patch needs 87 cells, and the groups within 350 um of the run arbiter
hold 54. Its cells then stand 150 to 1,000 um apart and drive those wires
from the smallest cells, and existing nets of the arbiter drive the
patch's wires too. Five placements of the patch on the spares missed
setup by 2.8 to 4.2 ns (runs/volume_assembler_eco2.rst). In the functional
form each new cell stands in the free site nearest to the nets it joins.
A layout net whose driver has less than 1.0 ns of setup slack reaches the
patch through a new buffer beside that driver, and a net that the patch
would take over the fanout limit of 8 gives its patch loads and its
nearest load to a new buffer. No cell of release 2.0 is moved, resized or
removed, only fill cells give way, and the changed nets are routed again
on Metal2 and Metal3 as far as the router keeps them there.

A spare cell is put to use as follows. A spare gate loses its tie
connections and takes the nets of the mapped gate. NAND, NOR and the
inverter also fit an AOI or OAI cell, and an AND, an AND with one input
inverted or an OR fit the multiplexer, with the unused inputs left on the
tie net. A spare flop put to use takes the clock leaf of the register bank
that its RTL register belongs to, gated or not, and the reset of that
register. It joins the top's scan chain of a flop on that clock leaf by
metal: that flop's output drives its scan input, it drives the scan input
that the flop drove, and its scan enable is a leaf of the scan enable's
tree. Spare cells keep their names, and spare cells left free keep their
inputs on their tie cells (section 17.5). The project's checks tell a spare
in use from a free one by its connections: a clock pin or an input off the
tie cells.
