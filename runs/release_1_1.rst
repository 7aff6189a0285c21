.. ===========================================================================
.. release_1_1.rst : release 1.1, runs ls-15, va-23 and va-24
.. ===========================================================================

=============================================
Release 1.1: runs ls-15, va-23 and va-24
=============================================

1. Run
======

Release 1.1 is commit ``1d7d150``. It was checked out into a folder of its
own with an empty build folder, and built and judged with::

   make signoff THREADS=8
   signoff run signoff/volume_assembler_eco1.toml --release --out build/signoff/volume_assembler_eco1_release

``make signoff`` rebuilt release 1.0 from synthesis to GDS and the hand-off
views of both levels, then ECO 1 of the top on it, and ran its thirteen
steps: release 1.0's seven and the ECO's six.

2. Verdicts
===========

The steps and their times are below, from the run's log.

.. table::

   ========================================  =======  ==============================================
   Step                                      Time s   Result
   ========================================  =======  ==============================================
   flow of both levels and their views       about    release 1.0 to GDS and views of every mode and
                                             600      corner
   lane_slice-final-equivalence              2        EQUIVALENT
   volume_assembler-final-equivalence        7        EQUIVALENT
   signoff-lane_slice (ls-15)                483      SIGNOFF PASS, 29 passed
   signoff-volume_assembler (va-23)          1100     SIGNOFF PASS, 30 passed, levels included
   checks                                    323      all seven project checks PASS
   handoff-readback                          85       12 of 12 SDC files PASS
   reports                                   127      Gray-bus, occupancy and cell counts PASS
   eco1-handoff                              279      patched top synthesized, patch applied, final
                                                      stage, views of every mode and corner
   volume_assembler_eco1-final-equivalence   7        EQUIVALENT to the patched RTL
   signoff-volume_assembler_eco1 (va-24)     1102     SIGNOFF PASS, 31 passed, frozen, goals and
                                                      levels included
   eco1-checks                               373      all seven project checks PASS on the ECO
   eco1-readback                             67       6 of 6 SDC files PASS
   eco1-reports                              126      Gray-bus and occupancy PASS
   --release, volume_assembler_eco1          806      SIGNOFF PASS, 31 passed
   ========================================  =======  ==============================================

``make signoff`` took 75 minutes on 8 threads and ended with ``make
signoff: 0 of 13 steps failed``. Its last lines and the sign-off verdicts:

::

   SIGNOFF PASS lane_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS volume_assembler: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS volume_assembler_eco1: 31 passed; not applicable: lock, rebuilt, faults
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       39 of 39 items passed, 0 s
   make signoff: 0 of 13 steps failed

The release run of the ECO's configuration then ended with::

   SIGNOFF PASS volume_assembler_eco1: 31 passed; not applicable: lock, rebuilt, faults

3. Release 1.0 built again
==========================

The synthesized netlists and final DEFs of release 1.0 came out with the
same SHA-256 as in its own release run (ls-14 and va-19):

.. table::

   ==============================================  =================
   File                                            SHA-256, first 16
   ==============================================  =================
   ``lane_slice/synth/lane_slice.v``               6162c40468f140fd
   ``lane_slice/6_final.def``                      ff2edd03bc7c7c7f
   ``volume_assembler/synth/volume_assembler.v``   58c238269348f5d9
   ``volume_assembler/6_final.def``                651c9106ed625430
   ==============================================  =================

The ECO's synthesized netlist and final DEF equal those of the development
run va-22 (b9b4c8a792aeb7ac and 9186dbe7873de948), and the record check
compared 39 figures of each level with ``runs/signoff.csv``.

4. Figures
==========

.. table::

   ======================================  ==============  ==============  ==============
   Figure                                  lane_slice      top, 1.0        top, 1.1
   ======================================  ==============  ==============  ==============
   setup slack, func, slow                 +0.920 ns       +0.195 ns       +0.195 ns
   setup slack, shift, slow                +11.207 ns      +16.208 ns      +16.167 ns
   hold slack, worst mode and corner       +0.116 ns       +0.141 ns       +0.141 ns
   flat setup, func / shift, slow          n/a             +0.195 /        +0.195 /
                                                           +15.487 ns      +15.479 ns
   flat hold, fast                         n/a             +0.141 ns       +0.141 ns
   synthesized cells                       13,424          40,446          40,370
   placed cells, final                     16,602          49,175          49,184
   static IR drop                          0.038 %         0.110 %         0.110 %
   power, workload at typical              14.88 mW        109.42 mW       109.42 mW
   ECO cells added, removed, moved         n/a             n/a             33, 24, 0
   ECO nets rerouted                       n/a             n/a             145
   ======================================  ==============  ==============  ==============

5. Not checked
==============

The lock check was not applicable in the release folder, which has no
locked limits beside it; the project's copies were compared in the
development runs of the same limits. The sign-off command times the top's
shift mode, in both releases, on the partition's func view, and the
read-back on the shift views and flat timing stand in (``signoff/pending``).
``signoff run --release`` was run on the ECO's configuration only; release
1.0's levels passed it in release 1.0's own run, on the same layouts.
