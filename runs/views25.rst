Hand-off views against flat timing
==================================

.. sectnum::

Check
-----

Release 2.4's timing views were timed against flat timing of its layout in
the chip's frame (integration notes, section Timing views) before any change.
The check times each port at the slow, typical and fast corners twice: flat,
from the final database with sign-off's own parasitics of the corner
(``build/signoff/wfp125/parasitics``, the part's own for the 125 MHz part)
and the 5% derate, and through a netlist of one instance of the view. It
compares setup and hold at every input, late and early clock-to-output at
every output and the early and late insertion of every clock pin at three
points: nominal (0.2 ns, 0.020 pF), smallest (0 ns, 0 pF) and largest
(2.504 ns, the last load point of each output's own table). Every session
takes about two seconds, so a whole check of three modes at three corners
takes under five seconds with 4 jobs.

The runs below used release 2.4's final databases and sign-off records in
the release 2.4 run's build folder, with the scripts of commit ``37ab775``
and 4 threads. The hand-over folders were built again there by ``make -f
flow/handoff.mk handoff`` for each part, which wrote the shift and capture
views, ran the check with its bad inputs, and ran the pin access check
(run record "Pin access and chip feed of the abstract").

Release 2.4's views as they are
-------------------------------

Release 2.4's integration notes said nothing of how the chip derates the
instance, so its functional views were first timed without a derate on the
instance. The check failed on every output and every clock pin at every
corner, and passed on every setup and hold arc:

::

   FAIL view_check: 3582 comparisons, 1692 within tolerance, 0 listed, 144 excepted, 1746 failing
   FAIL optimistic   slow_1p08V_125C func largest output_late rec_data[45] core_clk
                     flat 6.9537 view 6.6259 diff -0.3278 tol 0.0101
   FAIL optimistic   slow_1p08V_125C func nominal output_late rec_valid core_clk
                     flat 3.1565 view 3.0083 diff -0.1482 tol 0.0115
   FAIL beyond tolerance slow_1p08V_125C func nominal insertion_late core_clk core_clk
                     flat 2.5963 view 2.4726 diff -0.1237 tol 0.0112

The worst differences, view less flat, are given in ns in the following
table.

=======================  ==========  ==========  ==========
Arc                      Slow        Typical     Fast
=======================  ==========  ==========  ==========
Setup                    +0.0045     +0.0047     +0.0034
Hold                     -0.0001     +0.0000     -0.0000
Clock-to-output, late    -0.3278     -0.2122     -0.1503
Clock-to-output, early   +0.2777     +0.1772     +0.1483
Insertion, early         +0.1267     +0.0847     +0.0592
Insertion, late          -0.1449     -0.0954     -0.0658
=======================  ==========  ==========  ==========

At the slow corner the worst differences by clock are given in ns in the
following table. Every clock's outputs and insertion arcs fail alike.

============  ============  =============  ===============  ================
Clock         Output, late  Output, early  Insertion, late  Insertion, early
============  ============  =============  ===============  ================
``core_clk``  -0.3278       +0.2777        -0.1449          +0.1267
lane clocks   -0.2188 to    +0.2040 to     -0.1018 to       +0.0914 to
              -0.2461       +0.2390        -0.1157          +0.0997
``ring_clk``  -0.2370       +0.2282        -0.0798          +0.0718
============  ============  =============  ===============  ================

Every failing delay arc is off by the derate: the flat late arrival is the
view's times 1.05 and the flat early arrival the view's times 0.95, to a few
picoseconds. The view writer computes the setup and hold arcs from the
block's derated paths, so they hold the derate, and writes the delay arcs and
the clock tree arcs without it. A chip that derates every cell, the instance
included, gets every arc right; a chip that leaves the instance out reads the
outputs up to 0.33 ns early on their late arcs and 0.28 ns late on their
early arcs at the slow corner, which hides setup and hold faults at the
formatter. The 144 excepted comparisons are the hold of the six reset pins,
which the views leave out (section Reset pins).

Correction
----------

The views are handed over as the writer gives them, and the integration
notes now tell the chip to derate the instance's delay arcs by exactly 0.95
early and 1.05 late and not its checks. A chip applies its derate to every
cell's delay arcs in the usual way, and a view that held the derate in its
delay arcs as well would be counted twice there (finding 26 of the design
review). The check times the view side with ``set_timing_derate
-cell_delay`` on the instance and scales the insertion arcs alike. The
attempts are given in the following table.

====  ==========================================  ===========================================
Try   Change                                      Result
====  ==========================================  ===========================================
a     Release 2.4's views, no derate on the       FAIL, 1,746 of 3,582 comparisons, every
      instance                                    output and insertion arc (above)
b     The instance derated 0.95 and 1.05; the     PASS, but the interpolation bound reached
      largest point at 2.506 ns and 0.3 pF for    36 ps on the record outputs, whose tables
      every output                                run to 1.2 pF, and 2.506 ns lay beyond the
                                                  constrained-pin tables' last point (2.5045)
c     As b, the largest point at 2.504 ns and     PASS, 10,224 comparisons on each part
      each output's own last load point
====  ==========================================  ===========================================

Two faults of the check itself were found and mended before try c. The first
bad input moved only the late group of ``rec_valid``'s arc, and moved 50 ps
earlier it passed: a timer takes the larger of the early and late groups for
late timing, so the early group stood in for it. The bad input now moves
the arc, both groups. The exception table first took the longest path from a
reset pin across clocks, whose arrival held the launch edge of a common
period (968 ns); it now takes paths of one clock at a time.

Results
-------

With the instance derated, every view of both parts is within the tolerance
at every point, mode and corner:

::

   PASS view_check: 10224 comparisons, 10080 within tolerance, 0 listed, 144 excepted, 0 failing
   ok  slow_1p08V_125C func  nominal output_late rec_valid core_clk
       flat 3.1565 view 3.1587 diff +0.0022 tol 0.0115
   ok  slow_1p08V_125C func  nominal setup lane_data0[0] lane_clk0
       flat -0.3393 view -0.3393 diff -0.0000 tol 0.0128
   ok  slow_1p08V_125C func  nominal insertion_late core_clk core_clk
       flat 2.5963 view 2.5962 diff -0.0001 tol 0.0112
   ok  slow_1p08V_125C shift largest output_late ring_out_data[4] test_clk
       flat 5.6759 view 5.6836 diff +0.0077 tol 0.0101

The worst differences in ps are given in the following table. The 125 MHz
part gave the same figures.

=======================  ==========  ==========  ==========
Arc                      Slow        Typical     Fast
=======================  ==========  ==========  ==========
Setup                    +4.5        +4.7        +3.4
Hold                     -0.1        +0.0        -0.0
Clock-to-output, late    +7.7        +2.4        +1.8
Clock-to-output, early   -2.6        -1.1        -0.9
Insertion, early         -0.1        -0.0        +0.0
Insertion, late          -0.1        -0.0        -0.0
=======================  ==========  ==========  ==========

The largest differences stand at table points, where the interpolation
bound is zero, and on the pessimistic side: ``ring_out_data[4]`` at its
largest load in shift and capture, the long ``scan_out`` nets of the lane
chains, and ``ring_in_data`` setup at the smallest point, all at the slow
corner. They are the port nets that a view lumps into its arcs, and they set
the tolerance's fixed 10 ps. No arc lies beyond the tolerance on the
pessimistic side, so ``flow/view_accepted.txt`` lists none.

Views of the test modes
-----------------------

The shift and capture views are written by the hand-off step ``mode_view``
from each corner's hand-over SPEF and the mode's constraints without port
drivers, one session a corner. Each has the 201 signal pins of the DEF and
arcs of ``test_clk`` alone. The check times them in the same frame with
``test_mode`` (and in shift ``scan_en``) held as the mode holds them. All
3,312 comparisons of shift and 3,330 of capture passed on both parts, beside
the 3,438 of func and its 144 excepted reset holds.

Reset pins
----------

The reset ports are the only ports whose paths end under an exception of the
block's constraints: in ``func`` each is bounded at 6.0 ns to its
synchronizers and has no hold check. The views show setup arcs of each clock
whose synchronizer the reset reaches and no hold arcs, so the check lists
their hold as excepted (``flow/view_exceptions.txt``) and fails if a view
gains one. The longest flat path, 1.733 ns from ``core_rst_n`` at the slow
corner, meets the bound with 4.27 ns to spare. The views' setup arcs are
only pessimistic against the bound, so no view is corrected, and the
integration notes give the chip's constraint for these pins.

Bad inputs
----------

Each bad input failed on both parts (``view_check_bad.rpt``):

::

   PASS bad input fails: rec_valid's clock-to-output arc moved +50 ps: 7 failing lines,
        among them 'FAIL pessimistic, not listed slow_1p08V_125C func largest output_late
        rec_valid; FAIL optimistic slow_1p08V_125C func largest output_early rec_valid'
   PASS bad input fails: rec_valid's clock-to-output arc moved -50 ps: 7 failing lines
   PASS bad input fails: the typical view against slow flat timing: 1138 failing lines
   PASS bad input fails: a fast view written from parasitics at the slow scale: 1038 failing lines
   PASS view_check_bad: 4 bad inputs

Not checked
-----------

The views were checked at three points of transition and load alone. The
flat insertion is the timer's earliest and latest arrival at register clock
pins (``report_clock_latency``), and whether the timer counts the SRAM
macros' clock pins there was not established. The nine SRAM clock pins
of ``core_clk`` were read on their own at the slow corner at the nominal
point: they lie at 2.037 to 2.354 ns, inside the flat figures of 2.003 and
2.596 ns, so they move neither. A
chip router and timer other than the project's were not run on the views.
The hand-over SPEF was not compared with sign-off's extraction by the check;
it enters only the views, and a fault in it shows as a difference of the
views (the last bad input).
