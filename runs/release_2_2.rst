.. ===========================================================================
.. release_2_2.rst : runs ls3-01 to ls3-07 and va3-01 to va3-07, release 2.2
.. ===========================================================================

==============================================================
Runs ls3-01 to ls3-07 and va3-01 to va3-07: release 2.2
==============================================================

1. Change
=========

Release 2.2 mends nine faults of release 2.1 that legal input shows at the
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
   9    rows whose runs lie late in the row miss     ``11_run_extractor_rtl``        a row is truncated only when its
        their deadline (fault 5 beyond runs near                                     end-of-row record is not queued
        column 0)                                                                    by the next start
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

The other way out was then measured in a scratch build, not part of the
release: release 2.2's patches with the last accumulator of the table
(queue of four, hits pass a waiting miss, with the span test of fault 6)
and release 2.1's run extractor, through ``make r22-runs`` with the
patch list given on the command line. All eleven released runs pass,
``labels`` among them, and so do ``label_rate`` scenes 1, 2 and 7 (fault
4 and the 160-label overload) and ``span`` 1 to 7. ``label_rate`` scenes
3 to 6, the cases of fault 5, fail as on release 2.1 (every row of every
lane truncated in scene 3, TRUNCATE_COUNT 8 a lane), so
``corner_cases`` fails. Both levels pass every released run only if fault
5 stays unmended; with fault 5 mended, the check of ``labels`` fails.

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

6. Whole sign-off from a clean checkout
=======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of ``149d95d`` with an empty build folder, from 16:28 to 19:11
(9,779 s). ``149d95d`` differs from ``390e1b2`` in ``mk/release.mk`` and
``mk/lp.mk`` alone: ``make signoff`` now runs three sequences side by
side (release 1.0 and ECO 1; release 2.0 and ECO 2; release 2.2), with
release 1.0's views as the first step of the first, and makes the cell
models that the second and third read before them. Its runs of release
2.2's levels are ls3-05 and va3-05. 52 of its 55 steps passed; the three
that failed are release 2.2's and fail on the run ``labels`` alone.

Every layout was built again byte for byte (first 16 hex digits of the
SHA-256 of the synthesized netlist and of the final DEF):

.. table::

   =====================  ==================  ==================  ==============================
   Level                  Netlist             Final DEF           Equal to
   =====================  ==================  ==================  ==============================
   release 1.0 partition  6162c40468f140fd    ff2edd03bc7c7c7f    release 1.0 (ls-14)
   release 1.0 top        58c238269348f5d9    651c9106ed625430    release 1.0 (va-19)
   ECO 1 (release 1.1)    b9b4c8a792aeb7ac    9186dbe7873de948    release 1.1 (va-24)
   release 2.0 partition  d49c0e5abc5a00ae    5e018fb99c037b08    release 2.0 (ls2-07)
   release 2.0 top        e1f784ef5da7bc0f    c588d654bce67632    release 2.0 (va2-17)
   ECO 2 (release 2.1)    6d3ad304884bbd7d    59adfca45d1e5c2f    release 2.1 (va2-23)
   release 2.2 partition  953850254728d544    3c317b2f26c0c5bd    ls3-04, development build
   release 2.2 top        97076a15cf001b45    f6a986e4be986322    va3-04, development build
   =====================  ==================  ==================  ==============================

.. table::

   ========================================  ======  ==============================================
   Step                                      Time s  Result
   ========================================  ======  ==============================================
   handoff                                   423     release 1.0's levels to their views
   lane_slice-final-equivalence              2       EQUIVALENT
   volume_assembler-final-equivalence        15      EQUIVALENT
   signoff-lane_slice                        702     SIGNOFF PASS, 29 passed
   signoff-volume_assembler                  1698    SIGNOFF PASS, 30 passed
   checks                                    775     all seven PASS
   handoff-readback                          181     PASS
   reports                                   311     PASS
   eco1-handoff                              316     ECO 1's views
   volume_assembler_eco1-final-equivalence   7       EQUIVALENT
   signoff-volume_assembler_eco1             1620    SIGNOFF PASS, 31 passed
   eco1-checks                               440     all seven PASS
   eco1-readback                             72      PASS
   eco1-reports                              123     PASS
   shift-views-released                      407     8 of 8 timing checks on each released top
   lp-handoff                                476     release 2.0's levels to their views
   lane_slice_lp-final-equivalence           9       EQUIVALENT
   volume_assembler_lp-final-equivalence     30      EQUIVALENT
   lp-labeler-bench                          23      BENCH PASS
   lp-gating                                 314     GATING PASS
   lp-patch-check                            1       PASS
   lp-runs-release                           154     PASS
   signoff-lane_slice_lp                     1579    SIGNOFF PASS, 29 passed
   signoff-volume_assembler_lp               2150    SIGNOFF PASS, 30 passed
   lp-checks                                 498     all seven PASS
   lp-readback                               136     PASS
   lp-reports                                256     PASS
   lp-images                                 9       PASS
   eco2-handoff                              431     ECO 2's views
   volume_assembler_eco2-final-equivalence   20      EQUIVALENT
   eco2-patch-check                          0       PASS
   eco2-runs                                 308     eleven runs PASS
   eco2-runs-release                         147     dropout fails on release 2.0's RTL, as it must
   signoff-volume_assembler_eco2             1856    SIGNOFF PASS, 31 passed
   eco2-checks                               523     all seven PASS
   eco2-readback                             113     PASS
   eco2-reports                              477     PASS
   eco2-images                               5       PASS
   eco2-layers                               14      PASS
   lp-spare-cases                            248     PASS, every case fails as it must
   r22-handoff                               510     release 2.2's levels to their views
   lane_slice_r22-final-equivalence          12      EQUIVALENT
   volume_assembler_r22-final-equivalence    29      EQUIVALENT
   r22-labeler-bench                         30      BENCH PASS
   r22-patch-check                           0       PASS
   r22-runs                                  930     **FAIL**: 11 of 12 runs pass, ``labels``
                                                     fails (132 labels per plane truncated no row)
   r22-runs-release                          809     PASS, all 16 fault scenes fail on release
                                                     2.1's RTL
   signoff-lane_slice_r22                    2136    **SIGNOFF OPEN** (ls3-05), 25 passed; open:
                                                     bench, coverage, mutants, gatesim
   signoff-volume_assembler_r22              1962    **SIGNOFF OPEN** (va3-05), 25 passed; open:
                                                     bench, coverage, mutants, gatesim, levels
   r22-checks                                343     all seven PASS
   r22-check-reset-assertion                 7       PASS
   r22-check-reset-assertion-case            3       PASS (the case fails as it must)
   r22-readback                              114     PASS
   r22-reports                               486     PASS
   r22-images                                8       PASS, pictures byte for byte as committed
   ========================================  ======  ==============================================

The sign-off runs ls3-05 and va3-05 give every figure of ls3-04 and
va3-04 in section 4 to the last digit, and va3-05 is the top's whole
sign-off with the testbench's last form: its gate-level group is open on
``labels`` alone (22 of 24 items), as in the rerun at ``390e1b2``, so the
top is OPEN, not FAIL. The items open on both levels are the rows of
``signoff/pending`` (row 64), and the top's levels check waits on the
partition's verdict. The reports that the run wrote differ from the
committed ones in the checkout's hash alone, except release 1.0's cell
counts, where the report's script (changed for the spare cells of release
2.0) now adds its paragraph on spare cells in use; that report is
committed as the run wrote it.

7. Release bars
===============

``make release-bars-lane_slice_r22`` and ``make
release-bars-volume_assembler_r22`` (``signoff run --release``) then ran
side by side in the same checkout, on ls3-05 and va3-05, from 18:29 to
19:03. Both end SIGNOFF FAIL with 26 passed, the record among them (38 and
39 items): the bars take no pending rows, so bench, coverage, mutants and
the gate-level runs fail on ``labels``, and the top's levels check on the
partition's verdict. Every other check passes at the bars.

.. table::

   ========================  ==================================================  ======
   Configuration             Verdict                                             Time
   ========================  ==================================================  ======
   ``lane_slice_r22``        SIGNOFF FAIL, 26 passed; failed: bench, coverage,   33 min
                             mutants, gatesim
   ``volume_assembler_r22``  SIGNOFF FAIL, 26 passed; failed: bench, coverage,   34 min
                             mutants, gatesim, levels
   ========================  ==================================================  ======

8. CI and what was not run again
=================================

CI (``.ci/run`` in a clean clone with an empty HOME) passed 17 of 17, in
1,091 s at ``0d45afe``, in 651 s at ``440731e`` and in 793 s at
``3176065``. The stand-in coverage
and mutants of section 5 (``make r22-bench-figures``) were not run again
at ``149d95d``; the sources they read did not change.

9. Rows whose runs lie late
===========================

A row had to be sent whole, its end-of-row record taken by the run
arbiter, before the next start. A row's runs reach the run port only as its
words are read, a run in group g no earlier than about a + 9 + 5g/4, so
with the first run in group 32 the labeler idled until about a + 49 and a
plane of 248 runs took it past the next start at about a + 262. The row is
now truncated only when its end-of-row record is not queued by the next
start; a complete row keeps its records, which leave ahead of the next
row's (``revision/r22/11_run_extractor_rtl.patch``, design review, section
6). The review of that change as an architecture change came before the
RTL (rows 69 to 75), and the limit left the specification (sections 7 and
13.2).

The new run ``late_runs`` has four scenes of the same form: after a line
with every pixel on, 40 planes with one-pixel runs two to a word on every
lane's columns, below one object, at skews of 0, 10, 20 and 30 words,
identity tables and threshold 1000. It is also part of ``corner_cases``,
since the sign-off bench takes twelve runs at most
(``revision/r22/12_testbench_late_runs.patch``, 53 lines added, none
removed). ``make r22-runs-before`` runs each scene alone on release 2.2's
RTL before the mend, ``make r22-runs-release`` on release 2.1's.

.. table::

   =====================================  ==============================  ==========================
   Scene                                  Before the mend                 After
   =====================================  ==============================  ==========================
   1  62 runs a lane from column 128      every row truncated              1 record, exact, not
                                          (TRUNCATE_COUNT 40 a lane),      lossy; no truncation
                                          75 records, all lossy
   2  64 runs a lane from column 128      the same                         the same
   3  62 runs a lane from column 64       the same                         the same
   4  56 runs a lane from column 128      lane 3: 37 rows truncated, 1     the same
                                          record, lossy
   =====================================  ==============================  ==========================

Every scene fails alone on release 2.1's RTL too. With the mend, ``make
r22-runs`` passes all twelve runs, ``labels`` with the locked testbench
among them (no row truncated at 132 labels a plane), and ``corner_cases``
took 54 s of CPU with ``late_runs`` in it.

The row ends were measured in a scratch build, not part of the project,
with the extractor's row state printed at each start (``finish_push`` and
the pop of an end-of-row record). Cycles are counted from a, when
align_start reaches the partition port, and a' is the next start.

.. table::

   =============================================  ================  ========================
   Case                                           Row complete by   End-of-row record at
                                                                    the run port by
   =============================================  ================  ========================
   64 runs a lane from column 128 (256 a plane)   a + 237           a' + 89
   62 runs a lane from column 128                 a + 234           a' + 89
   62 runs a lane from column 64                  a + 239           a' + 89
   56 runs a lane from column 128                 a + 218           a' + 3
   64 runs a lane two to a word from column 0     a + 246           a + 257
   131 labels a plane (``label_rate`` scene 6)    a + 187           a + 244
   =============================================  ================  ========================

The same build ran a plane end of 16 closes right after eight planes of
216 late runs, which design review row 73 asks about, with no record
dropped and no truncation; the release 2.2 RTL before the mend truncated a
row in every lane there. No case with more closes was run.

10. Layouts ls3-06 and va3-06
=============================

Both levels were laid out again with the mend (``make r22-handoff
THREADS=8``, 16 minutes for both). Only the partition's RTL changed, but
the top's synthesized netlist changes with the partition's views, so both
levels are new layouts.

.. table::

   ======  ===============================  ======  =======  ===  ========  ======
   Run     Sources                          WNS ns  Hold ns  DRC  Cells     Util %
   ======  ===============================  ======  =======  ===  ========  ======
   ls3-04  release 2.2 at ``390e1b2``       +0.954  +0.140   0    16,705    69.11
   va3-04  release 2.2 at ``390e1b2``       +0.510  +0.339   0    50,697    51.52
   ls3-06  release 2.2 with the row mend    +0.910  +0.136   0    16,691    69.20
   va3-06  release 2.2 with the row mend    +0.539  +0.137   0    51,789    52.20
   ======  ===============================  ======  =======  ===  ========  ======

WNS and hold are the flow's final func figures, setup at slow and hold at
the worse corner. The SHA-256 of the synthesized netlists and final DEFs
begin ``d91efc4e73adf9aa`` and ``47f8988d60ed9217`` (partition),
``01c9cf210f020b85`` and ``434d5ba8f479180c`` (top).

The partition's sign-off with ``--record`` in the development build (run
ls3-06) failed two checks. Its crossing check found the first stage of a
synchroniser feeding the scan chain's lockup latch
(``u_elastic_buffer.u_status_sync.stage1[1]`` to ``scan_lockup_3_0`` and
stage 2): the lane_clk flops went into chain 3 right behind that flop, and
the stitch moved first stages only off a chain's end. The gate-level run
``corner_cases`` on the final netlist gave no verdict within 20 minutes
from any start (23 of 24 items). It then held ``late_runs`` whole, with its
1,024 table writes, and the machine ran a load of about 46 on 15 cores,
with the whole ``make signoff`` of a first clean checkout of ``e77af6d``
beside it. The run was stopped before its mutant check ended, and so was
that clean run. ``corner_cases`` now runs the four late scenes over 10
planes each on the lanes as ``label_rate`` leaves them, 290 us of simulated
time instead of about 1.2 ms, and ``late_runs`` keeps 40 planes a scene
(``d954823``). The crossing was read only after the next clean run met it
again (section 11). The project's seven checks passed on ls3-06 and
va3-06.

11. Whole sign-off from a clean checkout of ``d954823``
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of ``d954823`` with an empty build folder from 23:09. Release 2.2's
levels came out byte for byte as ls3-06 and va3-06, and its sequence
passed every step up to the partition's sign-off: both final netlists
EQUIVALENT, the labeler bench, the patch check, ``make r22-runs`` (twelve
of twelve runs, 983 s), ``make r22-runs-release`` (every fault scene and
the four late scenes fail on release 2.1's RTL, 1,164 s) and ``make
r22-runs-before`` (the four late scenes fail on the RTL before their mend,
675 s). The partition's sign-off then ended SIGNOFF FAIL with 28 passed,
on the crossing of section 10 alone, in 3,072 s. Its bench (16 of 16),
coverage, mutants and gate-level group (24 of 24, ``corner_cases`` on the
final netlist in about 15 minutes a start) passed. Release 2.2's sequence
was stopped there, before the top's sign-off. The other two sequences ran
on until 02:55, and every one of their 40 steps passed: releases 1.0,
1.1, 2.0 and 2.1 rebuilt byte for byte (the SHA-256 of section 6's
table), SIGNOFF PASS on their six sign-off levels with the locked
testbench and its changed run ``labels``, and their checks, read-backs, reports,
gating, patch, runs and spare-cell steps. ``make signoff`` then reported
1 of 56 steps failed: 48 of the 49 steps run passed, and release 2.2's
last seven steps (the top's sign-off and the checks, read-back, reports
and pictures after it) were not run in that checkout.

12. Layouts ls3-07 and va3-07
=============================

``flow/scan_stitch.tcl`` now also moves a synchroniser's first stage away
from a change of clock tree, as it already did from a chain's end: the
nearest other flop of the same tree takes its place in front of the
lockup latch. In the final DEFs of releases 1.0, 1.1, 2.0 and 2.1 and of the
top va3-06 no flop named stage1 drives a lockup latch's input (read from
the DEFs of the clean checkout of ``d954823``), so their chains do not
change; ls3-06 had one. The partition was laid out again from placement
(run ls3-07, 2 minutes), and the top from synthesis on the new views
(va3-07).

.. table::

   ======  ===============================  ======  =======  ===  ========  ======
   Run     Sources                          WNS ns  Hold ns  DRC  Cells     Util %
   ======  ===============================  ======  =======  ===  ========  ======
   ls3-07  release 2.2, chains mended       +1.040  +0.112   0    16,888    70.30
   va3-07  release 2.2, chains mended       +0.593  +0.139   0    51,390    52.13
   ======  ===============================  ======  =======  ===  ========  ======

The SHA-256 of the partition's synthesized netlist is unchanged
(``d91efc4e73adf9aa``), its final DEF begins ``fdbb61044f3d0840``; the
top's synthesized netlist and final DEF begin ``8983f084c9d5aca3`` and
``af48434396788954``. No stage1 flop drives a lockup latch in either.

``make signoff-lane_slice_r22`` with ``--record`` gave **SIGNOFF PASS**
(29 passed) in 3,014 s, crossings, bench (16 of 16), coverage (99.5 % of
lines, 98.6 % of branches), mutants (28 of 30, 19 of 20 in control logic)
and the gate-level group (24 of 24, ``corner_cases`` on the final
netlist from every start) among them. The surviving mutants are the
front reset's test_mode stuck at 1, the status synchroniser's first stage
never reset, and the unpacker's pixel_valid never reset (control), as at
``390e1b2``. ``make signoff-volume_assembler_r22`` with ``--record``
then gave **SIGNOFF PASS** (30 passed, every goal met, the levels check on
the partition's verdict) in 3,278 s: bench 20 of 20, coverage (99.6 % and
98.5 %), mutants (29 of 30, 19 of 20 in control logic; survivors the
ring's extra read and the column correction's table_done stuck at 1) and
gate-level group 24 of 24.

.. table::

   ==================  ===============================  ===============================
   Figure              ls3-07 (lane_slice_r22)          va3-07 (volume_assembler_r22)
   ==================  ===============================  ===============================
   verdict             PASS, 29 passed                  PASS, 30 passed
   setup func          +0.901 / +1.526 / +1.819         +0.334 / +1.668 / +1.755
   slow/typ/fast ns
   setup shift ns      +10.977 / +12.039 / +12.630      +13.062 / +15.713 / +17.182
   hold, worst ns      +0.117 fast                      +0.135 fast
   power, window       17.79 mW (goal 18.49)            91.83 mW, own 19.65 (goals
                                                        109.30 and 34.62)
   static IR drop      0.064 %                          0.094 %
   cells, placed       16,888                           51,390 own
   ==================  ===============================  ===============================

Both final netlists are proved equal to the patched RTL (EQUIVALENT), the
project's seven checks pass on the layouts (``make r22-checks``), and the
lane reset's assertion passes at +0.811 ns setup at slow and +0.351 ns hold
at fast, with its case failing as it must.

13. Release bars
================

``make release-bars-lane_slice_r22`` (``signoff run --release``) on ls3-07
passed: SIGNOFF PASS, 30 passed, the record among them (39 items), in
about 52 minutes beside the top's sign-off. ``make
release-bars-volume_assembler_r22`` on va3-07 then passed: SIGNOFF PASS, 31
passed, the record (40 items) and the levels check among them, in about 35
minutes. ``make r22-readback`` read every hand-off SDC of both levels back
against the two sign-off runs and held the views to their corner order
(VIEWS PASS).

14. CI and what was not run
===========================

CI (``.ci/run`` in a clean clone of ``4964b7c`` with an empty HOME and an
empty build folder) passed 17 of 17 checks in 2,808 s. It ran beside the
top's sign-off, the partition's release bars and the end of the clean
checkout's run, at a load of 20 to 30 on 15 cores; its longest sequence,
the top's bench, coverage and mutants, took 1,881 s. In that clone the
placement of release 1.0's and release 2.0's partitions, with the new scan
stitch, came out byte for byte as in the clean checkout of ``d954823``
(``3_place.def``, ``3_place.v`` and ``3_resize.def``).

The whole ``make signoff`` was not run from a clean checkout of
``4964b7c``: its release 2.2 levels and steps were run in the development
build alone, by the same make rules, and the four earlier releases were
last rebuilt from ``d954823``. The placements of release 1.0's and 2.0's
tops were not run again with the new scan stitch; their final DEFs hold no
first stage in front of a lockup latch, so the stitch moves none of their
flops.

15. Whole sign-off from a clean checkout of ``1c6666a``
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of ``1c6666a`` with an empty build folder, from 05:08 to 07:52
(9,831 s). ``1c6666a`` differs from ``4964b7c`` in records, reports and
documents alone. Its runs of release 2.2's levels are ls3-08 and va3-08.
``make signoff`` reported **0 of 56 steps failed**: every step of the
three sequences passed.

Every layout was built again byte for byte (first 16 hex digits of the
SHA-256 of the synthesized netlist and of the final DEF):

.. table::

   =====================  ==================  ==================  ==============================
   Level                  Netlist             Final DEF           Equal to
   =====================  ==================  ==================  ==============================
   release 1.0 partition  6162c40468f140fd    ff2edd03bc7c7c7f    release 1.0 (ls-14)
   release 1.0 top        58c238269348f5d9    651c9106ed625430    release 1.0 (va-19)
   ECO 1 (release 1.1)    b9b4c8a792aeb7ac    9186dbe7873de948    release 1.1 (va-24)
   release 2.0 partition  d49c0e5abc5a00ae    5e018fb99c037b08    release 2.0 (ls2-07)
   release 2.0 top        e1f784ef5da7bc0f    c588d654bce67632    release 2.0 (va2-17)
   ECO 2 (release 2.1)    6d3ad304884bbd7d    59adfca45d1e5c2f    release 2.1 (va2-23)
   release 2.2 partition  d91efc4e73adf9aa    fdbb61044f3d0840    release 2.2 (ls3-07)
   release 2.2 top        8983f084c9d5aca3    af48434396788954    release 2.2 (va3-07)
   =====================  ==================  ==================  ==============================

Release 2.2's final GDS files differ from the development build's in the
time stamps of their library and cell headers alone: with those records'
dates left out, the two files of each level hash equal (read by a short
script over the GDS records, not committed).

.. table::

   ========================================  ======  ==============================================
   Step                                      Time s  Result
   ========================================  ======  ==============================================
   handoff                                   491     release 1.0's levels to their views
   lane_slice-final-equivalence              2       EQUIVALENT
   volume_assembler-final-equivalence        6       EQUIVALENT
   signoff-lane_slice                        564     SIGNOFF PASS, 29 passed
   signoff-volume_assembler                  1831    SIGNOFF PASS, 30 passed
   checks                                    634     all seven PASS
   handoff-readback                          166     PASS
   reports                                   308     PASS
   eco1-handoff                              375     ECO 1's views
   volume_assembler_eco1-final-equivalence   10      EQUIVALENT
   signoff-volume_assembler_eco1             1801    SIGNOFF PASS, 31 passed
   eco1-checks                               439     all seven PASS
   eco1-readback                             129     PASS
   eco1-reports                              273     PASS
   shift-views-released                      943     PASS, 8 of 8 timing checks on each released top
   lp-handoff                                531     release 2.0's levels to their views
   lane_slice_lp-final-equivalence           5       EQUIVALENT
   volume_assembler_lp-final-equivalence     17      EQUIVALENT
   lp-labeler-bench                          16      PASS
   lp-gating                                 261     PASS
   lp-patch-check                            0       PASS
   lp-runs-release                           111     PASS
   signoff-lane_slice_lp                     1664    SIGNOFF PASS, 29 passed
   signoff-volume_assembler_lp               1879    SIGNOFF PASS, 30 passed
   lp-checks                                 684     all seven PASS
   lp-readback                               203     PASS
   lp-reports                                304     PASS
   lp-images                                 7       PASS
   eco2-handoff                              306     ECO 2's views
   volume_assembler_eco2-final-equivalence   13      EQUIVALENT
   eco2-patch-check                          1       PASS
   eco2-runs                                 270     PASS
   eco2-runs-release                         148     PASS (dropout fails on release 2.0's RTL)
   signoff-volume_assembler_eco2             2508    SIGNOFF PASS, 31 passed
   eco2-checks                               276     all seven PASS
   eco2-readback                             61      PASS
   eco2-reports                              349     PASS
   eco2-images                               4       PASS
   eco2-layers                               14      PASS
   lp-spare-cases                            199     PASS, every case fails as it must
   r22-handoff                               567     release 2.2's levels to their views
   lane_slice_r22-final-equivalence          9       EQUIVALENT
   volume_assembler_r22-final-equivalence    20      EQUIVALENT
   r22-labeler-bench                         30      PASS
   r22-patch-check                           1       PASS
   r22-runs                                  930     PASS, twelve of twelve runs
   r22-runs-release                          1003    PASS, every fault scene and the four late
                                                     scenes fail on release 2.1's RTL
   r22-runs-before                           519     PASS, the four late scenes fail on the RTL
                                                     before their mend
   signoff-lane_slice_r22                    2874    **SIGNOFF PASS** (ls3-08), 29 passed
   signoff-volume_assembler_r22              3005    **SIGNOFF PASS** (va3-08), 30 passed
   r22-checks                                306     all seven PASS
   r22-check-reset-assertion                 8       PASS, +0.811 ns setup at slow, +0.351 ns
                                                     hold at fast
   r22-check-reset-assertion-case            4       PASS (the case fails as it must)
   r22-readback                              78      PASS
   r22-reports                               389     PASS
   r22-images                                4       PASS
   ========================================  ======  ==============================================

The sign-off reports of ls3-08 and va3-08 (``report.json``) hold every item
and figure of ls3-07's and va3-07's (section 12) to the last digit; they
differ in run times, in the paths of the build folder, and in the number
that names the top's surviving control mutant after a redraw (104 for
105), which is the same mutant of ``column_correction.sv``. The reports
that the run wrote differ from the committed ones in the checkout's hash
alone.

16. Release bars in the clean checkout
======================================

In the same checkout, ``make release-bars-lane_slice_r22`` and ``make
release-bars-volume_assembler_r22`` (``signoff run --release``) ran side by
side from 07:56: **SIGNOFF PASS** on ls3-08 with 30 passed, the record
among them (39 of 39 items), in 2,258 s, and **SIGNOFF PASS** on va3-08
with 31 passed, the record (40 of 40 items) and the levels check among
them, in 2,214 s.
