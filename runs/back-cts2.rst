Clock tree built from the ports
===============================

.. sectnum::

Cause
-----

The second run built the tree from the clock ports, with the trunk buffers
marked dont_touch. The mark reached the cells only, since each trunk net then
had the name of its driving buffer and the command took the name for the
instance. The builder balanced the slices by adding chains of buffers between
the trunk levels::

    ^ clock_trunk_1_1/X (sg13g2_buf_16)
    ^ clkbuf_0_clock_trunk_1_1/X (sg13g2_buf_2)
    ^ clkbuf_2_0_0_clock_trunk_1_1/X (sg13g2_buf_4)
    ...
    ^ clkbuf_leaf_0_clock_trunk_1_1/X (sg13g2_buf_8)
    ^ clock_trunk_2_3/X (sg13g2_buf_16)

Result
------

The registers were balanced, but the trunk was no longer the planned one and
insertion exceeded its target. The figures at the slow corner are given in
the following table.

==========  ==========  ==========  ==========  ==========
Clock       Min (ns)    Max (ns)    Skew (ns)   Window (ns)
==========  ==========  ==========  ==========  ==========
core_clk    2.523       2.770       0.247       0.143
lane_clk1   1.094       1.391       0.297       0.179
ring_clk    1.413       1.733       0.321       0.243
==========  ==========  ==========  ==========  ==========

Fix
---

The trunk nets above the taps are named to the builder as nets to leave out,
so that it starts at the taps. (The final script marks these nets dont_touch
and names them apart from their buffers, see ``back-final1``.)
