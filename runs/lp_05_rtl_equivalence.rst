.. ===========================================================================
.. lp_05_rtl_equivalence.rst : the revision's RTL against release 1.1's,
.. with points compared under conditions
.. ===========================================================================

====================================================================
RTL equivalence with release 1.1: points compared under conditions
====================================================================

1. Question
===========

``make lp-rtl-equivalence`` compares release 2.0's RTL with release 1.1's
(release 1.0's RTL with ECO 1's patches), each clock gate taken as an
enable (specification, section 17.7). Up to commit ``7dd38c6`` it proved
the partition and eight of the top's eleven units, and left the top open:
feature_accumulator undecided after 30 minutes, register_port's request
fields different at its own pins, label_allocator unproven with its new
input free, and the logic between the units open on run_arbiter's
run_empty input, which the revision ties low. Each of these is a register
or input whose value differs only where nothing reads it, which the
register-paired proof cannot express. This run asks whether the top can
be proved once the jobs say where each value is read.

2. Method
=========

The jobs of ``scripts/rtl_equivalence.jobs`` now name conditions, and
each is matched where the value goes:

.. table::

   ===================  ===============================================  ==========================================
   Job                  Condition                                        Matched by
   ===================  ===============================================  ==========================================
   feature_accumulator  stage 2 fields while stage_2_valid; stage 3      read only behind the stage's valid, proved
                        fields and selects while stage_3_valid;          within the unit
                        read_data while read_valid_2; two invariants of
                        the reference (a slot update comes with a valid
                        stage 3, a fill with a valid read word)
   feature_accumulator  output record_data while record_valid            record_output proved equal with
                                                                         record_data a free value of the
                                                                         revision's own while record_valid is low
   register_port        outputs request_write, request_addr and          register_file proved equal with them free
                        request_wdata while host_req, request or         while its request_synced is low; the link
                        cfg_ack                                          between the two is argued (section 4)
   label_allocator      input free_mask assumed zero while               labeler proved to drive free_mask zero
                        free_mask_idle                                   whenever free_mask_idle is high, from any
                                                                         state
   units                run_arbiter.run_empty left out                   neither tree's run_arbiter reads it outside
                                                                         its assertions (checked on both trees)
   ===================  ===============================================  ==========================================

A job with conditions is proved by induction over every output and every
register pair at once: a bounded check of two cycles from reset, then an
induction step (``scripts/rtl_equivalence_step.py``) from any state in
which all the assertions hold. In the step the revision's logic reads the
reference's registers wherever the hypotheses make them equal, which lets
the two sides share their unchanged logic; the step is taken once for each
combination of the condition values, each assertion proved on its own.
Monolithic attempts on the accumulator gave no answer: k-induction on the
whole miter was stopped after 20 minutes, pdr ended at its limit of an
hour, and a step with every assertion in one query at its limit of 30
minutes. Split as above, each of the 16 combinations proves its 31 to 43
assertions (the merging makes the others constant true) in a few minutes.

3. Run
======

``make lp-rtl-equivalence`` at ``70e8eda`` on release 1.1's patched
sources and the revision's, three jobs side by side and four step
combinations side by side, 24 minutes in all (the accumulator's step 671 s
of its 919 s)::

   job                                      status method      scan_en  points unproven problems  time s
   lane_slice                               PASS   paired      0          4828        0        0     313
   lane_slice.units                         PASS   paired      free       1537        0        0       1
   lane_slice.lane_registers                PASS   paired      free        351        0        0       6
   lane_slice.elastic_buffer                PASS   paired      free        457        0        0       5
   lane_slice.marker_detect                 PASS   paired      free         36        0        0       1
   lane_slice.deskew_fifo                   PASS   paired      0          1078        0        0      98
   lane_slice.pixel_unpack                  PASS   paired      free         54        0        0       1
   lane_slice.column_correction             PASS   paired      free        303        0        0       1
   lane_slice.shear_writer                  PASS   paired      0           249        0        0       3
   lane_slice.run_extractor                 PASS   paired      0           734        0        0      52
   volume_assembler                         FAIL   paired      0          8749       35        0     868
   volume_assembler.units                   PASS   paired      free       3090        0        0       7
   volume_assembler.register_port           PASS   conditional 0           114        0        0       4
   volume_assembler.register_file           PASS   paired      0           376        0        0       8
   volume_assembler.lane_aligner            PASS   from reset  0           102        0        0       7
   volume_assembler.run_arbiter             PASS   from reset  0          1018        0        0     513
   volume_assembler.labeler                 PASS   paired      free       2225        0        0      47
   volume_assembler.seam_stitcher           PASS   paired      free         81        0        0       1
   volume_assembler.merge_table             PASS   from reset  0           342        0        0      15
   volume_assembler.label_allocator         PASS   conditional 0           522        0        0      15
   volume_assembler.feature_accumulator     PASS   conditional 0          2312        0        0     919
   volume_assembler.record_output           PASS   from reset  0           591        0        0      57
   LEVEL lane_slice PASS (flat, registers paired)
   LEVEL volume_assembler OPEN (units and the logic between them, with the
      conditions listed; 1 link(s) argued, not proved)
   ARGUED volume_assembler: register_port's request fields to register_file
      across the cfg_clk to core_clk crossing: register_file reads them only
      while request_synced is high, and that this lies within the cycles in
      which register_port holds them equal is argued from the handshake
      (specification, section 8), not proved

   UNREAD volume_assembler.units: box input u_run_arbiter.run_empty, read by neither tree's module
   GUARANTEE volume_assembler.labeler: free_mask zero while free_mask_idle: proved
   21 passed, 1 failed

The flat job of the top pairs registers with no conditions and leaves the
35 points that hold a value nothing reads: the accumulator's stages, the
request fields, the aligner's tags, the merge table's last write, the
arbiter's capture register and the record word, which their units prove
from reset or under conditions. It is kept as a record of what pairing
alone reaches, and the level is judged by its units.

4. Not proved
=============

register_file copies the request fields in IDLE while request_synced is
high, two core_clk flops after register_port's request. register_port
holds them equal from the cfg_clk edge that first samples cfg_req until
cfg_ack falls, which waits for the core's acknowledge to fall. That the
first lies within the second, with each reset alone, is argued from the
handshake (specification, section 8) and not proved: a proof would need
both clocks and both resets in one model. The locked testbench's register
accesses and its resets test (each reset alone in mid-traffic) stand in,
and the run's summary keeps the top OPEN for this link.

The unit proofs hold scan_en at 0 where a gated register differs in scan
shift, as every gate opens there; the lines above give the scan_en of each
job.

5. Checks of the checks
=======================

``make lp-rtl-equivalence-conditions-case`` applies one fault for each
kind of condition (``tests/cases/lp_equivalence_conditions.sed``) and
requires each job to fail: register_port taking the request fields only for
writes, record_output's idle beat carrying the arriving word (in both trees,
so that only the free input can find it), the labeler's free_mask_idle held
high, label_allocator's banks no longer open while free_mask_idle is low,
and a units job that calls run_arbiter's run_last unread. A sixth job, on
the revision as it is, puts a condition on register_port's host_req, which
loads the same in both trees: the step's guard must refuse the merging of
its two sides, which would assume them equal where the condition is false
(added after the run above, at the next commit)::

   REASON volume_assembler.units: ERROR run_arbiter.run_last is read in the reference
   REASON volume_assembler.register_port: induction step failed, exit 1
   REASON volume_assembler.labeler: ERROR: Called with -verify and proof did fail!
   REASON volume_assembler.label_allocator: induction step failed, exit 1
   REASON volume_assembler.record_output: counterexample from reset
   ERROR merging joined the two sides of points compared under a condition: host_req
   RTL EQUIVALENCE CONDITIONS CASE: every fault was found
