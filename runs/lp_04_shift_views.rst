.. ===========================================================================
.. lp_04_shift_views.rst : runs va2-14, va2-15, va-25 and va-26, scan shift
.. on the partition's shift views
.. ===========================================================================

================================================================
Runs va2-14, va2-15, va-25 and va-26: shift on the shift views
================================================================

1. Question
===========

Up to run va2-13 every top's sign-off timed scan shift with lane_slice's
func view, since a hardened block's ``lib`` entry was read as one file for
each corner (``signoff/pending``, then a 'tool:' row). The sign-off
command's notes on hardened blocks were read again at version 1.6d, with
the corner and macro settings: a block's Liberty is given by role or by
corner name, a configuration may list its own corners (each with a role, an
RC and the cell Liberty in place of the kit's), and each mode may name the
corners it runs at. A mode with corners of its own can therefore read the
shift view. These four runs are timing only (``--only timing``, 8 checks),
on layouts that earlier runs signed off; none changes a layout.

2. Runs
=======

.. table::

   ======  ==========================  =====================================================
   Run     Layout                      Configuration
   ======  ==========================  =====================================================
   va2-14  revision top, as va2-13     shift corners with the kit's cell Liberty (trial)
   va2-15  revision top, as va2-13     ``signoff/volume_assembler_lp.toml`` at ``ae92cb8``
   va-25   release 1.0 top (va-19)     ``make shift-views-released`` at ``edb5de4``
   va-26   ECO 1 top (va-24)           ``make shift-views-released`` at ``edb5de4``
   ======  ==========================  =====================================================

The revision's layout is the final DEF of va2-11 and va2-13 (SHA-256
``856272613853e45b...``); the released ones are those built again by ``make
signoff`` from a clean checkout of ``909640c`` (``651c9106...`` and
``9186dbe7...``, byte for byte release 1.0 and 1.1).

Worst slack in ns, setup and hold, by mode and corner (sign-off's
figures; shift on the shift views, and in the last two rows the released
configurations' shift on the func view):

.. table::

   ======================  ===============  ===============  ===============  ================  ================  ================
   Run                     func slow        func typ         func fast        shift slow        shift typ         shift fast
   ======================  ===============  ===============  ===============  ================  ================  ================
   va2-14                  +0.260 / +0.363  +1.567 / +0.222  +1.766 / +0.119  +14.063 / +0.321  +16.260 / +0.204  +17.523 / +0.090
   va2-15                  +0.260 / +0.363  +1.567 / +0.222  +1.766 / +0.119  +14.167 / +0.363  +16.340 / +0.222  +17.585 / +0.119
   va-25                   +0.195 / +0.413  +1.442 / +0.243  +1.667 / +0.141  +15.417 / +0.414  +17.127 / +0.243  +18.084 / +0.141
   va-26                   +0.195 / +0.413  +1.442 / +0.243  +1.667 / +0.141  +15.416 / +0.414  +17.126 / +0.243  +18.084 / +0.141
   va2-13, func view       +0.260 / +0.363  +1.567 / +0.222  +1.766 / +0.119  +14.167 / +0.363  +16.340 / +0.222  +17.585 / +0.119
   release 1.0, func view  +0.195 / +0.413  +1.442 / +0.243  +1.667 / +0.141  +16.208 / +0.414  +17.571 / +0.243  +18.335 / +0.141
   ======================  ===============  ===============  ===============  ================  ================  ================

All four runs passed the 8 checks of the timing group (electrical,
parasitics, slack, corners, clocks, constrained, exceptions, sdc), with
48 slack items in place of 40 as the shift mode gains its typical corner
back beside slow and fast.

3. Findings
===========

- Run va2-14 read the kit's cell Liberty at the shift corners, while
  sign-off's own corners read the flow platform's copy, whose tables differ
  (the Makefile's hand-off rules already note this). Its shift figures
  therefore moved by up to 0.1 ns against func on the same cells (hold at
  fast +0.090 against +0.119). The committed shift corners name the
  platform's copy, and va2-15's shift figures equal those of the cells in
  func where no partition arc is on the path.
- On the revision's top the worst shift paths lie in the top's own logic:
  the shift view leaves every worst slack as it was on the func view. On
  the released tops the worst shift setup at slow falls by 0.79 ns (+15.417
  against +16.208 ns): the raw core_rst_n into a partition (u_lane3), which
  the shift view checks against core_clk and the func view leaves without a
  check, becomes the worst path. Hold stays as it was.
- The revision's read-back of its shift SDC now compares with va2-15's
  figures: run by hand against that report (``scripts/handoff_readback.tcl``
  with the environment that the Makefile gives it), setup and hold at slow
  and fast were within 0.000002 ns of sign-off and the three inputs
  (layout, shift SDC, partition shift view) matched what sign-off read.
- Every timing view of the five levels (release 1.0's partition and top,
  ECO 1's top, the revision's partition and top) passed
  ``scripts/check_view_corners.py`` in func and shift: each header at its
  corner's supply and temperature, and every delay arc slower at slow than
  at typical and at typical than at fast, fast/slow between 0.398 and
  0.433. The check failed, as it must, with the partition's slow view read
  as its fast one (``make view-corners-case``).

4. Result
=========

The revision's top signs scan shift off on the partition's shift views
(``signoff/volume_assembler_lp.common.toml``), and its release run with it
is recorded in ``release_2_0.rst``. The released configurations of release
1.0 and ECO 1 keep the func view, as released; ``make
shift-views-released`` runs sign-off's timing group on both released
layouts with shift corners, from configurations that
``scripts/shift_view_config.py`` writes into the build folder, and is a
step of ``make signoff``. The row in ``signoff/pending`` now names only the
released configurations, and is no longer a 'tool:' row.
