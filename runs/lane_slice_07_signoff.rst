.. ===========================================================================
.. lane_slice_07_signoff.rst : run ls-10, partition signed off
.. ===========================================================================

======================================
Run ls-10: lane_slice signed off
======================================

1. Cause and fix
================

Run ls-09 left the partition open on two checks that rest on the top's
testbench. Every gate-level run failed 4 ns after a random start state,
at the labeler's assertion on the pending count. The random start could
already hold the resets at 0, so the power-on sequence gave no falling
edge, the reset synchronisers kept their random state until the first
clock edge, and the assertions were judged on it. The testbench now
drives every reset high and then low before the first clock edge. The
mutants of the partition's own draw caught 24 of 30 against 26. Three
scenes were added: a lane tag that differs only in bit 0, eight combs
that walk the end-of-row record through every slot of the run queue, and
a lane reset released eight and fourteen words before a marker.

The layout is that of ls-09, unchanged. Only the testbench changed.

2. Result
=========

``signoff run signoff/lane_slice.toml --record`` on the ls-09 layout
ended as below.

::

   PASS  gatesim      14 of 14 items passed, 415 s
   PASS  rtl          7 of 7 items passed, 422 s
   PASS  drc          3 of 3 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 527 s
   SIGNOFF PASS lane_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The table below compares the two runs.

.. table::

   ===========  ================  ================
   Check        ls-09             ls-10
   ===========  ================  ================
   gatesim      0 of 14           14 of 14
   mutants      24 of 30          27 of 30
   control      19 of 20          19 of 20
   verdict      OPEN              PASS
   ===========  ================  ================

The three survivors of the partition's draw are a flop that keeps
clocking through every reset of the specified length, an empty flag that
only feeds assertions, and a partial flag that matters only when a row is
aborted within seven lines of a restart in the same lane.
