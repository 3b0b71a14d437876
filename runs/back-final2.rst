Routed block with the tree, routing and finish stages
=====================================================

.. sectnum::

Result
------

With the fixes of ``back-final1``, the same placement was taken through every
stage again (``make -f flow/back.mk gds``, 4 threads). The stage times were
75 s for the tree and repair, 46 s for routing and 5 s for the finish, and the
GDS merge took 8 s. Sign-off passed placement, grid, macros, antenna,
electrical, parasitics, slack, corners, clocks and routing (10 of 10)::

    PASS  clocks       25 of 25 items passed, 299 s
    PASS  routing      6 of 6 items passed, 300 s
    figures: ... setup_slack_ns=0.31508 hold_slack_ns=0.10309

Sign-off's clock figures are given in the following table. The window is the
largest distance of a port register from its clock's mean arrival, and its
limit is 0.5 ns for the core and lane clocks and 1.2 ns for the ring and test
clocks.

===========  ======  ============  ============
Clock        Corner  Mean (ns)     Window (ns)
===========  ======  ============  ============
core_clk     slow    2.312         0.145
lane_clk0    slow    1.392         0.225
lane_clk1    slow    1.330         0.186
lane_clk2    slow    1.280         0.127
lane_clk3    slow    1.535         0.271
ring_clk     slow    1.256         0.137
test_clk     slow    2.314         0.524
test_clk     fast    0.995         0.242
===========  ======  ============  ============

The slowest clock edge at a register is 123 ps at the typical corner (limit
150 ps). The worst slack by mode and corner is given in the following table.

=======  ======  ============  ============
Mode     Corner  Setup (ns)    Hold (ns)
=======  ======  ============  ============
func     slow    0.315         0.296
func     fast    2.825         0.103
shift    slow    0.375         0.296
shift    fast    3.932         0.103
=======  ======  ============  ============

The router left no marker, check_antennas found no violation, and the global
route had no gcell over capacity. The block holds 58,144 cells (954,975 um2)
and 2,906 mm of signal wire, none of it on TopMetal2.

The newest netlist, placed by the current floorplan and placement stages, went
through the same stages in 111 s with the same outcome on the router's own
reports (0 markers, 0 antenna violations, core_clk +0.145 ns setup at the
slow corner and +0.102 ns hold at the fast one, 58,471 cells). Its tightest
routing area is still at the west edge of the lane fence, at 114% of what
detailed routing can fill.

The GDS merged from this DEF then passed the decks, run apart from the other
checks::

    PASS  drc          3 of 3 items passed, 4775 s
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 420 s

The DRC run included the kit's extra rules and took 80 minutes, most of it in
one part of those rules. The SRAMs were black boxes in both.

Not checked
-----------

Power, IR drop and the density rules were not run on this layout here. The
newest placement (``back-final3``) was not given to sign-off. The figures of
the router's own reports rest on one extraction at nominal capacitance, where
sign-off scales it by 1.12 and 0.88.
