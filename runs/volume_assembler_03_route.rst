.. ===========================================================================
.. volume_assembler_03_route.rst : runs va-06 to va-09, routed top
.. ===========================================================================

==============================================
Runs va-06 to va-09: routed top and its timing
==============================================

1. Flow
=======

Each of these runs took the top from synthesis to GDS with ``make
volume_assembler-gds``, on the routed views of lane_slice (LEF, Liberty at
three corners, GDS). Detailed routing, the two ECO passes (functional and
scan shift) and the final checks each reported no rule marker, no antenna
violation and no wiring fault. The GDS holds the four partition placements
from the partition's own GDS. The lines below are those of run va-09.

::

   ROUTE: 0 rule markers, 0 antenna violations, 0 wiring faults
   ECO (func): 0 rule markers, 0 antenna violations, 0 wiring faults
   ECO (shift): 0 rule markers, 0 antenna violations, 0 wiring faults
   FINAL: 0 rule markers, 0 antenna violations, 0 wiring faults
   GDS: build/volume_assembler/6_final.gds, top cell volume_assembler, 84 cell masters, 54 layers

2. Sign-off timing
==================

``signoff run signoff/volume_assembler.toml --only slack,electrical`` was
run on the final layout of each run. Run va-06 failed both groups, with the
lines below.

::

   fail setup/func/slow_1p08V_125C: -0.25947 ns (at least 0), u_label_allocator.free_map[84]$_DFF_PP1_/Q
        to u_label_allocator.free_map[119]$_DFF_PP1_/D; 141 of 13420 endpoints miss, by 8.3 ns in all
   fail recovery/shift/slow_1p08V_125C: -0.033945 ns (at least 0), core_rst_n to
        u_feature_accumulator.read_data[44]$_DFFE_PP0P_/RESET_B; 13 of 6456 endpoints miss
   fail slew/func/slow_1p08V_125C: 24 pins over; worst scan_out[13] 2.528 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_lane3/scan_out[1] 390.6 fF (at most 300)
   fail port_buffers: 100 ports meet logic with no buffer or pad between: lane_data0[0], ...

The flow had left every port wired straight to a partition pin without a
buffer of the top's, because the lane inputs had no rows near their pins.
The partitions' scan chains therefore ran unbuffered from the north edge
down to each partition, up to 2.5 mm. Run va-07 buffers every port and
gives the lane inputs a column of rows west of the partitions, and
electrical passed from then on.

Sign-off extracts the slow corner with more resistance than the flow's
rules. Run va-08 still missed setup by 0.14 ns on the buffered scan wires
(``scan_in[10]`` to ``u_lane2/scan_in[2]``, 5 endpoints), where the flow
read +0.015 ns, and recovery in scan shift by 0.04 ns, where the raw reset
reaches about 6,000 registers through a chain of some 25 repair buffers
against its 6.0 ns bound. Run va-09 repairs setup in the ECO stage with a
margin of 0.15 ns, and of 0.3 ns in the shift pass, which took 869 buffers
and 709 resized cells. Both groups then passed.

::

   PASS  electrical   19 of 19 items passed, 82 s
   PASS  slack        45 of 45 items passed, 82 s
   figures: period_ns=7.518 setup_slack_ns=0.13064 hold_slack_ns=0.14501

3. Results
==========

The table below gives the figures of each run, setup at the slow corner
and hold at the fast one, from sign-off where it ran and from the flow's
final report otherwise. Area counts the top's standard cells without fill.

.. table::

   =====  ==========  ===========  ===========  ========  ==========
   Run    Flow WNS    Sign-off     Sign-off     Overflow  Area um2
                      setup        hold
   =====  ==========  ===========  ===========  ========  ==========
   va-06  +0.008      -0.259       +0.107       0         774,533
   va-07  +0.028      n/a          n/a          2         771,387
   va-08  +0.015      -0.138       +0.149       0         770,663
   va-09  +0.081      +0.131       +0.145       0         780,602
   =====  ==========  ===========  ===========  ========  ==========

The stages of run va-09 in the flow's own reports are given below, func
mode, on estimated wires up to global routing and extracted wires after.

.. table::

   ===============  ========  ========  ========  ==========
   Stage            WNS ns    TNS ns    Hold ns   Area um2
   ===============  ========  ========  ========  ==========
   placement        -1.009    -45.66    -0.216    742,171
   clock tree       +0.536    0.000     +0.100    762,322
   global route     +0.293    0.000     +0.101    762,875
   detailed route   -0.265    -7.345    +0.103    762,875
   ECO              +0.231    0.000     +0.136    775,520
   final            +0.081    0.000     +0.136    780,602
   ===============  ========  ========  ========  ==========

Shift mode in the final layout gives +0.341 ns of setup at slow and
+0.136 ns of hold at fast in the flow's report.

4. Not checked
==============

The whole sign-off was not run on this layout, so DRC and LVS by the kit's
decks, the kit's antenna deck, power and IR drop are not judged here. The
top is timed by the partition's Liberty view. The flat timing of both
levels was run for the clock tree only (``volume_assembler_02_clocks``).
