.. ===========================================================================
.. volume_assembler_05_signoff.rst : run va-12, top signed off by the command
.. ===========================================================================

==========================================
Run va-12: whole sign-off of the top
==========================================

1. Cause and fix
================

Run va-11 passed every check of the top and was open only on ``levels``,
because the partition's whole run was then open. The partition's run
ls-10 passed with the final testbench, on the same GDS and RTL. Run va-12
is the whole sign-off of the unchanged va-11 layout after it.

2. Result
=========

The last lines of the run are given below.

::

   PASS  mutants      2 of 2 items passed, 639 s
   PASS  drc          3 of 3 items passed, 1189 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS volume_assembler: 30 passed; not applicable: frozen, rebuilt, faults, record

The main figures, also in ``runs/signoff.csv``, are setup +0.004 ns and
hold +0.153 ns over every mode and corner, 108.06 mW and a static drop of
0.145 %.

3. Not met
==========

The project's flat timing check (``make check-flat-timing``) still fails
in scan shift at the slow corner by 0.655 ns, on the raw core_rst_n into
the deskew entries of u_lane3. The command times each level alone and
does not see it. It stands in ``signoff/pending`` as ``check-flat-timing``.
