First sign-off checks of the routed block
=========================================

.. sectnum::

Cause
-----

The routed and filled block of ``back-route2`` was given to sign-off for the
layout and timing checks (slack, clocks, electrical, parasitics, routing,
antenna, placement, grid, macros and corners).

Result
------

Placement, grid, macros, antenna, routing, slack, corners and clocks passed.
Two checks failed::

    FAIL  parasitics   0 of 3 items passed, 115 s
            fail slow_1p08V_125C: 31 of 58256 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_1_0, ...
    FAIL  electrical   18 of 19 items passed, 115 s
            fail port_buffers: 13 ports meet logic with no buffer or pad between: rec_data[10], rec_data[46], ...

The 31 nets were exactly the trunk nets, each named like its driving buffer.
An extraction of the same database in OpenROAD gives these nets complete
networks, so the parasitics reader joined the net and the instance of one
name. The port buffers were already missing in the placed database.

The same naming had hidden a fault of the tree stage: marking a trunk net
dont_touch by name marked its buffer instead. Once the nets were renamed, the
tap nets became dont_touch too, and the tree builder left 618 loads on one
tap (slew 2.7 ns, core_clk latency up to 4.0 ns).

Fix
---

Trunk nets end in ``_out``, and the dont_touch marks are set on the database
objects, on every trunk net but the taps. The tree stage gives a buffer to
every switching port that meets anything but a buffer (155 ports), and repair
keeps port buffers from then on. Parasitics then passed (3 of 3).
