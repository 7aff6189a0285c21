.. ===========================================================================
.. volume_assembler_04_signoff.rst : runs va-09 to va-11, top sign-off
.. ===========================================================================

============================================
Runs va-09 to va-11: sign-off of the top
============================================

1. Layout checks of run va-09
=============================

The layout groups of sign-off were run first on the layout of run va-09
(``signoff run signoff/volume_assembler.toml --only
placement,macros,grid,routing,antenna,drc,lvs,structure,crossings``). All
but LVS passed, the kit's DRC deck with its extra rules included (862
rules, no marker, 21 minutes). LVS found 17 shorts between nets of the
top, each with a wire near the east edge of a partition.

::

   PASS  routing      6 of 6 items passed, 334 s
   FAIL  lvs          12 of 13 items passed, 552 s
         fail shorts: 17 shorts: net7763 [_37014_/A (1196.88, 2148.93)] with _00546_
         [u_lane3/run_end[2] (568.80, 400.68)], _00336_ [_38165_/A2 (1160.64, 2678.13)]
         with net10445 [load_slew10752/X (1160.16, 2799.09)], ...
   PASS  drc          3 of 3 items passed, 1284 s

2. Cause and fix
================

The partition's abstract closed Metal1 to Metal5 over the whole partition
but for a strip 1.5 um deep along each edge that holds pins, so the top's
router saw every Metal3 track of those strips as free. The partition's own
router leaves a short jog of Metal3 beside most of its edge pins, inside
that strip. In u_lane0 the wire of ``reg_rdata[20]`` left its pin through
the strip down to the next track, and there met the jog of
``reg_wdata[22]``, 0.84 um below. The router's own check passed, since the
jog is not in the abstract, and only the GDS showed the short.

``flow/views.tcl`` now closes each strip but for the pin itself and the
layer's spacing round it, so that a wire from above can reach a pin only
along the pin's own track. It stops with an error where metal of another
net lies in such an opening. The abstract's pins and the Liberty views are
unchanged, and so is the partition's layout. The top was then built again
from synthesis on the new abstract (run va-10). The same layout groups,
with slack and electrical, then passed on it.

::

   PASS  routing      6 of 6 items passed, 235 s
   PASS  lvs          13 of 13 items passed, 468 s
   PASS  slack        45 of 45 items passed, 123 s
   PASS  electrical   19 of 19 items passed, 122 s
   figures: wire_length_um=3.2987e+06 period_ns=7.518 setup_slack_ns=0.004132 hold_slack_ns=0.1531

The table below compares the two layouts.

.. table::

   ============================  ===========  ===========
   Figure                        va-09        va-10
   ============================  ===========  ===========
   LVS shorts                    17           0
   sign-off setup slack (ns)     +0.131       +0.004
   sign-off hold slack (ns)      +0.145       +0.153
   global-route overflow         0            3
   router markers                0            0
   wire length (um)              3,271,705    3,298,700
   ============================  ===========  ===========

3. Whole sign-off
=================

The whole sign-off (``signoff run signoff/volume_assembler.toml``, as
``make signoff-volume_assembler`` runs it, with ``--record``) ran after
the partition's own whole run had ended OPEN on the same GDS and RTL. The
kit's decks take most of it on a die of 5.6 mm2, so the configuration
sets a patience of 2. The first run, on run va-10, failed three checks.

::

   FAIL  rtl          4 of 6 items passed, 830 s
         fail registers: 26 of 6455 registers' next states differ from the RTL:
         u_merge_table.chain_active, u_merge_table.node[0], ...
         fail macros: 8 of 1324 macro inputs differ from the RTL: u_merge.u_mem/A_ADDR[0], ...
   FAIL  gatesim      0 of 14 items passed, 910 s
         fail synth/test=workload: fails from seed1: %Error: shear_writer.sv:150:
         Assertion failed in volume_assembler_tb.dut.u_u_lane3.u_shear_writer
   FAIL  ir           0 of 2 items passed, 1053 s
         fail drop/VDD: 2.2437 % (at most 1.5), 26.9 mV at u_lane0 (558.6, 2638.44)
   SIGNOFF FAIL volume_assembler (not signed off): 26 passed; failed: gatesim, rtl, ir; open: levels

The static drop lay at the centre of u_lane0. The grid script draws the
TopMetal1 straps on through the partition column by hand, but only the
generator's straps were supply pins, and of those only short pieces at the
south edge reach the column. Sign-off therefore fed the straps over all
four partitions from the south edge alone, 2.6 mm from u_lane0. The straps
over the column are now pins as well (run va-11). Placement and wiring are
unchanged, so timing, DRC and LVS are those of run va-10.

The registers that the RTL check flagged keep their names in the netlist,
and the equivalence checker proves the synthesized netlist sequentially
equal to the RTL, with the macros and partitions compared at their pins.
Synthesis simplifies the merge table's request queue and lookup loop
against states that reset never reaches, which a comparison register by
register does not allow. The module is listed under ``[[retimed]]``, so
that what it feeds rests on the check's random runs.

The gate-level runs start from a random state. With the testbench's
present power-on sequence, which drives every reset high and then low
before the first clock edge, all 14 runs pass. The second whole run, on
run va-11, ended OPEN, with the partition's own open items as the only
ones left.

::

   PASS  rtl          7 of 7 items passed, 840 s
         note: not a full proof: 30 of 20788 compare points rest on 20000 random cycles
   PASS  gatesim      14 of 14 items passed, 728 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  drc          3 of 3 items passed, 1457 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail lane_slice: build/signoff/lane_slice/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN volume_assembler (not signed off): 29 passed; open: levels

The timing figures of the second run are given below. Slack is the worst
over all paths of the mode at that corner, with the partition timed by its
Liberty views. No path fails, so the total negative slack is zero.

.. table::

   ==========================  ============  ============  ============
   Figure                      slow          typical       fast
   ==========================  ============  ============  ============
   setup slack, func (ns)      +0.004        +1.710        +2.314
   hold slack, func (ns)       +0.422        +0.254        +0.153
   setup slack, shift (ns)     +0.659        +2.742        +3.949
   hold slack, shift (ns)      +0.422        +0.254        +0.153
   core_clk arrival (ns)       2.618         1.634         1.091
   ==========================  ============  ============  ============

The worst setup path at the slow corner runs inside the lane aligner,
from ``u_lane_aligner.lanes_enabled[0]``. The layout and power figures
follow. Power and static drop come from the testbench's workload at the
typical corner, with each partition at the 14.85 mW of its own run.

.. table::

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   synthesized cells               39,057 (36,982 logic)
   placed cells, without fill      46,952
   registers                       6,456
   cells of all levels             87,030
   die                             1861.44 x 3008.88 um
   core                            1851.84 x 2993.76 um
   standard-cell area              776,632 um2
   macro area                      3,478,142 um2
   utilization, all over core      76.7 %
   wire length                     3,298,721 um
   router markers                  0
   DRC markers (main and extra)    0
   LVS                             clean, 13 of 13 items
   clock slew, worst               70.0 ps
   power, workload, typical        108.06 mW
   static drop, worst rail         1.74 mV (0.145 %), VDD
   ==============================  ======================

The figures of this run are recorded in ``runs/signoff.csv``.

4. Project checks
=================

The checks of the project ran on the final layouts of both levels, with
the extracted parasitics of each (``make check-flat-timing
check-clock-tree check-gray-bus check-topmetal2 check-scan-shift``).

.. table::

   ==================  =======  ==============================================
   Check               Result   Figures
   ==================  =======  ==============================================
   check-flat-timing   FAIL     shift slow: setup -0.655 ns flat, +0.810 ns on
                                the partition's view
   check-clock-tree    PASS     core_clk slow 2.732 ns, skew 0.493 ns; fast
                                1.227 ns, skew 0.209 ns
   check-gray-bus      PASS     spread at most 0.088 ns (slow), limit 1.0
   check-topmetal2     PASS     no TopMetal2 at either level
   check-scan-shift    PASS     20 chains, 18,208 scan flops
   ==================  =======  ==============================================

Flat timing passes in func mode at both corners (setup +0.194 ns, hold
+0.139 ns at fast) and fails in scan shift at the slow corner. The failing
paths run from the raw ``core_rst_n`` to the reset pins of the partitions'
deskew entries, against the 6.0 ns bound of the shift constraints. Both
levels hold that path to the whole 6.0 ns from their own port. The
partition spends 5.27 ns of it behind its input buffer, through a chain of
13 slew-repair buffers and two gates, and the top spends 1.07 ns from its
port up to and through that input buffer of u_lane3.

::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_lane3/u_deskew_fifo.entries[29][13]$_DFFE_PP0P_
      0.548 ^ load_slew2190/X (sg13g2_buf_16)
      1.068 ^ u_lane3/input563/X (sg13g2_buf_1)
      6.338 ^ u_lane3/u_deskew_fifo.entries[29][13]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
      6.000   max_delay
     -0.655   slack (VIOLATED)

The top's view of the partition does not carry the bound through it, so
sign-off at the top passes the same path. The partition's share of the
bound must shrink to about 4.9 ns, with a buffer tree for the raw reset in
place of the repair chain, and its views must then be written again.

5. Not checked
==============

The kit's density rules were not run. A stricter copy of the kit's antenna
deck, which grants no exemption for a driver that only a higher metal
joins, found no marker in the GDS of run va-10, whose wiring run va-11
keeps. The top is timed by the partition's Liberty views, and the flat
timing above is the only check across both levels. The flow's
``volume_assembler-equivalence`` target stops at the top, where the netlist
writer refuses the scan output ports, so the equivalence proof of the
synthesized netlist named in section 3 was run outside make.
