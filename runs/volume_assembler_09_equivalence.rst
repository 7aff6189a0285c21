.. ===========================================================================
.. volume_assembler_09_equivalence.rst : equivalence of the top by make
.. ===========================================================================

===============================
Equivalence of the top by make
===============================

1. Failure
==========

``make volume_assembler-equivalence`` stopped before the proof, so the top's
netlist had been proved equal to the RTL outside make:

::

   [ERROR ORD-2102] write_verilog: bus port scan_out has bits without a net

2. Diagnosis
============

The netlist step removed only the top's own scan outputs, scan_out[16] to
scan_out[19], and the layout tool refuses to write a bus port with bits
missing. The reference was also given no Liberty of lane_slice, so the
partition would not have been a box compared at its pins.

3. Fix
======

The netlist step takes its stage from the make rule, removes the whole
scan_out bus on both sides and drops fill cells. A hardened block is a box
of the reference, compared at its pins through its slow Liberty view. The
new targets ``lane_slice-final-equivalence`` and
``volume_assembler-final-equivalence`` prove the routed netlists, and
``make signoff`` runs both; CI keeps the partition's placed netlist.

4. Result
=========

.. table::

   ==================  ==========  ============  ========  ======================
   Level               Netlist     Verdict       Prover s  Compared
   ==================  ==========  ============  ========  ======================
   lane_slice          final       EQUIVALENT    1.1       811 points
   volume_assembler    final       EQUIVALENT    5.4       1,423 points, 9 boxes
   lane_slice          placed      EQUIVALENT    1.3
   volume_assembler    placed      EQUIVALENT    4.8
   ==================  ==========  ============  ========  ======================

These figures are from the layouts ls-10 and va-11; the release run repeats
both final proofs. One NAND2 changed to a NOR2 in the top's netlist gave
NOT-EQUIVALENT in 45 s in a run by hand; no case of it is kept.
