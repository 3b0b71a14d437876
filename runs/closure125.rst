Closure at 8.0 ns
=================

.. sectnum::

Dry run
-------

The first whole ``make signoff`` of the layout at 8.0 ns, from a clean clone
of commit ``5ceb927`` (outline fixed at release 1.1's, the fitter's channel
tap, macro clock pins delayed), gave SIGNOFF PASS under both grades, 28
checks each (lock and record had nothing to judge in that clone). Every own
check passed at both grades but the clock tree, on lane 0 (skew 0.547 ns
against 0.5 ns), which the run record "Core tree at 8.0 ns" takes up. The
hand-over folder of that layout was built whole from the development tree,
which found two faults of the crossing report with the grades' constraint
files (it read the crossing entries from the grade's configuration and looked
for each bound in the grade's file); both were mended. The kit's extra DRC
rules were not run on it.

The worst setup at the slow corner by path class was thin on that layout::

    core registers   slow   max       0.032  u_echo_fitter...u_solver.u_multiplier.low_part[33]
    memory read      slow   max       0.308  u_dcv_0.q[30]
    record outputs   slow   max       0.358  rec_data[21]

The solver path is taken up in the run record "Solver operand select", and a
later layout's return of the fitter's product path in the run record
"Fitter channel tap".

Repair margins
--------------

From layout to layout the worst core path at 8.0 ns moved between the
fitter's product and solver, the lane 3 FIFO head and the deconvolution
products, each within 0.1 ns of zero after routing, while the stage after the
tree had repaired to +0.05 ns. The tree and the routed extraction took up to
0.2 ns from those paths. Placement now repairs setup to +0.25 ns and the stage
after the tree to +0.20 ns. The figures of two layouts of the same netlist
are given in the following table.

=============================  ==================  ==================
Figure                         Margins 0 and 0.05  Margins 0.25, 0.20
=============================  ==================  ==================
Core register setup (slow)     +0.094 ns           +0.376 ns
Memory read setup (slow)       +0.437 ns           +0.559 ns
Record outputs (slow)          +0.547 ns           +1.224 ns
Core hold (fast)               +0.067 ns           +0.069 ns
core_clk insertion, skew       2.468, 0.429 ns     2.485, 0.403 ns
Largest lane skew              0.290 ns            0.309 ns
Cells without fill             57,848              58,269
=============================  ==================  ==================

The release layout's figures are in the run record "Release 2.0".
