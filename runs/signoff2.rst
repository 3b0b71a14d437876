Second full sign-off from a clean checkout
==========================================

``make signoff THREADS=8`` ran again from a fresh clone at commit ``d5240b5``,
with the record pins buffered so that each port keeps its net (see the first
full sign-off). The run took about 20 minutes, of which the layout took 2.5.

Result
------

Every check of the sign-off command passed except two, and those failed only
because their rows in ``signoff/pending`` had nothing left to cover:

::

   FAIL  rtl      fail pending/*: nothing fails under the pending row wfp:rtl
   FAIL  gatesim  fail pending/*: nothing fails under the pending row wfp:gatesim
   SIGNOFF FAIL wfp (not signed off): 27 passed; failed: gatesim, rtl;
                not applicable: frozen, rebuilt, levels, faults, record

The two rows were removed after this run. The RTL check now pairs the fitter's
delay line, and the ``corereset`` hang on the placed netlist seen before came
from the same record-pin short as the first run's faults. The ``record`` check
had no earlier figures to compare with, and this run wrote ``runs/signoff.csv``.

The project's own checks gave the results in the following table.

==============  ==========================================================================
Check           Result
==============  ==========================================================================
clock_tree      FAIL: core_clk insertion 2.926 ns against 2.7 ns, skew 0.564 ns;
                lane_clk0 skew 0.572 ns against 0.5 ns (slow corner, func)
gray_bus        PASS: slowest bit 0.510 ns, widest spread 0.075 ns
top_metal2      PASS: no shape on TopMetal2 or TopVia2
scan_shift      PASS: 17 of 17 chains, 180 to 536 flip-flops
xcheck          PASS: no control output unknown after reset
lane latency    PASS: 4 to 5 core cycles over 24 shots, final netlist
==============  ==========================================================================

The clock-tree figures by clock at the slow corner are given in the following
table, with the latest and earliest arrival at any sink.

===========  =======  ==============  ==========  ==============
Clock        Sinks    Latest (ns)     Skew (ns)   Limit
===========  =======  ==============  ==========  ==============
core_clk     6,431    2.926           0.564       2.7 and 0.6
lane_clk0    336      1.646           0.572       2.7 and 0.5
lane_clk1    336      1.802           0.463       2.7 and 0.5
lane_clk2    336      1.451           0.366       2.7 and 0.5
lane_clk3    411      1.619           0.270       2.7 and 0.5
ring_clk     180      1.558           0.283       none
test_clk     8,030    2.928           0.859       none (shift)
===========  =======  ==============  ==========  ==============

Figures
-------

The main figures of sign-off are given in the following table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, slow corner         +0.794 ns
Hold slack, func and shift, fast       +0.107 ns
core_clk mean arrival, slow            2.399 ns
Power of the workload                  50.0 mW
Static IR drop                         0.49 mV (0.04%)
Placed cells                           57,954
Router, DRC and LVS faults             0, 0, 0
Shot rate (bench)                      3,178 cycles
=====================================  ===============

The IR drop is taken with ideal sources at the 570 crossings of the chip
straps that the integration notes assume, so it leaves out the chip grid.
