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
from ls-08 on, with the entry arrays behind clock gates (13,424 from ls-12 on). Slack is the worst over both modes and the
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
   ls-10  ``lane_slice_07_signoff.rst``  sign-off, PASS      +0.162  0.000   +0.149   0         0    306,975
   ls-11  ``lane_slice_08_reset.rst``    GDS, own checks     +0.999  0.000   +0.143   0         0    310,369
   ls-12  ``lane_slice_08_reset.rst``    sign-off, PASS      +0.922  0.000   +0.106   0         0    310,339
   ls-13  ``lane_slice_08_reset.rst``    sign-off, PASS      +0.920  0.000   +0.116   0         0    311,275
   ls-14  ``release_1_0.rst``            release, PASS       +0.920  0.000   +0.116   0         0    311,275
   ls-15  ``release_1_1.rst``            release, PASS       +0.920  0.000   +0.116   0         0    311,275
   =====  =============================  ==================  ======  ======  =======  ========  ===  ========

Runs ls-02 and ls-03 differ only in the clock tree (ls-03 has the planned
offsets). Run ls-05 is ls-04 with slew and load margins in the ECO stage,
and ls-06 is the whole sign-off run on that layout. Run ls-07 is the same
flow and sign-off on the changed RTL. Run ls-08 took the clock-gated RTL
and missed the shift mode's reset bound, and ls-09 is the flow with the
shift pass of the ECO stage and its whole sign-off. Run ls-10 is the whole
sign-off of ls-09 with the final testbench. From ls-11 on, the reset nets
are buffer trees and the resets have their shares by level and mode; ls-12
times the cells with the Liberty that sign-off reads and writes each view
on its corner's SPEF, with 13,424 cells, and ls-13 runs the ECO rounds at
sign-off's slow capacitance. Run ls-14 is release 1.0, built from a clean
checkout, and ls-15 the same layout built again byte for byte for release
1.1, whose top takes its views.

2. volume_assembler
===================

Runs va-01 and va-02 start from the netlist of 39,009 cells and stop at the
global routing estimate before the clock tree, and runs va-03 to va-05 go
through global routing. Runs va-06 to va-11 are the whole flow to GDS on the
netlist of 39,066 cells, with the routed partition's views. Slack is from
sign-off where it ran (its slack and electrical groups only up to va-09),
else from the flow's last report. Overflow is after the clock tree from
va-03 on. Cell area counts the top's standard cells without fill.

.. table::

   =====  ======================================  ==================  ======  ======  =======  ========  ===  ========
   Run    Record                                  Stage reached       WNS ns  TNS ns  Hold ns  Overflow  DRC  Area um2
   =====  ======================================  ==================  ======  ======  =======  ========  ===  ========
   va-01  ``volume_assembler_01_congestion.rst``  placement           -1.492  -290.8  -0.217   920       n/a  741,168
   va-02  ``volume_assembler_01_congestion.rst``  placement           -0.701  -223.8  -0.220   11        n/a  740,393
   va-03  ``volume_assembler_02_clocks.rst``      global route        +0.589  0.000   -0.016   820       n/a  762,834
   va-04  ``volume_assembler_01_congestion.rst``  global route        +0.719  0.000   +0.045   10        n/a  764,396
   va-05  ``volume_assembler_01_congestion.rst``  global route        +0.257  0.000   +0.072   9         n/a  766,731
   va-06  ``volume_assembler_03_route.rst``       GDS, timing checks  -0.259  -8.3    +0.107   0         0    774,533
   va-07  ``volume_assembler_03_route.rst``       GDS                 +0.028  0.000   +0.139   2         0    771,387
   va-08  ``volume_assembler_03_route.rst``       GDS, timing checks  -0.138  -0.37   +0.149   0         0    770,663
   va-09  ``volume_assembler_03_route.rst``       GDS, layout checks  +0.131  0.000   +0.145   0         0    780,602
   va-10  ``volume_assembler_04_signoff.rst``     sign-off, failed    +0.004  0.000   +0.153   3         0    776,632
   va-11  ``volume_assembler_04_signoff.rst``     full sign-off       +0.004  0.000   +0.153   3         0    776,632
   va-12  ``volume_assembler_05_signoff.rst``     full sign-off       +0.004  0.000   +0.153   3         0    776,632
   va-13  ``volume_assembler_06_overflow.rst``    GDS, own checks     +0.190  0.000   +0.139   0         0    779,403
   va-14  ``volume_assembler_07_setup.rst``       GDS                 +0.198  0.000   +0.144   0         0    812,846
   va-15  ``volume_assembler_07_setup.rst``       GDS, stopped        +0.168  0.000   +0.144   0         0    803,589
   va-16  ``volume_assembler_07_setup.rst``       GDS                 +0.191  0.000   +0.144   0         0    801,544
   va-17  ``volume_assembler_07_setup.rst``       sign-off, failed    -0.182  -0.398  +0.145   0         0    806,840
   va-18  ``volume_assembler_07_setup.rst``       sign-off, PASS      +0.195  0.000   +0.141   0         0    807,036
   va-19  ``release_1_0.rst``                     release, PASS       +0.195  0.000   +0.141   0         0    807,036
   va-20  ``volume_assembler_eco1.rst``           sign-off, failed    n/a     n/a     n/a      0         n/a  807,161
   va-21  ``volume_assembler_eco1.rst``           sign-off, PASS      +0.195  0.000   +0.141   0         0    807,165
   va-22  ``volume_assembler_eco1.rst``           timing sign-off     +0.195  0.000   +0.141   0         0    807,174
   va-23  ``release_1_1.rst``                     release, PASS       +0.195  0.000   +0.141   0         0    807,036
   va-24  ``volume_assembler_eco1.rst``           release, PASS       +0.195  0.000   +0.141   0         0    807,174
   va-25  ``lp_04_shift_views.rst``               shift views only    +0.195  0.000   +0.141   n/a       n/a  n/a
   va-26  ``lp_04_shift_views.rst``               shift views only    +0.195  0.000   +0.141   n/a       n/a  n/a
   =====  ======================================  ==================  ======  ======  =======  ========  ===  ========

Run va-09 passed sign-off's slack and electrical groups and the kit's DRC
deck, and failed LVS on wires of the top that touched the partition's pin
jogs. Run va-10 is the whole flow again from synthesis on the partition's
corrected abstract, and va-11 makes the supply straps over the partitions
pins of the top, with the same placement and wiring. DRC counts the
router's markers up to va-08 and the kit's deck, extra rules included,
from va-09 on. Run va-11 is the top's layout of the earlier release, and
va-12 its whole sign-off, which gives SIGNOFF PASS.

From va-13 on the top has the fixed outline, reset buffer trees and the
stream pins spread over their gap. Runs va-14 to va-16 take the top's RTL
restructured for its clock (39,803 and then 40,514 cells), va-15 to va-17
add a setup margin to the repair on the global routes, and va-18 runs the
ECO rounds at sign-off's slow capacitance on a top synthesized again
against the partition's final views (40,446 cells). Run va-19 is release
1.0, built from a clean checkout.

Runs va-20 to va-22 and va-24 are functional ECO 1 of release 1.1 on
va-19's final database, with the top's RTL patched and synthesized again
(40,370 cells); no start cell moves, and the area counts the patch's cells
less those it removes. Run va-20 failed sign-off on the testbench's old
model, a reset leaf over its fanout limit and the frozen check's
exceptions; its slack group passed, and the run was stopped before its
figures were written. Run va-21 passes, with the new register's reset on a
leaf 1.1 mm away, and va-22 splits a near reset leaf instead (timing,
electrical, clock, frozen and goal checks run). Release 1.1 is built from a
clean checkout: va-23 is release 1.0's top built again in it, byte for
byte, and va-24 the ECO. Runs va-25 and va-26 are sign-off's timing group
alone on the layouts of release 1.0 and ECO 1, with the shift mode timed on
the partition's shift views (``make shift-views-released``).

3. Release 2.0
==============

Runs ls2-01 to ls2-07 are the revision's partition (release 1.1's RTL with
the patches of ``revision/lp/``), 10,661 synthesized cells, spare cells
included in the placed count, in release 1.0's outline. Runs va2-01 to
va2-17 are the revision's top; va2-01 to va2-07 stop after placement
(``lp_01_placement.rst``). Slack is the worst over both modes and corners
from sign-off where it ran, else the flow's own func slow figure; placed is
before timing repair.

.. table::

   ======  ===========================  =====================  ========  ======  =======  ========  ===  ========
   Run     Record                       Stage reached          Placed    WNS ns  Hold ns  Overflow  DRC  Area um2
   ======  ===========================  =====================  ========  ======  =======  ========  ===  ========
   ls2-01  ``lp_03_signoff.rst``        sign-off, failed       +0.276    +0.972  +0.363   0         0    299,630
   ls2-02  ``lp_03_signoff.rst``        sign-off, record only  +0.276    +0.944  +0.131   0         0    299,630
   ls2-03  ``lp_03_signoff.rst``        sign-off, PASS         +0.276    +0.944  +0.131   0         0    299,630
   ls2-04  ``release_2_0.rst``          release, layout only   +0.276    n/a     n/a      0         0    299,630
   ls2-05  ``release_2_0.rst``          release, PASS          +0.276    +0.944  +0.131   0         0    299,630
   ls2-06  ``release_2_0.rst``          release, PASS          +0.276    +0.944  +0.131   0         0    299,630
   ls2-07  ``release_2_0.rst``          release, PASS          +0.561    +1.004  +0.127   0         0    298,605
   va2-01  ``lp_01_placement.rst``      placement              -0.614    n/a     n/a      n/a       n/a  n/a
   va2-02  ``lp_01_placement.rst``      placement              -0.614    n/a     n/a      n/a       n/a  n/a
   va2-03  ``lp_01_placement.rst``      placement              +0.244    n/a     n/a      n/a       n/a  n/a
   va2-04  ``lp_01_placement.rst``      placement              -0.240    n/a     n/a      n/a       n/a  n/a
   va2-05  ``lp_01_placement.rst``      GDS                    -0.571    +0.272  n/a      0         0    n/a
   va2-06  ``lp_01_placement.rst``      placement              +0.320    n/a     n/a      n/a       n/a  n/a
   va2-07  ``lp_01_placement.rst``      placement              +0.042    n/a     n/a      n/a       n/a  n/a
   va2-08  ``lp_02_clock_gates.rst``    GDS, checks failed     +0.320    +0.221  n/a      0         0    n/a
   va2-09  ``lp_02_clock_gates.rst``    GDS, checks            +0.320    +0.515  n/a      0         0    n/a
   va2-10  ``lp_03_signoff.rst``        sign-off, failed       +0.320    +0.490  n/a      0         0    n/a
   va2-11  ``lp_03_signoff.rst``        sign-off               +0.320    +0.260  +0.119   0         0    928,303
   va2-12  ``release_2_0.rst``          release, layout only   +0.320    n/a     n/a      0         0    928,303
   va2-13  ``release_2_0.rst``          release, mutants open  +0.320    +0.260  +0.119   0         0    928,303
   va2-14  ``lp_04_shift_views.rst``    shift views, trial     +0.320    +0.260  +0.090   n/a       n/a  n/a
   va2-15  ``lp_04_shift_views.rst``    shift views only       +0.320    +0.260  +0.119   n/a       n/a  n/a
   va2-16  ``release_2_0.rst``          release, mutants open  +0.320    +0.260  +0.119   0         0    928,303
   va2-17  ``release_2_0.rst``          release, PASS          +0.465    +0.373  +0.122   0         0    905,983
   ======  ===========================  =====================  ========  ======  =======  ========  ===  ========

Run ls2-01 named its spare cells' tie nets as their cells, which netlist
readers refuse, and ls2-02 had no top RTL yet for its testbench at first;
ls2-03 adds the port defaults of patch 05 and is recorded. Run va2-08
missed the block's clock skew, va2-09 splits and advances the gates, va2-10
adds the scan-enable slew repair and failed the port skew in shift, and
va2-11 advances the cfg clock mux's test clock. Runs ls2-04 and va2-12 are
release 2.0's levels built again from a clean checkout by ``make signoff``,
byte for byte those of ls2-03 and va2-11; their sign-off runs did not end
before the session stopped. Runs ls2-05 and va2-13 are the same layouts
built again by ``make signoff`` from a clean checkout of ``909640c`` and
signed off there, with ``--record``: ls2-05 passes, also at the release
bars, and va2-13 is open on its mutant score alone. Runs va2-14 and
va2-15 are sign-off's timing group alone on that layout with the shift mode
on the partition's shift views: va2-14 a trial whose shift corners read
the kit's cell Liberty, va2-15 as committed. Runs ls2-06 and va2-16 are the
same layouts built again by ``make signoff`` from a clean checkout of
``edb5de4`` and signed off there, with ``--record``, the top with shift on
the shift views: ls2-06 passes, and va2-16 is open on its mutant score
alone. Runs ls2-07 and va2-17 are the levels built again with the clock-path
slew limit, the trees built to meet it and the spare groups spread over
each level (``lp_06_release_bars.rst``), in the development build and
byte for byte from a clean checkout of ``37c1604``, and signed off there
with ``--record`` and then at the release bars: both pass.

4. Release 2.1
==============

Runs va2-18 to va2-23 are ECO 2 of release 2.0's top, on va2-17's final
database (``volume_assembler_eco2.rst``). Runs va2-18 to va2-22 are the
metal-only attempts on the spare cells, each stopped at the ECO stage
after its routes and timing; va2-23 is the functional ECO, release 2.1.
Slack is the flow's own func slow figure of the ECO stage, and sign-off's
worst over both modes and corners where it ran.

.. table::

   ======  ===============================  ======================  ======  =======  ========  ===  ========
   Run     Record                           Stage reached           WNS ns  Hold ns  Overflow  DRC  Area um2
   ======  ===============================  ======================  ======  =======  ========  ===  ========
   va2-18  ``volume_assembler_eco2.rst``    metal-only ECO, timing  -3.268  +0.263   0         0    n/a
   va2-19  ``volume_assembler_eco2.rst``    metal-only ECO, timing  -4.231  +0.263   0         0    n/a
   va2-20  ``volume_assembler_eco2.rst``    metal-only ECO, timing  -3.901  +0.262   0         0    n/a
   va2-21  ``volume_assembler_eco2.rst``    metal-only ECO, timing  -2.903  +0.259   0         0    n/a
   va2-22  ``volume_assembler_eco2.rst``    metal-only ECO, timing  -2.843  +0.260   0         0    n/a
   va2-23  ``volume_assembler_eco2.rst``    release, PASS           +0.370  +0.122   0         0    906,968
   ======  ===============================  ======================  ======  =======  ========  ===  ========

5. Release 2.2
==============

Runs ls3-01 to ls3-04 and va3-01 to va3-04 lay both levels out again from
the floorplan with release 2.2's mends (``release_2_2.rst``), in
``build/r22/``. Runs ls3-01 and va3-01 are release 2.1's sources through
release 2.2's build, ls3-02 the partition with the lane-fault mends alone,
ls3-03 and va3-03 every mend with the accumulator's slot released in the
cycle of its last update, and ls3-04 and va3-04 release 2.2. Runs ls3-05
and va3-05 are release 2.2's levels built again by ``make signoff`` from
a clean checkout of ``149d95d``, byte for byte those of ls3-04 and va3-04,
and signed off there with ``--record`` and then at the release bars.
Runs ls3-06 and va3-06 lay both levels out again with the mend of rows
whose runs lie late; ls3-06 failed sign-off's crossing check on a
synchroniser's first stage in front of a lockup latch, in the development
build and again in a clean checkout of ``d954823``. Runs ls3-07 and va3-07
are the same levels with the scan chains mended, and release 2.2. Runs
ls3-08 and va3-08 are release 2.2's levels built again by ``make signoff``
from a clean checkout of ``1c6666a``, byte for byte those of ls3-07 and
va3-07, and signed off there with ``--record`` and then at the release
bars.
Slack is the flow's final func figure at slow, hold the worse corner's.

.. table::

   ======  ========================  ======================  ======  =======  ========  ===  ========
   Run     Record                    Stage reached           WNS ns  Hold ns  Overflow  DRC  Cells
   ======  ========================  ======================  ======  =======  ========  ===  ========
   ls3-01  ``release_2_2.rst``       views, trial            +1.004  n/a      0         0    14,766
   va3-01  ``release_2_2.rst``       views, trial            n/a     n/a      0         0    n/a
   ls3-02  ``release_2_2.rst``       views, trial            n/a     n/a      0         0    n/a
   ls3-03  ``release_2_2.rst``       views, trial            +0.954  +0.140   0         0    16,705
   va3-03  ``release_2_2.rst``       views, trial            +0.642  n/a      0         0    49,761
   ls3-04  ``release_2_2.rst``       release, sign-off       +0.954  +0.140   0         0    16,705
   va3-04  ``release_2_2.rst``       release, sign-off       +0.510  +0.339   0         0    50,697
   ls3-05  ``release_2_2.rst``       rebuilt, sign-off       +0.954  +0.140   0         0    16,705
   va3-05  ``release_2_2.rst``       rebuilt, sign-off       +0.510  +0.339   0         0    50,697
   ls3-06  ``release_2_2.rst``       sign-off failed         +0.910  +0.136   0         0    16,691
   va3-06  ``release_2_2.rst``       views, superseded       +0.539  +0.137   0         0    51,789
   ls3-07  ``release_2_2.rst``       release, sign-off       +1.040  +0.112   0         0    16,888
   va3-07  ``release_2_2.rst``       release, sign-off       +0.593  +0.139   0         0    51,390
   ls3-08  ``release_2_2.rst``       rebuilt, sign-off       +1.040  +0.112   0         0    16,888
   va3-08  ``release_2_2.rst``       rebuilt, sign-off       +0.593  +0.139   0         0    51,390
   ======  ========================  ======================  ======  =======  ========  ===  ========

6. Files
========

``lane_slice_routed.png`` and ``volume_assembler_routed.png`` are written
by ``make LEVEL-routed-image`` from the final DEF, and
``volume_assembler_placed.png`` by ``scripts/layout_image.tcl`` from the
placed DEF at a width of 640 pixels. ``signoff.csv`` is written by the
sign-off command run with ``--record`` on the final layout.
