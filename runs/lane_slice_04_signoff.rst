.. ===========================================================================
.. lane_slice_04_signoff.rst : runs ls-06 and ls-07, sign-off of lane_slice
.. ===========================================================================

=============================================
Runs ls-06 and ls-07: sign-off of lane_slice
=============================================

1. Verdict
==========

Run ls-06 was the whole sign-off run (``make lane_slice-signoff``) on the
final layout of ls-05. Every check of the layout, its timing, its netlist
and its decks passed. The testbench stopped in every run at 827 ns, where
``cfg_rdata`` changed before the next ``cfg_ack`` at the top's register
port, so bench, coverage, mutants, gate simulation, power and static drop
had nothing to judge.

The RTL was then changed at the register port and in the table access of
the lane (``column_correction``, ``pixel_unpack``). Run ls-07 took the
changed netlist (13,552 cells) through the same flow, with the same
outline, and ran the whole sign-off on it. It ended OPEN: bench, coverage,
power and static drop now pass with the rest, and two checks that rest on
the top's testbench stay open in ``signoff/pending``. The partition is
therefore not signed off. The run's main figures are recorded in
``runs/signoff.csv``. The summary of ls-07 is given below.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  bench        11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  gatesim      0 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       30 of 30 items passed
   SIGNOFF OPEN lane_slice (not signed off): 27 passed; open: mutants, gatesim

2. Figures
==========

The table below gives the timing figures of ls-07. Slack is the worst over
all paths of the mode at that corner, with 5 % derates and the parasitics
that sign-off extracts (capacitance times 1.12 at slow and 0.88 at fast).
No path fails, so the total negative slack is zero throughout. Clock
arrival is the mean at the registers.

.. table::

   ==========================  ============  ============  ============
   Figure                      slow          typical       fast
   ==========================  ============  ============  ============
   setup slack, func (ns)      +0.976        +1.701        +1.940
   hold slack, func (ns)       +0.334        +0.198        +0.111
   setup slack, shift (ns)     +2.527        +3.893        +4.681
   hold slack, shift (ns)      +0.334        +0.194        +0.109
   core_clk arrival (ns)       1.304         0.807         0.521
   lane_clk arrival (ns)       1.123         0.700         0.462
   ==========================  ============  ============  ============

The worst setup path runs from the deskew FIFO's read index to the pixel
register of the unpacker, from the sign-off report of the func mode at the
slow corner.

::

   Startpoint: u_deskew_fifo.read_index[4]$_DFFE_PP0P_
   Endpoint: u_pixel_unpack.pixel[8]$_DFFE_PP0P_
     1.3499 ^ u_deskew_fifo.read_index[4]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     7.2710 v u_pixel_unpack.pixel[8]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
     8.2471   data required time
     0.9761   slack (MET)

The layout and power figures are listed below. Power and static drop come
from the testbench's workload on the final netlist at the typical corner.

.. table::

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   synthesized cells               13,552 (12,567 logic)
   placed cells, without fill      16,390
   registers                       2,938
   die                             1081.44 x 725.76 um
   core                            1071.84 x 710.64 um
   standard-cell area              305,191 um2
   macro area                      235,850 um2
   utilization, cells over rows    56.0 % placed, 62.7 % final
   utilization, all over core      71.0 %
   wire length                     863,606 um
   router markers                  0
   DRC markers (main and extra)    0
   LVS                             clean, 11 of 11 items
   clock slew, worst               69.4 ps
   power, workload, typical        22.25 mW
   static drop, worst rail         0.53 mV (0.044 %)
   ==============================  ======================

3. Open items
=============

Both open checks rest on the top's testbench and lie outside the
partition. The mutant check runs the workload on the RTL as Yosys reads
it, and there a record that the model does not hold leaves at 865,167 ns.
The gate-level runs start from a random state, and the assertion at
``labeler.sv:817`` in the top's labeler fails 4 ns after the start, in
every run.

Decap cells were not placed. The kit's Liberty gives them no capacitance,
so there is no figure to size them by, and the static drop of 0.044 %
leaves a wide margin to the partition's share of 1.5 %.
