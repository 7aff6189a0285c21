.. ===========================================================================
.. release_2_2.rst : runs ls3-01 to ls3-04 and va3-01 to va3-04, release 2.2
.. ===========================================================================

==============================================================
Runs ls3-01 to ls3-04 and va3-01 to va3-04: release 2.2
==============================================================

1. Change
=========

Release 2.2 mends eight faults of release 2.1 that legal input shows at the
block's ports. Both levels change, so both are laid out again from the
floorplan by release 2.0's flow (``flow/lp/``), at release 2.0's outline and
pins, in ``build/r22/``. The mends are the patches in ``revision/r22/``,
applied in name order to release 2.1's sources.

.. table::

   ===  ===========================================  ==============================  ===================================
   No.  Fault                                        Patch                           Mend
   ===  ===========================================  ==============================  ===================================
   1    a lane reset around a start decision shifts  ``01_lane_faults_rtl``          every start of an enabled lane
        the lane's runs by one plane (row 43)                                        begins a row, which a dropped
                                                                                     start leaves partial
   2    lines that every enabled lane loses lead to  ``01_lane_faults_rtl``          align_underflow also reports an
        no flush                                                                     enabled lane without lock, so
                                                                                     every lost line flushes
   3    a lane reset reaches running core logic      ``02_lane_reset_rtl``           lane_rst_n reaches the front end
        between clock edges                                                          through a core_clk synchronizer
   4    misses spread among hits stall the labeler   ``03_accumulator_rtl``          operation queue of eight
   5    rows of runs two to a word miss their        ``04_run_extractor_rtl``        read gate counts what the words
        deadline                                                                     in flight can add; queue of 16
   6    overflow missed at a merge in the 257th      ``03_accumulator_rtl``          span test on each operand, in
        plane                                                                        every update and merge
   7    a cfg reset that cuts a waiting access:      ``05_register_port_rtl``        the cut access completes without
        the next access gets its acknowledge                                         an acknowledge
   8    a core reset just before cfg_ack rises       ``05_register_port_rtl``        the cfg side's own synchronizer
                                                                                     of core_rst_n gates the check
   ===  ===========================================  ==============================  ===================================

The review of faults 1 to 3 as an architecture change came before their
RTL (design review, section 5, rows 49 to 63); rows 64 to 67 came from
building and testing the rest.

2. Tests
========

The testbench gains four runs, ``lane_faults`` (scenes 1 to 6),
``cfg_races`` (1 and 2), ``label_rate`` (1 to 7) and ``span`` (1 to 7),
and ``corner_cases``, which runs the four in one, since the sign-off bench
takes twelve runs at most. The four testbench patches add 474, 224, 11 and
14 lines and remove none (``make r22-patch-check``). ``make r22-runs-release``
runs each scene that shows a fault alone on release 2.1's RTL with release
2.2's testbench and model: all 16 fail (lane_faults 1 to 6, cfg_races 1
and 2, label_rate 1 to 6, span 1 and 2). ``make r22-runs`` runs the twelve
runs on release 2.2's RTL with the white-box probes built in.

.. table::

   ===============  ==================  ==================  =============================
   Run              Release 2.1's RTL   Release 2.2's RTL   Note
   ===============  ==================  ==================  =============================
   workload to      pass                pass                unchanged runs
   dropout, but
   labels
   labels           pass                **fail**            132 labels a plane truncate
                                                            no row (row 64)
   corner_cases     16 scenes fail      pass                57 s of CPU
   ===============  ==================  ==================  =============================

The run ``labels`` fails on release 2.2. Its plane of 132 labels (131 that
miss and one still in its slot) took 264 cycles in release 2.1, two of
them lost while the four-entry operation queue was full, and truncated
rows within the run's 7 to 9 planes. With the accumulator's queue of eight
the plane takes 262 cycles; with the extractor's queue of 16 an overrun of
two cycles a plane is absorbed for about 30 planes. Three forms of the
accumulator were tried, on release 2.1's RTL and in the full tree:

.. table::

   ======================================  =============  =============
   Accumulator                             2.1 + it       2.2 tree
   ======================================  =============  =============
   queue of four (release 2.1)             pass           fail
   queue of eight (released in 2.2)        fail           fail
   queue of eight, slot freed in the       fail           fail
   cycle of its last update
   queue of four, hits pass a waiting      pass           fail
   miss
   ======================================  =============  =============

The run extractor's queue of 16 is what fault 5 needs: with 12 records, 11
of 48 rows of the reported case were still truncated, and with 8 every
one. So no mend of fault 5 keeps the run's check, and the check stays in
and fails (``signoff/pending``). Sign-off measures coverage and mutants
only when every run passes, so ``make r22-bench-figures`` measures them
without that run as a stand-in.

3. Layouts
==========

Runs ls3-01 and va3-01 ran release 2.1's sources through release 2.2's
build as a trial of the configuration: the partition's final DEF came out
byte for byte as release 2.0's (``5e018fb99c037b08``), in 1.5 minutes, and
the top in 6.5. Run ls3-02 laid out the partition with faults 1 to 3
mended; its placement first stopped on the new synchronizer's data input,
which the constraints did not time, and the partition's own func SDC
(``constraints/lane_slice_r22_func.sdc``) gives lane_rst_n an arrival on
core_clk so that the 4.0 ns bound times it. ls3-03 and va3-03 had every
mend, with the accumulator's slot released in the cycle of its last update;
ls3-04 and va3-04 are release 2.2.

.. table::

   ======  ===============================  ======  =======  ===  ========  ======
   Run     Sources                          WNS ns  Hold ns  DRC  Cells     Util %
   ======  ===============================  ======  =======  ===  ========  ======
   ls3-01  release 2.1                      +1.004  n/a      0    14,766    n/a
   ls3-02  faults 1 to 3                    n/a     n/a      0    n/a       n/a
   ls3-03  every mend                       +0.954  +0.140   0    16,705    69.11
   va3-03  every mend                       +0.642  n/a      0    49,761    51.23
   ls3-04  release 2.2                      +0.954  +0.140   0    16,705    69.11
   va3-04  release 2.2                      +0.510  +0.339   0    50,697    51.52
   ======  ===============================  ======  =======  ===  ========  ======

WNS and hold are the flow's final func figures, setup at slow and hold at
the worse corner; ls3-03 and ls3-04 are the same partition.

4. Sign-off
===========

Both levels were signed off with ``--record`` in the development build,
the partition first (``make signoff-lane_slice_r22`` and ``make
signoff-volume_assembler_r22``). Every check that does not run the
testbench passed on both: size, placement, structure, grid, antenna,
crossings, equivalence, electrical, parasitics, slack, corners, LVS,
routing, constraints, exceptions, SDC, power, RTL, IR, DRC and goals. The
bench, coverage, mutant and gate-level checks end open on the run
``labels`` (section 2, ``signoff/pending``), and the top's levels check
open on the partition's verdict.

.. table::

   ==================  ===============================  ===============================
   Figure              ls3-04 (lane_slice_r22)          va3-04 (volume_assembler_r22)
   ==================  ===============================  ===============================
   verdict             OPEN, 25 passed                  FAIL, 25 passed (gatesim, see
                                                        below)
   setup func          +0.762 / +1.592 / +1.913         +0.284 / +1.687 / +1.770
   slow/typ/fast ns
   setup shift ns      +11.147 / +12.168 / +12.740      +12.563 / +15.388 / +16.949
   hold, worst ns      +0.125 fast                      +0.125 fast
   power, window       17.34 mW (goal 18.49)            89.46 mW, own 19.08 (goals
                                                        109.30 and 34.62)
   static IR drop      0.047 %                          0.080 %
   cells, placed       16,705                           50,697 own
   ==================  ===============================  ===============================

The first runs of the partition's sign-off met two faults of the new
runs. Two module variables of the lane-fault runs changed the simulator's
random start values, and the released register-port monitor, which
compares cfg_rdata at every falling edge of cfg_clk, then met a falling
edge at time 0 with cfg_rdata at its random value: every gate-level run
from seed 2 failed at 0 ns, and after the variables moved into the tasks,
from seed 1. The monitor's start value at power-up mended it at RTL and in
the partition's runs (ls3-04: 22 of 24 gate-level items, all but
``labels``), but the top's gate-level runs still failed from seed 3,
since at gate level cfg_rdata settles at time 0 after that value is
taken. The last form of the patch also holds cfg_clk high from time 0 to
its first rising edge, so no falling edge comes before the first reset
(design review, row 68). The whole sign-off runs above ran before that
form; sign-off's gate-level group was then run alone on both levels with
it (``signoff run ... --only gatesim``), with the results below.

.. table::

   ==================  ===========================  ===========================
   Gate-level group    lane_slice_r22               volume_assembler_r22
   ==================  ===========================  ===========================
   at ``390e1b2``      OPEN, 22 of 24 items, 1,242  OPEN, 22 of 24 items, 1,097
                       s                            s
   failing items       synth and final netlists of  synth and final netlists of
                       ``labels``, every start      ``labels``, every start
                       (listed)                     (listed)
   ==================  ===========================  ===========================

Every other run, ``corner_cases`` among them, passes on both netlists of
both levels from the all-ones start and seeds 1 to 3.

``make r22-checks`` passed all seven of the project's checks on the
layouts, ``make r22-readback`` read back every hand-off SDC against the
sign-off runs and held the views to their corner order, ``make
r22-check-reset-assertion`` passed (+0.908 ns setup at slow, +0.392 ns hold
at fast, 11 of the paths into the correction table) and its case with a
3.0 ns clock fails, and both final netlists are proved equal to the
patched RTL (``make lane_slice_r22-final-equivalence``, ``make
volume_assembler_r22-final-equivalence``: EQUIVALENT).

5. Coverage and mutants
=======================

Sign-off measures neither while a run fails. ``make r22-bench-figures``
runs its bench, coverage and mutant groups on copies of both
configurations without ``labels``; its own verdicts fail only on the
pending rows that then match nothing.

.. table::

   ==================  ===========================  ===========================
   Figure, at          lane_slice_r22               volume_assembler_r22
   ``390e1b2``
   ==================  ===========================  ===========================
   runs                11 of 11 pass                11 of 11 pass
   line and branch     99.5 % and 98.3 %            99.4 % and 97.9 %
   coverage
   mutants, all and    27 of 30, 19 of 20 (bars 85  29 of 30, 19 of 20 (bars 26
   control logic       % of all)                    and 14)
   survivors           a reset_sync's test_mode     the ring's extra read, the
                       stuck at 1, a synchronizer   column correction's
                       stage never reset, the       table_done stuck at 1
                       extractor's row_partial
                       stuck at 0, pixel_valid
                       never reset (control)
   ==================  ===========================  ===========================

Scene 7 of ``label_rate`` (160 labels a plane) was added because, without
``labels``, no passing run truncates a row: before it the partition's
stand-in caught 25 of 30, the read of TRUNCATE_COUNT, the extractor's
deadline rewind and the row's partial flag among the survivors.

6. Not run
==========

The whole ``make signoff`` from a clean checkout, which rebuilds releases
1.0 to 2.1 and builds release 2.2, was not run: it takes over four hours.
``signoff run --release`` was not run on release 2.2's levels, which are
not signed off. CI (``.ci/run`` in a clean clone with an empty HOME) passed 17 of 17, in
1,091 s at ``0d45afe`` and in 651 s at ``440731e``.
