Core clock insertion with OCV
=============================

The project's clock-tree check on the layout of the second full sign-off read
the core clock's latest late arrival (5% derate, sign-off's parasitics) at
2.926 ns against the specification's 2.7 ns, and lane_clk0's skew at 0.572 ns
against 0.5 ns. The stage's own report, at nominal parasitics and without the
derate, had shown 2.53 ns.

Cause
-----

The latest path of the core clock ran through four trunk buffers from the
west pin to the middle, about 0.14 ns each, and three levels of the tree below
its tap, two of them ``sg13g2_buf_2`` at 0.30 to 0.36 ns each with slews of
0.26 ns. The trunk is drawn on Metal5 and TopMetal1 at double width, whose
wire delay over 800 um is a few picoseconds, so the trunk buffers cost delay
without need. The weak buffers below the taps also set the lane clocks' skew.

Fix
---

The trunk takes a buffer every 800 um instead of every 400 um on its way to the
middle (two buffers in place of four), the lane and ring muxes' test input
moves with it to the net into the middle node, and the tree below the taps
uses ``sg13g2_buf_4`` and larger only. The figures of the clock-tree check at
the slow corner, on the same netlist and placement, are given in the following
table.

===========================  ===============  ===============
Figure                       Before           After
===========================  ===============  ===============
core_clk insertion, skew     2.926, 0.564 ns  2.575, 0.453 ns
lane_clk0 insertion, skew    1.646, 0.572 ns  1.419, 0.203 ns
worst lane clock skew        0.572 ns         0.272 ns
test_clk, shift, window      0.511 ns         0.517 ns
core_clk setup, nominal      +0.16 ns         +0.20 ns
===========================  ===============  ===============

The layout was built from the placed database of the frozen RTL in
a scratch build folder with ``make -f flow/flow.mk final``; the full sign-off
on it is the third run.
