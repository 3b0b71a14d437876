Trunk held, slices and shift mode unbalanced
============================================

.. sectnum::

Cause
-----

With the trunk held as placed, the builder grew a tree below each tap and
balanced the gated branches within each slice, but it could not delay a
whole slice. The slices hold from 102 to 1,148 registers, so their trees
have from three to five levels. The test inputs of the lane and ring muxes
were taken from buffers at tap level, and repair ran in the functional mode
only.

Result
------

The mean latency by tap at the slow corner ranged from 1.670 ns (tap 4, 102
registers) to 2.161 ns (tap 2). In shift, where every domain runs on the
test clock through the core tree, the lane and ring trees arrived late::

    test_clk:core      slow      6290     1.653     2.125     2.370     0.718     0.539
    test_clk:lane2     slow       336     2.519     2.722     2.840     0.321     0.503
    test_clk:ring      slow       181     2.437     2.532     2.843     0.407     0.558

A lane register clocked 0.3 ns after the mean fails hold on its port input
(``lane_data2[1]`` to ``g_lane[2].u_lane_fifo.in_data[1]``, -0.25 ns at the
fast corner), and the shift mode showed -0.43 ns of hold slack at the slow
corner. The functional figures are given in the following table.

==========  ==========  ==========  ==========  ==========
Clock       Min (ns)    Max (ns)    Skew (ns)   Window (ns)
==========  ==========  ==========  ==========  ==========
core_clk    1.587       2.308       0.721       0.475
lane_clk1   1.066       1.440       0.375       0.223
ring_clk    1.279       1.686       0.407       0.311
==========  ==========  ==========  ==========  ==========

Fix
---

A chain of buffers ahead of each early tap brings its slice to the latest
slice's mean, in steps of one buffer (about 0.12 ns). The lane and ring muxes
take the test clock from the trunk net into the middle node, three levels
above the taps. Both modes are loaded in one session, with a scene at each
corner, so that repair also sees the chains and the ports on the test clock.
