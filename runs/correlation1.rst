Flow timing against sign-off
============================

.. sectnum::

Cause
-----

The record "Setup at sign-off's slow corner and sharper edges" found a lane
FIFO path that sign-off's slow corner read 0.33 ns worse than the flow's
extraction after routing, and the repair after routing then aimed at a
margin of 0.1 ns that no measurement supported. The flow's timing was
therefore compared with sign-off's on one final database, that of the third
full sign-off (commit ``8d11d5d``), endpoint by endpoint: the 20 worst
endpoints of each clock, setup at the slow corner and hold at the fast one,
in the modes func and shift. Sign-off's figures are its own table of every
endpoint's slack from that run.

Findings
--------

Three causes were found, one after the other, each in a session that left
the others as they were.

1. **Cell library.** Sign-off times the cells with the platform's copy of
   their Liberty (revision 0.1.3). The flow read the kit's newer revision
   0.1.4, whose slow corner is about 6% slower. With sign-off's own SPEF in
   both, the core clock's worst path (``denominator[34]`` of the fitter's
   first solver) read +0.447 ns in the flow and +0.899 ns at sign-off, every
   cell of it 3 to 8% slower.
2. **Extraction.** The router's own extraction, even with the kit's cut
   resistances and the corner scale, reads short nets with more capacitance
   than sign-off's (median +6%, a tenth of the nets +16% or more), which cost
   the core clock up to 0.18 ns of setup. As the flow used it, with the
   platform's via resistance (2 ohm a cut against the kit's 20) and one
   nominal corner, it read the worst shift path (``head[9]`` of lane 0)
   2.3 ns better than sign-off.
3. **Order of reading.** The port budgets take their reference pin from the
   clock arrivals at the time the constraints are read. Read before the
   parasitics, they picked other pins than sign-off does, and lane input
   paths read up to 0.22 ns away.

Fix
---

The layout and its checks read the platform's cell Liberty. Routed timing
extracts the DEF with OpenROAD and the kit's rules and cut resistances, as
sign-off does (``flow/extract.tcl``), and scales the capacitance by 1.12 at
the slow corner and 0.88 at the fast one. The checks' timing session reads
the constraints after the parasitics. ``make correlation`` compares the
flow's timing with sign-off's report of the same layout and fails beyond 2%
of a period.

Before and after
----------------

The largest difference of the flow's slack from sign-off's over the 20 worst
endpoints of each clock is given in the following table (positive where the
flow reads more slack). Before is the flow's former timing of the routed
database, after is ``make correlation``'s session, both on the same
database.

=====  ======  =====  =========  ============  ===========  ===========
Mode   Corner  Check  Clock      Sign-off WNS  Before (ns)  After (ns)
=====  ======  =====  =========  ============  ===========  ===========
func   slow    setup  core_clk   0.899         -0.371       -0.001
func   slow    setup  lane_clk0  3.746         -0.074       -0.074
func   slow    setup  lane_clk1  3.421         +0.253       -0.089
func   slow    setup  lane_clk2  3.066         -0.112       -0.065
func   slow    setup  lane_clk3  3.066         +0.066       -0.093
func   slow    setup  ring_clk   4.601         -0.010       -0.000
func   slow    setup  outputs    3.045         +0.060       -0.001
func   fast    hold   core_clk   0.138         -0.188       +0.000
func   fast    hold   lane_clk0  0.141         -0.064       +0.002
func   fast    hold   lane_clk1  0.130         +0.096       +0.000
func   fast    hold   lane_clk2  0.134         -0.112       -0.000
func   fast    hold   lane_clk3  0.123         -0.086       +0.000
func   fast    hold   ring_clk   0.115         -0.100       -0.001
shift  slow    setup  test_clk   2.210         +2.318       -0.001
shift  fast    hold   test_clk   0.123         +0.096       +0.000
=====  ======  =====  =========  ============  ===========  ===========

Before, four clocks read beyond 2% of their period and ``make correlation``
fails on them. After, every endpoint of a register path lies within 0.002 ns
of sign-off. The residual of up to 0.093 ns (0.9% of the lane period) is on
lane and scan port paths, whose budgets take one reference pin over both
corners of the session where sign-off picks one for each corner. Those paths
have 3 ns or more of slack.

Margins
-------

The repair after routing now runs on this timing and aims 0.03 ns past zero,
which covers the residual on register paths with room for the router's
changes after the last extraction. Hold repair at the tree and global route
stages keeps its 0.1 ns margin, since it works on estimated wires. The ECO
stage starts a round only on a violation.

Not checked
-----------

Only one database was compared. The typical corner, and the flow's estimates
before routing, were not correlated.
