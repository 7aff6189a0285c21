.. ===========================================================================
.. release_1_0.rst : release 1.0, runs ls-14 and va-19
.. ===========================================================================

=====================================
Release 1.0: runs ls-14 and va-19
=====================================

1. Run
======

Release 1.0 is commit ``8badc47``. It was checked out into a folder of its
own with an empty build folder, and built and judged with::

   make signoff THREADS=8
   signoff run signoff/lane_slice.toml --release --out build/signoff/lane_slice_release
   signoff run signoff/volume_assembler.toml --release --out build/signoff/volume_assembler_release

``make signoff`` rebuilt both levels from synthesis to GDS and the hand-off
views, then ran its seven steps. The partition's release run went beside
the top's whole sign-off, and the top's after it.

2. Verdicts
===========

The steps and their times are below, from the run's log.

.. table::

   ====================================  =======  ===============================================
   Step                                  Time s   Result
   ====================================  =======  ===============================================
   flow of both levels and hand-off      about    both levels to GDS, views of every mode and
                                         500      corner
   lane_slice-final-equivalence          2        EQUIVALENT
   volume_assembler-final-equivalence    8        EQUIVALENT
   signoff-lane_slice (ls-14)            573      SIGNOFF PASS, 29 passed
   signoff-volume_assembler (va-19)      1797     SIGNOFF PASS, 30 passed, levels included
   checks                                520      all seven project checks PASS
   handoff-readback                      137      12 of 12 SDC files PASS
   reports                               137      Gray-bus, occupancy and cell counts PASS
   --release, lane_slice                 about    SIGNOFF PASS, 29 passed
                                         950
   --release, volume_assembler           about    SIGNOFF PASS, 30 passed
                                         820
   ====================================  =======  ===============================================

``make signoff`` took 61 minutes on 8 threads and ended with ``make
signoff: 0 of 7 steps failed``. Its last lines and the release runs' verdicts:

::

   SIGNOFF PASS lane_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS volume_assembler: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  record       39 of 39 items passed, 0 s
   make signoff: 0 of 7 steps failed

The layouts are byte for byte those of ls-13 and va-18: the synthesized
netlists and final DEFs of both levels have the same SHA-256, and the
record check compared all 39 figures of each level with
``runs/signoff.csv``.

3. Figures
==========

.. table::

   ======================================  ==============  ==============
   Figure                                  lane_slice      top
   ======================================  ==============  ==============
   setup slack, worst mode and corner      +0.920 ns       +0.195 ns
   hold slack, worst mode and corner       +0.116 ns       +0.141 ns
   flat setup, func / shift, slow          n/a             +0.195 / +15.487 ns
   flat hold, fast                         n/a             +0.141 ns
   synthesized cells                       13,424          40,446
   placed cells, final                     16,602          49,175
   static IR drop                          0.038 %         0.110 %
   power, workload at typical              14.88 mW        109.42 mW
   mutants killed, all / control           93 % / 95 %     87 % / 85 %
   line / branch coverage                  99.3 / 98.2 %   99.4 / 98.6 %
   ======================================  ==============  ==============

4. Not checked
==============

The lock check was not applicable, since the release folder has no locked
limits beside it; the project's copies were compared in the development
run of the same commit's limits. The sign-off command times the top's shift
mode on the partition's func view, and the read-back on the shift views and
flat timing stand in there. The top's placed WNS before timing repair is
-0.661 ns against its aim of -0.38 ns (``volume_assembler_07_setup.rst``).
