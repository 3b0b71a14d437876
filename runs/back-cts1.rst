Clock trees built net by net
============================

.. sectnum::

Cause
-----

The first clock-tree run placed the core trunk as planned and then gave the
tree builder the eight tap nets, the four lane mux outputs, the ring mux
output and every clock gate's output as a list of nets. Each listed net got a
tree of its own, balanced only within itself, and the trees behind clock gates
were hung on the leaves of the tap trees.

Result
------

The local trees differed by 220 ps from tap to tap, and the gated trees came
on top of that. The builder's summary of two taps reads::

    [INFO CTS-0010]  Clock net "clock_trunk_tap_0" has 355 sinks.
    [INFO CTS-0901]  Latency 372.1 - 382.8 ps, skew 10.7 ps, ...
    [INFO CTS-0010]  Clock net "clock_trunk_tap_7" has 746 sinks.
    [INFO CTS-0901]  Latency 584.1 - 592.3 ps, skew 8.1 ps, ...

The register latencies at the slow corner, after repair, are given in the
following table. The window is the largest distance of a port register from
the clock's mean arrival.

==========  ==========  ==========  ==========  ==========
Clock       Min (ns)    Max (ns)    Skew (ns)   Window (ns)
==========  ==========  ==========  ==========  ==========
core_clk    1.626       2.787       1.162       0.850
lane_clk1   0.872       2.065       1.193       0.725
ring_clk    1.011       3.411       2.400       1.841
==========  ==========  ==========  ==========  ==========

Insertion, skew and the port-register window of core_clk all missed their
targets (2.7 ns, 0.6 ns and 0.5 ns), and so did the lane skew (0.5 ns).
A round of the tool's own tree repair changed nothing (CTS-0902, 0 cells).
The unbalanced tree also cost 4,800 um2 of hold buffers more than the later
runs.

Fix
---

The tree is built from the clock ports through the trunk, so that the builder
balances the gated branches and the mux branches with the rest.
