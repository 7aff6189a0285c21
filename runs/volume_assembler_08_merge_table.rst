.. ===========================================================================
.. volume_assembler_08_merge_table.rst : register comparison of u_merge_table
.. ===========================================================================

=================================================
Register-level comparison of u_merge_table
=================================================

1. Failure
==========

The sign-off's register-level comparison of the top's netlist with the RTL
paired 26 registers of u_merge_table and 8 A_ADDR inputs of u_merge that
differ, so the configuration listed ``u_merge_table.*`` under
``[[retimed]]`` and 30 compare points rested on random cycles.

2. Diagnosis
============

No synthesis step changed those registers. u_merge_table synthesized alone
is proved equal to its RTL register by register, and its netlist is the same
with any synthesis setting. The registers are the one-bit unpacked array
``queue_skip [QUEUE_DEPTH]``. Synthesis names each bit by its element
(``u_merge_table.queue_skip[0]``, the entry written while the write pointer
is 0), while the check's RTL reader flattens such an array from its far end,
so the check paired entry i with entry 7 - i. The 26 registers and the 8
address inputs are those whose next state reads ``queue_skip``.

3. Fix
======

``queue_skip`` is declared as one packed word (commit 27b710e). No state was
removed, every use indexes one element, and the synthesized netlist is
byte-identical. The ``[[retimed]]`` entry is gone.

4. Result
=========

.. table::

   =============================================  ==============  ==============
   Figure                                         Before          After
   =============================================  ==============  ==============
   rtl check, u_merge_table registers             listed retimed  compared, PASS
   compare points on random cycles                30 of 20,788    30 of 20,923
   of them in u_merge_table                       30              0
   =============================================  ==============  ==============

The 30 points that still rest on random cycles after the fix lie in the
feature accumulator's product stages and the labeler's pending count, which
the check could not prove in its time and which the equivalence proof of the
whole netlist covers. The mismatch is in the way the check's
RTL reader numbers a flattened unpacked array; it is noted here and not
worked round in the check.
