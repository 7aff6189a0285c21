.. ===========================================================================
.. table.rst : layout runs and their results
.. ===========================================================================

====
Runs
====

1. lane_slice
=============

Every run below starts from a netlist synthesized with DESKEW_DEPTH = 64
and 2,938 registers: 13,519 cells up to ls-06, 13,552 cells in ls-07 after
the register port and table access changes of the RTL, and 13,500 cells
from ls-08 on, with the entry arrays behind clock gates. Slack is the worst over both modes and the
slow and fast corners, from sign-off where the run reached it and from the
flow's own report otherwise. Cell area counts standard cells without fill,
in a core of 1071.84 by 710.64 um (1070.40 by 710.64 um from ls-08 on). DRC counts the router's markers and the
kit's KLayout deck where it ran.

.. table::

   =====  =============================  ==================  ======  ======  =======  ========  ===  ========
   Run    Record                         Stage reached       WNS ns  TNS ns  Hold ns  Overflow  DRC  Area um2
   =====  =============================  ==================  ======  ======  =======  ========  ===  ========
   ls-01  ``lane_slice_01_grid.rst``     power grid, failed  n/a     n/a     n/a      n/a       n/a  n/a
   ls-02  ``lane_slice_02_clocks.rst``   clock tree          +1.286  0.000   +0.101   n/a       n/a  302,918
   ls-03  ``lane_slice_02_clocks.rst``   clock tree          +1.240  0.000   +0.100   n/a       n/a  304,444
   ls-04  ``lane_slice_03_route.rst``    GDS, sign-off       +0.823  0.000   +0.099   0         0    306,572
   ls-05  ``lane_slice_03_route.rst``    GDS, sign-off       +0.823  0.000   +0.099   0         0    306,752
   ls-06  ``lane_slice_04_signoff.rst``  full sign-off       +0.823  0.000   +0.099   0         0    306,752
   ls-07  ``lane_slice_04_signoff.rst``  full sign-off       +0.976  0.000   +0.109   0         0    305,191
   ls-08  ``lane_slice_05_shift.rst``    GDS, shift failed   -0.163  -4.036  +0.073   0         0    305,217
   ls-09  ``lane_slice_06_signoff.rst``  full sign-off       +0.162  0.000   +0.149   0         0    306,975
   =====  =============================  ==================  ======  ======  =======  ========  ===  ========

Runs ls-02 and ls-03 differ only in the clock tree (ls-03 has the planned
offsets). Run ls-05 is ls-04 with slew and load margins in the ECO stage,
and ls-06 is the whole sign-off run on that layout. Run ls-07 is the same
flow and sign-off on the changed RTL. Run ls-08 took the clock-gated RTL
and missed the shift mode's reset bound, and ls-09 is the flow with the
shift pass of the ECO stage and its whole sign-off. The layout of ls-09 is
the one handed off.

2. Files
========

``lane_slice_routed.png`` is written by ``make lane_slice-routed-image``
from the final DEF, and ``signoff.csv`` by the sign-off command run with
``--record`` on the final layout.
