Solver operand select
=====================

.. sectnum::

Cause
-----

On the first layout at 8.0 ns with the outline fixed at release 1.1's (the
first dry run of the release), the core clock's worst path ran from the
fitter's solve step counter to the low partial product of a solver's
multiplier, +0.032 ns at the slow corner. The step counter sits in the
fitter's sequencer and drives both channels' solvers. The path decodes the
step, buffers the decode out to the far channel (about 0.8 ns of inverters and
rebuffers), selects the multiplier's operands in an AND-OR tree and then
multiplies::

    2.690 ^ u_echo_fitter.solve_step[2]$_DFFE_PP0P_/Q
    3.929 v rebuffer11354/Y (sg13g2_inv_2)         decode, fanned out
    4.822 ^ remap15567/Y (sg13g2_a221oi_1)         operand select
    9.547 v u_echo_fitter.g_channel[0].u_datapath.u_solver.u_multiplier.low_part[33]$_DFF_P_/D
            0.032   slack (MET)

Fix
---

Each solver registers a one-hot operand select (steps 0, 1, 2, 3 and 19)
beside its multiplier, decoded from the step that the sequencer loads next
(``solve_step_next``), with the step counter's reset value. The select thus
equals the decode of the step in every cycle, and the multiplier's schedule
is unchanged. An assertion in ``fit_solver`` holds the select equal to the
decoded step after reset, and the bad input
``tests/cases/checks/solver_select_stale.sed`` (a next step that misses the
start of a solve) makes it fire in all 12 bench runs.

Result
------

The figures before and after, on layouts at 8.0 ns from the same scripts, are
given in the following table. Placement differs between the two, so the
classes that the change does not touch moved too.

==============================  ======================  ======================
Figure                          Before                  After
==============================  ======================  ======================
Core register setup (slow)      +0.032 ns, solver       +0.280 ns, surface
                                multiplier              finder
Memory read setup (slow)        +0.308 ns               +0.516 ns
Record outputs (slow)           +0.358 ns               +1.356 ns
Core hold (fast)                +0.067 ns               +0.071 ns
core_clk insertion and skew     2.465 ns, 0.407 ns      2.450 ns, 0.447 ns
Cells placed, without fill      59,572                  57,842
==============================  ======================  ======================
