ECO stage on a planted hold violation
=====================================

.. sectnum::

Cause
-----

The ECO stage (``flow/eco.tcl``) reads the routed database, times it at
sign-off's corners on sign-off's own extraction, and repairs any setup, hold,
slew, capacitance or fanout violation by sizing and buffering, with legal
placement and incremental routing. It was run twice on the same netlist and
placement, with 8 threads: once after the normal routing stage, and once
after a routing stage run with ``ROUTED_REPAIR=0``, which skips the repair
after routing and so plants the hold violations that the extracted clock
wires leave.

Result
------

After the normal routing stage the stage found nothing to do and kept the
routed files as they were::

    round    setup ns    hold ns   limits    cells
    0           0.152      0.065        0    56976
    ECO: no violation at sign-off's corners, the routed layout is left unchanged

After the routing stage without its repair, ten endpoints missed hold. One
round added 88 hold buffers (85 ``sg13g2_buf_1``, 3 ``sg13g2_buf_2``),
downsized one port buffer, legalized them, and routed the touched nets again
with no router marker and no antenna violation::

    round    setup ns    hold ns   limits    cells
    0           0.152     -0.047        0    56888
    1           0.152      0.065        0    56976
    ECO: every violation repaired in 1 rounds

The finish stage then ran on the ECO's database, and sign-off's slack and
electrical checks were run on that final layout. The figures before and after
are given in the following table. Before is the flow's timing on sign-off's
extraction, which reads sign-off's figures (see the record "Flow timing
against sign-off").

=================================  ===========  =============
Figure                             Before       After
=================================  ===========  =============
Setup, worst of func and shift     +0.152 ns    +0.152 ns
Hold, worst of func and shift      -0.047 ns    +0.065 ns
Hold, sign-off (fast corner)       not run      +0.064 ns
Setup, sign-off (slow corner)      not run      +0.453 ns
Slew, capacitance, fanout misses   0            0
Instances (without fill)           56,888       56,976
Wall time of the stage             26 s (none)  54 s
=================================  ===========  =============

The flow's setup figure includes the Gray pointer bound of 1.0 ns that the
flow holds in place of the constraints' 6.0 ns, so it lies below sign-off's.
The repaired layout equals the one that the repair after routing makes, since
both run the same rounds with the same aims.

Not checked
-----------

The other sign-off checks (routing, antennas, DRC, LVS) were not run on the
repaired layout. No setup, slew or capacitance violation was planted.
