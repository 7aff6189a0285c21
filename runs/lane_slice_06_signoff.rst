.. ===========================================================================
.. lane_slice_06_signoff.rst : run ls-09, sign-off of the handed-off layout
.. ===========================================================================

================================================
Run ls-09: sign-off of the handed-off lane_slice
================================================

1. Verdict
==========

Run ls-09 took the RTL with the clock-gated entry arrays (13,500
synthesized cells) through the whole flow, with the shift pass of the ECO
stage, and ran the whole sign-off (``make lane_slice-signoff``) on it. The
run ended OPEN: 26 checks passed, and the two that rest on the top's
testbench stand in ``signoff/pending``. The partition is therefore not
signed off. The run's main figures are recorded in ``runs/signoff.csv``.
The summary of the run is given below.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  gatesim      0 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN lane_slice (not signed off): 26 passed; open: mutants, gatesim

2. Figures
==========

The table below gives the timing figures. Slack is the worst over all
paths of the mode at that corner, with 5 % derates and the parasitics that
sign-off extracts (capacitance times 1.12 at slow and 0.88 at fast). No
path fails, so the total negative slack is zero throughout. Clock arrival
is the mean at the registers.

.. table::

   ==========================  ============  ============  ============
   Figure                      slow          typical       fast
   ==========================  ============  ============  ============
   setup slack, func (ns)      +1.050        +1.605        +1.914
   hold slack, func (ns)       +0.375        +0.242        +0.149
   setup slack, shift (ns)     +0.162        +2.404        +3.715
   hold slack, shift (ns)      +0.390        +0.242        +0.149
   core_clk arrival (ns)       1.442         0.895         0.584
   lane_clk arrival (ns)       1.108         0.697         0.465
   ==========================  ============  ============  ============

The worst setup path of all is the raw reset in shift mode, against its
6.0 ns bound.

::

   Startpoint: core_rst_n (input port)
   Endpoint: u_deskew_fifo.entries[29][13]$_DFFE_PP0P_
     5.5212 ^ u_deskew_fifo.entries[29][13]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
     6.0000   max_delay
    -0.3173   library recovery time
     0.1615   slack (MET)

The layout and power figures are listed below. Power and static drop come
from the testbench's workload on the final netlist at the typical corner.

.. table::

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   synthesized cells               13,500 (12,512 logic)
   placed cells, without fill      16,581
   registers                       2,938
   die                             1080.00 x 725.76 um
   core                            1070.40 x 710.64 um
   standard-cell area              306,975 um2
   macro area                      235,850 um2
   utilization, cells over rows    56.0 % placed, 63.2 % final
   utilization, all over core      71.4 %
   wire length                     852,313 um
   router markers                  0
   DRC markers (main and extra)    0
   LVS                             clean, 11 of 11 items
   clock slew, worst               66.8 ps
   power, workload, typical        14.85 mW
   static drop, worst rail         0.50 mV (0.042 %)
   ==============================  ======================

3. Open items
=============

Both open checks rest on the top's testbench. The testbench catches 23 of
30 mutants (76.7 % against 85 %), and among the survivors are a tag bit of
the lane's ``align_tag`` held at 0 and the test-mode select of a reset
synchronizer held at 1. The gate-level runs start from a random state,
and the assertion at ``labeler.sv:817`` in the top's labeler fails 4 ns
after the start, in every run.

Decap cells were not placed. The kit's Liberty gives them no capacitance,
so there is no figure to size them by, and the static drop of 0.042 %
leaves a wide margin to the partition's share of 1.5 %.
