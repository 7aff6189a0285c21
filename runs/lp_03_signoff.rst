.. ===========================================================================
.. lp_03_signoff.rst : runs ls2-01 to ls2-03 and va2-10 to va2-11, sign-off
.. ===========================================================================

==================================================
Runs ls2-01 to ls2-03, va2-10 and va2-11: sign-off
==================================================

1. Partition
============

Run ls2-01 failed sign-off on its spare cells: each tie net had the name of
its tie cell, which the netlist readers refuse (``Cannot add cell
`\spare_0_tie0' because a signal with the same name was already created``),
so every check that reads the netlist errored and the tie nets read as
unextracted. The tie nets are named ``spare_N_lowK`` from ls2-02 on. Run
ls2-02 then passed every check but the record; ls2-03 takes patch 05 (port
defaults, no change to the partition's netlist) and is recorded with
``--record``: SIGNOFF PASS, 29 checks.

::

   SIGNOFF PASS lane_slice_lp: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

2. Top
======

Run va2-10 (the gate trees of ``lp_02_clock_gates.rst``) failed two checks
of sign-off. Electrical found 87 scan-enable pins over the 1.0 ns slew
limit at slow, the worst three accumulator flops fed from an inverter that
timing repair had placed 2.2 mm away; each mode holds scan_en constant,
which hid those nets from the flow's repair. The ECO stage now repairs
them with the constant lifted (``flow/lp/eco.tcl``, 89 buffers). Clocks
failed the port skew in shift at slow by 0.057 ns: the cfg_clk registers,
clocked from core_clk through the cfg clock mux in shift, arrived 1.257 ns
after the mean, since their tree now holds gates. The mux's tree is now
built after the gates' and its test clock pin taken early by the measured
delay, 1.10 ns, which brings the latest register to 0.07 ns after the mean
at the clock-tree stage (va2-11).

The project's final equivalence proof of the top then ended undecided: the
checker took each of the 96 gate copies for a latch without a partner. The
netlist written for the check merges each copy back into its gate, after
checking that both take the same enable and test enable; the proof is then
EQUIVALENT. Sign-off's own equivalence check passed on va2-10 and va2-11.

Run va2-11 then passed 29 checks of sign-off, every goal among them
(power 90.62 mW against 109.30, the top's own 20.39 mW against 34.62), and
is open on its mutant score: the locked testbench catches 25 of 30, one
short of the bar (``signoff/pending``).

::

   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  mutants      1 of 2 items passed, 4794 s
   PASS  goals        9 of 9 items passed
   SIGNOFF OPEN volume_assembler_lp (not signed off): 29 passed; open:
   mutants; not applicable: frozen, rebuilt, faults, record

3. Slack by stage
=================

The table below gives core_clk setup slack at slow, func mode, from the
flow's reports, and sign-off's worst over every mode and corner.

.. table::

   ======  ========  ========  ========  ========  ========  ========  ==========
   Run     Placed    4_cts     Global    Routed    ECO       Final     Sign-off
                               route
   ======  ========  ========  ========  ========  ========  ========  ==========
   ls2-03  +0.276    +1.235    +1.336    +0.972    +0.972    +0.972    +0.944
   va2-09  +0.320    +0.990    +0.988    +0.451    +0.525    +0.515    n/a
   va2-10  +0.320    +0.990    +0.988    +0.451    +0.490    +0.490    passed
   va2-11  +0.320    +0.963    +1.090    +0.565    +0.713    +0.479    +0.260
   ======  ========  ========  ========  ========  ========  ========  ==========
