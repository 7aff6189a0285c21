.. ===========================================================================
.. release_2_0.rst : release 2.0, runs ls2-07 and va2-17
.. ===========================================================================

=======================================
Release 2.0: runs ls2-07 and va2-17
=======================================

1. Runs
=======

Release 2.0 is the clock-gated revision of release 1.1, with the
testbench runs ``reuse`` and ``capture``, a clock-path slew limit of 0.24
ns and spare groups spread over each level (``lp_06_release_bars.rst``).
Its sources, constraints, flow and testbench are those of commit
``37c1604``; later commits change records, documents and the comment on
``LP_SIGNOFF_FLAGS`` alone.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record LP_SIGNOFF_FLAGS="--record
--release"`` ran from a clean checkout of ``37c1604`` with an empty build
folder, from 14:55 to 17:38 (9,783 s). It built release 1.0's two levels to
their hand-off views, then ran the frozen releases' steps and the
revision's side by side. 24 of its 27 steps passed:

.. table::

   ========================================  =======  ==============================================
   Step                                      Time s   Result
   ========================================  =======  ==============================================
   flow of release 1.0, both levels, views   n/a      synthesized netlists and final DEFs with
                                                      release 1.0's SHA-256 (section 3)
   lane_slice-final-equivalence              2        EQUIVALENT
   volume_assembler-final-equivalence        9        EQUIVALENT
   signoff-lane_slice                        906      SIGNOFF PASS
   signoff-volume_assembler                  1500     SIGNOFF PASS
   checks                                    1033     all seven PASS
   handoff-readback                          230      PASS
   reports                                   342      PASS
   eco1-handoff                              626      ECO 1 on release 1.0's database, netlist and
                                                      final DEF those of release 1.1 (section 3)
   volume_assembler_eco1-final-equivalence   13       EQUIVALENT
   signoff-volume_assembler_eco1             3069     SIGNOFF PASS
   eco1-checks                               607      all seven PASS
   eco1-readback                             125      PASS
   eco1-reports                              156      PASS
   shift-views-released                      369      sign-off's timing group on both released
                                                      tops with shift on the shift views, 8 of 8
   lp-handoff                                1109     both revision levels to their views; netlists
                                                      and final DEFs byte for byte those of the
                                                      development build
   lane_slice_lp-final-equivalence           8        EQUIVALENT
   volume_assembler_lp-final-equivalence     28       EQUIVALENT
   lp-labeler-bench                          26       BENCH PASS
   lp-gating                                 391      GATING PASS in all eight cases
   lp-patch-check                            0        PASS, 170 lines added, none removed
   lp-runs-release                           153      reuse and capture pass on release 1.1
   signoff-lane_slice_lp                     2        SIGNOFF ERROR: --record with --release
   signoff-volume_assembler_lp               2        SIGNOFF ERROR: --record with --release
   lp-checks                                 402      all seven PASS
   lp-readback                               1        FAIL, no sign-off report to compare with
   lp-reports                                204      PASS
   lp-images                                 8        PASS
   ========================================  =======  ==============================================

The sign-off command refuses ``--record`` with ``--release``, since a
release run compares its figures with the record. The two revision
sign-off steps were run again in the same checkout through make with
``--record`` (``make signoff-lane_slice_lp LP_SIGNOFF_FLAGS=--record`` and
the same for the top). The top's first such run started beside the
partition's, while the partition's run had emptied the folder whose
report the top's DRC and LVS read; it stopped with an error there and was
ended and started again after the partition's run. The runs:

.. table::

   ========  =========================  ==========  ==============================================
   Run       Configuration              Time        Verdict
   ========  =========================  ==========  ==============================================
   ls2-07    ``lane_slice_lp``          40 min      SIGNOFF PASS, 28 passed, with ``--record``
   va2-17    ``volume_assembler_lp``    59 min      SIGNOFF PASS, 29 passed, with ``--record``
   ========  =========================  ==========  ==============================================

``make lp-readback`` then passed all twelve views, each hand-off SDC with
its clock-path limits as in the source constraints. ``runs/signoff.csv``
holds these runs' figures. The reports that the run wrote differ from the
committed ones in the checkout's hash alone.

2. Release bars
===============

``signoff run --release`` then ran in the same checkout on both revision
configurations, on the layouts and sign-off runs above, each after its
record run (out folders ``build/lp/signoff/lane_slice_lp_release`` and
``volume_assembler_lp_release``)::

   SIGNOFF PASS lane_slice_lp: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults                                      (47 min)
   PASS  mutants      2 of 2 items passed, 2046 s
   PASS  record       40 of 40 items passed
   SIGNOFF PASS volume_assembler_lp: 30 passed; not applicable: lock,
   frozen, rebuilt, faults                                      (34 min)

Both levels meet the release bars. The top's mutant check catches 28 of
30 (93.3%, bar 85%) and 19 of 20 in control logic; the survivors are the
extra read of ring 1 and the synchronizer's unreset second stage, both in
the specification's table 16.1. ``signoff/pending`` no longer lists the
top's mutants.

3. Files built again
====================

Every file below was built again from the clean checkout with the SHA-256
given, release 1.0's and 1.1's as first released, and release 2.0's as in
the development build (runs ls2-07 and va2-17).

.. table::

   ==================================================  =================  ==================
   File                                                SHA-256, first 16  Same as
   ==================================================  =================  ==================
   ``lane_slice/synth/lane_slice.v``                   6162c40468f140fd   release 1.0, ls-14
   ``lane_slice/6_final.def``                          ff2edd03bc7c7c7f   release 1.0, ls-14
   ``volume_assembler/synth/volume_assembler.v``       58c238269348f5d9   release 1.0, va-19
   ``volume_assembler/6_final.def``                    651c9106ed625430   release 1.0, va-19
   ``volume_assembler_eco1/synth/volume_assembler.v``  b9b4c8a792aeb7ac   release 1.1, va-24
   ``volume_assembler_eco1/6_final.def``               9186dbe7873de948   release 1.1, va-24
   ``lp/lane_slice/synth/lane_slice.v``                d49c0e5abc5a00ae   ls2-07 (as ls2-03)
   ``lp/lane_slice/6_final.def``                       5e018fb99c037b08   ls2-07
   ``lp/volume_assembler/synth/volume_assembler.v``    e1f784ef5da7bc0f   va2-17
   ``lp/volume_assembler/6_final.def``                 c588d654bce67632   va2-17
   ==================================================  =================  ==================

4. Figures
==========

The figures below are sign-off's in runs ls2-07 and va2-17, over the
imaging window for power.

.. table::

   ==============================  ==========  ===============  ==========
   Figure                          ls2-07      va2-17           Goal
   ==============================  ==========  ===============  ==========
   setup slack, worst (ns)         +1.004      +0.373           >= 0
   setup slack, shift (ns)         +11.330     +12.831          >= 0
   hold slack, worst (ns)          +0.127      +0.122           >= 0
   power (mW)                      17.03       87.83            18.49,
                                                                109.30
   own power of the top (mW)       n/a         18.68            34.62
   static IR drop (%)              0.041       0.070            1.5
   synthesized cells               10,658      36,899 own       n/a
   placed cells                    14,766      49,093 own       n/a
   mutants caught                  96.7 %      93.3 % (28 of    85 %
                                               30)
   control mutants caught          95.0 %      95.0 % (19 of    70 %
                                               20)
   line and branch coverage        99.3 %,     99.5 %, 98.4 %   90 %
                                   98.2 %
   die (um)                        1080.00 x   1861.44 x        release
                                   725.76      3008.88          1.0's
   ==============================  ==========  ===============  ==========

The top's two surviving mutants are the extra read of ring 1 and the
synchronizer's second stage that is never reset, both in the
specification's table 16.1. The project's checks on the revision's
layouts (``make lp-checks`` in the same run): flat setup +0.373 ns and
hold +0.088 ns, block core_clk skew 0.703 ns slow (limit 0.8) and
insertion 2.867 ns, lane_clk skew 0.449 ns (limit 0.5), Gray-bus spread
0.045 ns and delay 0.498 ns, clock slew at most 0.212 ns against 0.24,
TopMetal2, scan shift through every chain, four-state; all PASS.

5. Not checked
==============

The lock check was not applicable in the release folder, which has no
locked limits beside it; the project's copies are compared by ``signoff
lock`` in the development checkout (LOCK PASS). The released
configurations of release 1.0 and ECO 1 time their top's shift mode on the
partition's func view, as released (``signoff/pending``);
``shift-views-released`` ran sign-off's timing group on both with the
shift views. The revision's RTL is proved equal to release 1.1's unit by
unit, but one link across the cfg_clk to core_clk crossing (register_port's
request fields to register_file) is argued and not proved
(``lp_05_rtl_equivalence.rst``); the RTL has not changed since. The new
runs ran on other seeds at RTL only.

6. Earlier runs of release 2.0
==============================

Release 2.0 was first signed off at ``edb5de4`` (runs ls2-06 and va2-16),
with the top open on its mutant score (25 of 30). That run's record
follows.

6.1 Runs
--------

Release 2.0 is the clock-gated revision of release 1.1. Its layouts were
signed off first in the development build as runs ls2-03
(``lane_slice_lp``) and va2-11 (``volume_assembler_lp``), at commits
``d4b75f0`` and ``acb85e4``; no later commit changes a layout.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit ``edb5de4`` with an empty build folder, from 05:00 to
07:18 (8,243 s). It built release 1.0's two levels to their hand-off
views, then ran the frozen releases' steps and the revision's side by
side. The revision's sign-off runs in it are ls2-06 and va2-16; from
``ae92cb8`` on, the top's sign-off times scan shift on the partition's
shift views (``lp_04_shift_views.rst``). Of its 24 steps, 23 passed:

.. table::

   ========================================  =======  ==============================================
   Step                                      Time s   Result
   ========================================  =======  ==============================================
   flow of release 1.0, both levels, views   n/a      synthesized netlists and final DEFs with
                                                      release 1.0's SHA-256 (section 3)
   lane_slice-final-equivalence              2        EQUIVALENT
   volume_assembler-final-equivalence        7        EQUIVALENT
   signoff-lane_slice                        753      SIGNOFF PASS, 28 passed
   signoff-volume_assembler                  1893     SIGNOFF PASS, 29 passed
   checks                                    553      all seven PASS
   handoff-readback                          165      PASS, and every view at its corner
   reports                                   223      PASS
   eco1-handoff                              505      ECO 1 on release 1.0's database, netlist and
                                                      final DEF those of release 1.1 (section 3)
   volume_assembler_eco1-final-equivalence   14       EQUIVALENT
   signoff-volume_assembler_eco1             2363     SIGNOFF PASS, 30 passed
   eco1-checks                               504      all seven PASS
   eco1-readback                             94       PASS, and every view at its corner
   eco1-reports                              143      PASS
   shift-views-released                      442      sign-off's timing group on both released
                                                      tops with shift on the shift views, 8 of 8
                                                      each (runs va-25 and va-26 gave the same)
   lp-handoff                                947      both revision levels to their views; netlists
                                                      and final DEFs byte for byte those of ls2-03
                                                      and va2-11
   lane_slice_lp-final-equivalence           8        EQUIVALENT
   volume_assembler_lp-final-equivalence     51       EQUIVALENT
   lp-labeler-bench                          17       BENCH PASS, record latency at most 11
                                                      with the output free
   lp-gating                                 395      GATING PASS in all eight cases
   signoff-lane_slice_lp (ls2-06)            1687     SIGNOFF PASS, 28 passed
   signoff-volume_assembler_lp (va2-16)      3360     SIGNOFF OPEN: 28 passed, open on mutants
                                                      (25 of 30); the step fails
   lp-checks                                 407      all seven PASS
   lp-readback                               120      PASS, all twelve, shift at the top compared
                                                      with sign-off's shift-view figures; every
                                                      view at its corner
   lp-reports                                176      PASS
   ========================================  =======  ==============================================

The reports that the run wrote differ from the committed ones in the
checkout's hash alone, and were not committed; they name runs ls2-05 and
va2-13, whose figures ls2-06 and va2-16 repeat. ``runs/signoff.csv`` holds
this run's figures: against the run at ``909640c`` only the top's timed
endpoints moved (41,042 to 41,106), as the shift view checks the lane
inputs and raw resets at the partitions' pins.

An earlier clean run, at ``909640c`` (runs ls2-05 and va2-13), passed 21
of 23 steps: the top's mutant score, and the revision's read-back, which
failed there on the spare flops' tied clock pins in the project's script
(fixed in ``248325f`` and ``44d850a``, with ``make lp-readback-case``).

6.2 Release bars
----------------

``signoff run --release`` ran in the same checkout on both revision
configurations, on the layouts and sign-off runs above (out folders
``build/lp/signoff/lane_slice_lp_release`` and
``volume_assembler_lp_release``, six cores each, side by side)::

   SIGNOFF PASS lane_slice_lp: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults                                      (38 min)
   FAIL  mutants      1 of 2 items passed, 4117 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent)
   SIGNOFF FAIL volume_assembler_lp (not signed off): 29 passed; failed:
   mutants; not applicable: lock, frozen, rebuilt, faults       (69 min)

The top fails the release bars on its mutant score alone, which
``signoff/pending`` lists. The five survivors are the same in every run
(va2-11, va2-13, va2-16 and the release runs at ``909640c`` and
``edb5de4``): an extra read of a ring SRAM that no
output uses, the allocator's free term of label bank 15, a lane clock
mux's scan-clock input, a synchronizer stage's lost reset and the
accumulator's free-slot search. ``make lp-mutant-seeds`` ran the locked
testbench that the check compiled on each survivor with its own seed option
(seeds 2 and 3 over all eight tests), after the mutant-free design on the
same runs and a caught mutant as control, on run va2-11's mutants::

   no mutant   test=workload seed=2: pass      (and the other 15 runs)
   control     mutant 0 test=lossy seed=1: caught
   mutant    7 survived every run
   mutant   16 survived every run
   mutant   19 survived every run
   mutant   24 survived every run
   mutant   30 survived every run
   MUTANT SEEDS DONE: 5 survivors, 0 caught here

Sign-off's proofs that a survivor changes no output ended without an
answer within their 20 s for four of them and found the clock mux's
scan input observable; a larger ``patience`` leaves that time as it is.
The testbench is locked, so the score stays open.

6.3 Frozen releases built again
-------------------------------

.. table::

   ==================================================  =================  ==================
   File                                                SHA-256, first 16  Same as
   ==================================================  =================  ==================
   ``lane_slice/synth/lane_slice.v``                   6162c40468f140fd   release 1.0, ls-14
   ``lane_slice/6_final.def``                          ff2edd03bc7c7c7f   release 1.0, ls-14
   ``volume_assembler/synth/volume_assembler.v``       58c238269348f5d9   release 1.0, va-19
   ``volume_assembler/6_final.def``                    651c9106ed625430   release 1.0, va-19
   ``volume_assembler_eco1/synth/volume_assembler.v``  b9b4c8a792aeb7ac   release 1.1, va-24
   ``volume_assembler_eco1/6_final.def``               9186dbe7873de948   release 1.1, va-24
   ``lp/lane_slice/synth/lane_slice.v``                d49c0e5abc5a....   ls2-03
   ``lp/lane_slice/6_final.def``                       1be45c1c93cf....   ls2-03
   ``lp/volume_assembler/synth/volume_assembler.v``    465fee8988f9....   va2-11
   ``lp/volume_assembler/6_final.def``                 856272613853....   va2-11
   ==================================================  =================  ==================

The ECO's sign-off recorded a cell area 9 um2 larger, setup slack 0.04 ps
better and wire length 0.03% shorter than va-24 on the same DEF, within
the record check's 2%; ``runs/signoff.csv`` holds this run's figures.

6.4 Figures
-----------

The figures below are sign-off's in runs ls2-06 and va2-16, equal to those
of ls2-03, va2-11, ls2-05 and va2-13, over the imaging window for power.

.. table::

   ==============================  ==========  ===============  ==========
   Figure                          ls2-06      va2-16           Goal
   ==============================  ==========  ===============  ==========
   setup slack, worst (ns)         +0.944      +0.260           >= 0
   hold slack, worst (ns)          +0.131      +0.119           >= 0
   power (mW)                      17.30       90.62            18.49,
                                                                109.30
   own power of the top (mW)       n/a         20.39            34.62
   static IR drop (%)              0.053       0.110            1.5
   synthesized cells               10,658      36,892 own       n/a
   placed cells                    14,764      52,128 own       n/a
   mutants caught                  96.7 %      83.3 %           85 %
   die (um)                        1080.00 x   1861.44 x        release
                                   725.76      3008.88          1.0's
   ==============================  ==========  ===============  ==========

The project's checks on the revision's layouts (``make lp-checks`` in the
same run): flat setup +0.261 ns and hold +0.119 ns, block core_clk skew
0.652 ns slow (limit 0.8) and insertion 3.062 ns, lane_clk skew 0.430 ns
(limit 0.5), Gray-bus skew 0.033 ns and delay 0.494 ns, clock slew,
TopMetal2, scan shift through every chain of the partition (2,926 scan
flops) and of the block (18,266), four-state; all PASS.

6.5 Not checked
---------------

The lock check was not applicable in the release folder, which has no
locked limits beside it; the project's copies are compared by ``signoff
lock`` and the development runs. The released configurations of release
1.0 and ECO 1 time their top's shift mode on the partition's func view, as
released (``signoff/pending``); ``shift-views-released`` ran sign-off's
timing group on both with the shift views. The project's clock-slew check
reads the slew at every clock-network pin (worst 0.279 ns at slow on
core_clk in the revision's top), but the SDCs set no clock-path limit
(``set_max_transition -clock_path``), so it holds those slews to nothing;
sign-off's clock check holds clock-pin slew at typical to 150 ps (57 ps in
va2-16). The revision's RTL is proved equal to release 1.1's unit by unit,
but one link across the cfg_clk to core_clk crossing (register_port's
request fields to register_file) is argued and not proved
(``runs/lp_05_rtl_equivalence.rst``, run after this release record's
sign-off on the same RTL).
