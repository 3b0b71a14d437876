Third full sign-off: SIGNOFF PASS
=================================

``make signoff THREADS=12`` ran from a fresh clone at commit ``8d11d5d``, with
the rebuilt core trunk and the stronger buffers below the taps (see the record
of the fifth clock-tree run). The run took about 25 minutes, of which the
layout took 2.5.

Result
------

The sign-off command passed every check:

::

   SIGNOFF PASS wfp: 29 passed; not applicable: frozen, rebuilt, levels,
                faults, record

and the project's own checks passed as well:

::

   PASS clock_tree: 14 clocks by mode and corner, core_clk 2.575 ns insertion
        and 0.453 ns skew at the slow corner
   PASS gray_bus: 4 buses, slowest bit 0.482 ns (limit 6.0), widest spread
        0.087 ns (limit 1.0) at the slow corner
   PASS top_metal2: 0 shapes on TopMetal2 or TopVia2, 0 TM2.bR violations
   PASS scan_shift: 17 of 17 chains shift 33 or more bits out after exactly
        their length (180 to 536 flops)
   BENCH PASS                                   (four-state check)
   lane latency: PASS, 5 core cycles at most, 4 at least, over 24 shots

The clock figures of the project's check at the slow corner are given in the
following table. Insertion is the latest late arrival at any sink, with the
5% derate and sign-off's parasitics.

===========  =======  ===============  ==========  ==============
Clock        Sinks    Insertion (ns)   Skew (ns)   Limit (ns)
===========  =======  ===============  ==========  ==============
core_clk     6,431    2.575            0.453       2.7 and 0.6
lane_clk0    336      1.419            0.203       2.7 and 0.5
lane_clk1    336      1.838            0.272       2.7 and 0.5
lane_clk2    336      1.482            0.176       2.7 and 0.5
lane_clk3    411      1.706            0.213       2.7 and 0.5
ring_clk     180      1.487            0.227       none
test_clk     8,030    2.719            0.897       none (shift)
===========  =======  ===============  ==========  ==============

The main figures of sign-off are given in the following table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, slow corner         +0.899 ns
Setup slack, shift, slow corner        +2.211 ns
Hold slack, func, fast corner          +0.115 ns
Hold slack, shift, fast corner         +0.123 ns
Port skew                              0.503 ns
Power of the workload                  52.4 mW
Static IR drop                         0.84 mV (0.07%)
Placed cells                           58,163
Utilization (sign-off's, with macros)  64.3%
Router, DRC and LVS faults             0, 0, 0
Shot rate (bench)                      3,178 cycles
=====================================  ===============

What was left out
-----------------

The kit's extra DRC rules were left out, as a release of a block of over
10,000 cells does. They passed on an earlier layout of the same RTL (80
minutes). The IR drop is taken with ideal sources at the crossings of the chip
straps that the integration notes assume, and leaves out the chip grid.
