.. ===========================================================================
.. lane_slice_09_mutants.rst : mutant survivors of both draws
.. ===========================================================================

=================================
Mutant survivors of both draws
=================================

1. Failure
==========

The sign-off's mutant draws left three survivors in the partition's draw
(27 of 30 and 19 of 20 control mutants killed) and six in the top's (26 of
30 and 17 of 20).

::

   survivor 10 (all): rtl/sync_bits.sv:16: u_elastic_buffer.u_status_sync.stage1 is never reset
   survivor 25 (all): rtl/run_extractor.sv:182: u_run_extractor.row_partial stuck at 0
   survivor 29 (all): rtl/run_extractor.sv:528: '!row_run_queued && (accepted == 2'd0)' inverted
   survivor 8 (all): rtl/merge_table.sv:119: u_merge_table.node[5] stuck at 1 in 'write_address == node'

2. Diagnosis
============

Each survivor was worked through against the specification. Three could
change a port in a legal sequence that the testbench did not make: a
partial row after a SHEAR write while the labeler is behind, a union that
lands while the east lane still looks up the loser, and a register-port
capture that the interface states. The others change no port of the block
in any legal sequence; the reason for each is in the specification,
section 16.1. One of them, the empty flag of a finished row, reaches only
assertions in the top, which is a question of the RTL and is listed in
the design review (finding 22).

3. Fix
======

The testbench gained three scenes (commit 01bc2f2): test=labels rewrites
lane 1's SHEAR0 while the labeler is behind and no record may hold pixels of
lane 1's next seven planes; test=topology repeats objects across each seam
so that a west-lane union meets an east-lane lookup of the loser five
times; test=resets moves cfg_addr and cfg_wdata after the capture edge and
the captured pair must be kept.

4. Result
=========

.. table::

   ==========================  =============  =============
   Draw                        Before         After
   ==========================  =============  =============
   lane_slice, all mutants     27 of 30       28 of 30
   lane_slice, control         19 of 20       19 of 20
   volume_assembler, all       26 of 30       27 of 30
   volume_assembler, control   17 of 20       17 of 20
   ==========================  =============  =============

The top's control score stays at 17 of 20 because the restructured labeler
brought a new survivor (run_active cleared after every step, which changes
only the timing of the record stream) while the register-port mutant was
killed. The draws of the final sign-off runs are given in ``runs/table.rst``.
The bench's run time rose by 1.8% in simulated cycles.
