Core tree at 8.0 ns
===================

.. sectnum::

Cause
-----

On the first layouts at 8.0 ns the core clock's skew was 0.486 and 0.521 ns
against its limit of 0.6 ns, and the 512x32 reads met only because their
capture registers were clocked later than the macros. The core clock's late
arrivals by trunk tap (``make clock_spread``) showed the two ends of the
spread:

- the macros' clock pins were the earliest sinks, up to 0.1 ns before any
  register (``u_raw_g1_0`` at 1.952 ns against 2.059 ns for the earliest
  register), because the tree builder gives a macro's pin a shorter branch,
- the latest sinks were the read-data capture registers of ``u_dcv_0`` behind
  their clock gate (2.473 ns), whose branch has the gate and two more levels.

The late end helps every read, since it is the capture side, so the change
went to the early end.

Attempts
--------

Three changes were each run from the same placed layout at 8.0 ns (the
layout of the run record "Fitter channel tap"), through the clock tree,
routing, the ECO stage and finish. Their figures are given in the following
table, from the own clock tree check and ``make budget_report``.

======================================  ==========  ========  ===========  ===========  ===========
Tree                                    Insertion   Skew      Memory read  Core setup   Core hold
======================================  ==========  ========  ===========  ===========  ===========
Release 1.1's tree (8 taps, bound       2.473 ns    0.521 ns  +0.502 ns    +0.383 ns    +0.083 ns
0.25 ns)
Tree bound 0.10 ns                      2.558 ns    0.426 ns  +0.338 ns    +0.033 ns    +0.086 ns
16 trunk taps                           2.542 ns    0.538 ns  +0.562 ns    +0.376 ns    +0.064 ns
Macro pins delayed to the earliest      2.475 ns    0.444 ns  +0.528 ns    +0.228 ns    +0.089 ns
register (kept)
======================================  ==========  ========  ===========  ===========  ===========

The tighter bound made the tree builder add levels everywhere: the skew fell
but insertion came within 0.14 ns of its limit and the reads lost 0.16 ns,
because the macros lost their lead over their capture registers.
Sixteen taps gave slices of 130 to 1,170 sinks and no gain. The kept change
adds one ``sg13g2_buf_4`` ahead of ``u_raw_g1_0``'s clock pin, the only macro
more than half a buffer ahead of the earliest register, and leaves every
other branch as it was::

    macro clock u_raw_g1_0.u_mem  1.638 ns, earliest register 1.759 ns, 1 buffers

(figures of the tree stage, before routing). The core register setup moved
from +0.383 to +0.228 ns with the new routing of the lane 3 FIFO head, not with
the tree.

These runs were made before the outline was fixed at release 1.1's, on a die
12 um wider.

Lane clocks
-----------

The first dry run of the release (run record "Closure at 8.0 ns") failed the
own clock tree check on lane 0: skew 0.547 ns against 0.5 ns. The late
arrivals by leaf net showed the spread between the branches behind the lane
FIFO words' clock gates, from 1.28 to 1.83 ns, while each branch was tight in
itself. The tree builder balances gated branches only coarsely. After the
tree, each branch of a lane clock, a clock gate or the leaf buffer of a
register that no gate is above, that ends before the latest one now gets
whole ``sg13g2_buf_4`` ahead of it, in two rounds::

    lane branches round 0  lane_clk0  27 branches, latest 1.452 ns, 22 buffers
    lane branches round 0  lane_clk3  32 branches, latest 1.535 ns, 29 buffers
    lane branch buffers: 80

The lane skews at the slow corner are given in the following table, from the
own clock tree check of each routed layout.

=========  ==================  ==================
Clock      Before (dry run)    After
=========  ==================  ==================
lane_clk0  0.547 ns            0.215 ns
lane_clk1  0.443 ns            0.219 ns
lane_clk2  0.204 ns            0.125 ns
lane_clk3  0.343 ns            0.183 ns
=========  ==================  ==================

The release layout's figures are in the run record "Release 2.0".
