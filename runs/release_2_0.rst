.. ===========================================================================
.. release_2_0.rst : release 2.0, runs ls2-03 and va2-11
.. ===========================================================================

=======================================
Release 2.0: runs ls2-03 and va2-11
=======================================

1. Runs
=======

Release 2.0 is the clock-gated revision of release 1.1. Its layouts were
signed off as runs ls2-03 (``lane_slice_lp``) and va2-11
(``volume_assembler_lp``) in the development build, with ``--record``, at
commits ``d4b75f0`` and ``acb85e4``; the later commits change no layout.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was then started from a
clean checkout of ``acb85e4`` with an empty build folder. It ran the frozen
releases' steps and the revision's side by side. The steps it finished are
below; it was stopped with the session before the rest ended.

.. table::

   ========================================  =======  ==============================================
   Step                                      Time s   Result
   ========================================  =======  ==============================================
   flow of release 1.0, both levels, views   n/a      synthesized netlists and final DEFs with
                                                      release 1.0's SHA-256 (6162c404, ff2edd03,
                                                      58c23826, 651c9106)
   lane_slice-final-equivalence              3        EQUIVALENT
   volume_assembler-final-equivalence        9        EQUIVALENT
   signoff-lane_slice (ls-16)                1379     SIGNOFF PASS
   lp-handoff                                1688     both revision levels to their views; netlists
                                                      and final DEFs byte for byte those of ls2-03
                                                      and va2-11
   lane_slice_lp-final-equivalence           15       EQUIVALENT
   volume_assembler_lp-final-equivalence     157      undecided at ``acb85e4``: the gate copies; the
                                                      merge of ``0ab04b0`` makes it EQUIVALENT
                                                      (development build, same layout)
   lp-labeler-bench                          32       BENCH PASS, record latency at most 11
   lp-gating                                 764      GATING PASS in every case, pins as stated
   ========================================  =======  ==============================================

2. Sign-off of the revision
===========================

The sign-off runs of the revision, from the development build, end as
below. Every window goal is met; the top is open on its mutant score alone
(``signoff/pending``).

::

   SIGNOFF PASS lane_slice_lp: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record
   OPEN  mutants      1 of 2 items passed, 4794 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
         equivalent)
   PASS  goals        9 of 9 items passed
   SIGNOFF OPEN volume_assembler_lp (not signed off): 29 passed; open:
   mutants; not applicable: frozen, rebuilt, faults, record

3. Figures
==========

The figures below are sign-off's, over the imaging window for power.

.. table::

   ==============================  ==========  ===============  ==========
   Figure                          ls2-03      va2-11           Goal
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

4. Not done
===========

The clean checkout's sign-off runs of the frozen top and ECO 1, and of
both revision levels, did not end before the session stopped, nor did its
checks, read-back and reports; the revision's checks, read-back and
reports were run in the development build on the same layouts
(``make lp-checks``, all seven PASS). ``signoff run --release`` was not run
on the revision: its top's mutant score is open (``signoff/pending``).
