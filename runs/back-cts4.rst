Balanced slices and test clocks
===============================

.. sectnum::

Result
------

The balancing added one buffer ahead of seven of the eight taps in its first
round, and nothing in its second::

    balance round 0  clock_trunk_tap_4      1.953 ns  1 buffers
    balance round 0  clock_trunk_tap_2      2.117 ns  0 buffers
    balance round 1  clock_trunk_tap_4      2.094 ns  0 buffers
    balance round 1  clock_trunk_tap_2      2.110 ns  0 buffers

The register latencies after repair are given in the following table,
functional clocks first and the shift mode by domain below them.

==================  ======  ==========  ==========  ==========  ==========
Clock               Corner  Min (ns)    Max (ns)    Skew (ns)   Window (ns)
==================  ======  ==========  ==========  ==========  ==========
core_clk            slow    1.992       2.276       0.284       0.149
core_clk            fast    0.877       1.005       0.128       0.072
lane_clk0           slow    1.110       1.403       0.293       0.166
lane_clk3           slow    1.255       1.447       0.193       0.162
ring_clk            slow    1.131       1.345       0.215       0.120
test_clk (core)     slow    2.056       2.340       0.283       0.134
test_clk (lanes)    slow    2.029       2.367       0.338       0.159
test_clk (ring)     slow    1.744       1.959       0.215       0.444
==================  ======  ==========  ==========  ==========  ==========

The shift window is measured against the mean of all 7,890 registers. Setup
and hold are met in both modes at both corners on the placement estimate
(core_clk +0.132 ns setup at slow, +0.100 ns hold at fast). Repair inserted
1,418 hold buffers, 451 of them in the lane fence.

Not checked
-----------

The figures rest on placement estimates. The ring registers stay 0.35 ns
early in shift, within the 1.2 ns window. Clock slew at the typical corner was
checked later by sign-off (``back-final1``).
