Hold on extracted wires
=======================

.. sectnum::

Cause
-----

The first complete run repaired hold at the fast corner with a margin of
0.1 ns on placement estimates, and routed with no further repair. Extracted
clock wires differ from the estimates by up to 0.15 ns.

Result
------

On extracted wires the ring station's request data missed hold::

    u_ring_station.req_wdata[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.56    0.53   -0.03 (VIOLATED)
    u_ring_station.req_wdata[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.56    0.53   -0.03 (VIOLATED)

The worst hold slack by clock is given in the following table.

==========  ==========  ================  ================
Clock       Corner      Before (ns)       After (ns)
==========  ==========  ================  ================
ring_clk    slow        -0.011            0.371
ring_clk    fast        -0.034            0.131
core_clk    fast        0.068             0.134
lane_clk1   fast        0.048             0.104
test_clk    fast        0.048             0.100
==========  ==========  ================  ================

Fix
---

After detailed routing, timing is repaired once more on extracted wires with
the same hold margin, and the changed nets are routed again. This added
1,080 cells and took 31 s. Setup stayed met (core_clk +0.150 ns at the slow
corner).
