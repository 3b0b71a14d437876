Synthesis of the whole block
============================

.. sectnum::

Cause
-----

The plan sizes the block at 31,300 cells (33,000 placed instances) with 12
MAC columns, and leaves ``MAC_COLUMNS`` between 8 and 16 to be set from the
first synthesis. The first run (``synth1``) stood in for the four control
units that were not yet written, and gave 55,008 cells at 12 columns. The
second run (``synth2``) read the whole RTL.

Result
------

Each column costs about 1,170 cells, and no setting in the accepted range
comes near 33,000 placed instances. The nearest is 8 columns, which is now
the RTL default. The trial builds, made on one state of the RTL with the
parameter overridden, are given in the following table.

=============  =========  ==========  ==============  ===========
MAC_COLUMNS    Cells      Registers   Area (um²)      core_clk
=============  =========  ==========  ==============  ===========
8              48,837     7,890       1,287,674       met, 0.30
12             53,335     8,307       1,347,608       met, 0.17
16             58,233     8,723       1,410,605       met, 0.27
=============  =========  ==========  ==============  ===========

The last column is the slack of the layout estimate in ns. Area includes the
nine SRAM macros. The build of the first CI run (``synth2``, an earlier state
of the RTL at 8 columns) has 48,404 cells, and its placement (``place1``)
holds 53,273 instances: 49,411 cells, 3,853 repair buffers and 9 macros. At
this ratio 8 columns give about 53,700 placed instances and 16 columns about
64,000.

The excess against the plan lies in two units. A build with the units kept as
modules gives the counts in the following table, against the estimate of the
plan (at 12 columns there).

=========================================  ==========  =============
Unit                                       Plan        8 columns
=========================================  ==========  =============
MAC array and window (``deconv``)          12,500      9,741
Fitter (``echo_fitter``)                   7,000       20,492
Lane receive                               4,000       4,833
Register bank and ring                     2,000       4,371
Depth (``depth_unit``)                     2,500       4,188
Surface finder                             1,600       1,934
Sequencer, record FIFO, memory registers   1,700       3,190
=========================================  ==========  =============

Long paths
----------

With ideal clocks and wires by fan-out, before any repair, only three units
have negative ``core_clk`` slack at 8 columns. Their worst endpoints are
given in the following table.

==================  ========  =========  =========================================
Unit                Slack     Failing    Worst path
==================  ========  =========  =========================================
``deconv``          -1.21 ns  86         column ``sample[3]`` to ``product[27]``
``echo_fitter``     -1.16 ns  194        solver ``denominator[3]`` to ``triple[35]``
``depth_unit``      -1.11 ns  34         CORDIC ``step[3]`` to ``y[19]``
==================  ========  =========  =========================================

The FIFO words reach the lane FIFOs' read counters through the deskew's pop
logic with 1.0 ns left of the 6.0 ns crossing bound, which is the narrowest
crossing at synthesis.

The layout estimate, which sizes buffers and wires, meets the clock:

::

   FLOW-040 48404 cells, 7890 of them registers, area 1282784.2; the clock of
            8.69 ns is met with 0.10 ns to spare
   FLOW-046 the latest path runs from u_echo_fitter.solve_step[0] to
            u_echo_fitter.g_channel[1].u_datapath.u_solver.u_multiplier.high_part[23]

The lane clocks have 4.6 ns or more at synthesis, and ``ring_clk`` 5.3 ns.
The first placement reports ``core_clk`` at +0.147 ns, on a Gray pointer bit
held to the flow's 1.0 ns bound.

Not checked
-----------

Slack after the clock tree and routing, hold, and the shift mode were not
timed in these runs. The unit counts come from a build that keeps the units
apart, which differs from the flat netlist by about 1.5%.
