Release 2.6
===========

.. sectnum::

Run
---

Release 2.6 is the layout of the mended lane deskew (run record "Lane
deskew: words beyond a shot and bit 12 at lane 3's end") for both parts,
with the lane latency counted from the marker's sampling edge at the lane
port. Every step below ran from a clean clone of commit ``1cbc8dc`` beside
the repository, so that sign-off compared the locked files, with 8 threads
for the layout and ``make signoff``: ``make signoff``, which built the
layout, signed it off under both grades, made the 125 MHz part on a copy of
its final database and signed the part off; ``signoff run --release`` for
each configuration on the same build with output folders of their own
(4 jobs each), each started once ``make signoff`` had recorded that
configuration; ``make since21``; and the kit's extra DRC rules on the
115 MHz part's GDS (2 jobs). ``make handoff`` and ``make part_handoff`` ran
on the same build after the release runs, with the clone moved on to commit
``913590b``, which differs from ``1cbc8dc`` only in the spare list's
use column (``flow/handoff.tcl``) and in documents. ``.ci/run`` ran in a
clone of its own. The machine was loaded with up to 18 threads on 15 cores
for most of the run.

``make signoff`` took 129 minutes. Its final DEF has sha256 ``fd2d2608...`` and the 125 MHz
part's ``87e51398...``.

Two earlier runs of the layout did not reach a release. On commit
``4663ec4`` the layout signed off under both grades (SIGNOFF PASS wfp125 and
wfp, every own check passing), but the 125 MHz part's metal change stopped
on bit 1: synthesis of the mended RTL gave five of the ten ``RANGE_SCALE``
bits (1, 6, 12, 13 and 14) no inverter of their own. Listed for spare
inverters on a copy of that layout, the change then rerouted bit 6's output
net, which the router had taken onto Metal5 for 142 um to a reader, and the
comparison with the 115 MHz part's DEF failed on Metal5 and Via4, layers
that the part holds. Commit ``5326576`` lets the layout's ECO stage route
the ten bits' nets below Metal5 (one net on this layout) and lists the five
bits in ``PART_SPARE_BITS``; its run was stopped after the layout, because
the stand-in part of ``make part_eq_bad`` still moved own inverters alone
and stopped on bit 1 on a copy of the layout. Commit ``1cbc8dc`` gives the
stand-in the spare path. The layout of ``1cbc8dc`` equals that of
``4663ec4`` but for the one rerouted net, and every sign-off figure of the
115 MHz part at both grades is the same in both runs.

Results
-------

The results of each step are given in the following table.

===============================================  ================================================
Step                                             Result
===============================================  ================================================
``make signoff``, the 115 MHz part at 125 MHz    SIGNOFF PASS wfp125, 29 passed; not applicable:
                                                 frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.0 ns           every one passed (clock tree, Gray bus,
                                                 TopMetal2, scan shift, scan capture, four-state
                                                 on RTL and final netlist, lane latency,
                                                 correlation, pin table)
``make signoff``, the 115 MHz part at 115 MHz    SIGNOFF PASS wfp, 29 passed; not applicable:
                                                 frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.695 ns         every one passed, the same checks
``make signoff``, the 125 MHz part               SIGNOFF PASS wfp125_part, 30 passed (frozen and
                                                 its goals included); 0 cells changed, 40 nets
                                                 rerouted; own checks, proof and its bad inputs,
                                                 the metal change's bad start and the spare
                                                 inverter trial passed
``signoff run wfp125 --release``                 SIGNOFF PASS wfp125, 30 passed, record included;
                                                 nothing open; 69 minutes
``signoff run wfp --release``                    SIGNOFF PASS wfp, 30 passed, record included;
                                                 nothing open; 70 minutes
``signoff run wfp125_part --release``            SIGNOFF PASS wfp125_part, 31 passed, frozen,
                                                 goals and record included; nothing open; 67
                                                 minutes
``make handoff``                                 FAIL: the view check failed on 22 comparisons
                                                 (below); every other step and check of the
                                                 folder passed (views, SPEF, abstract, crossing,
                                                 Gray bus, lane latency at both periods, pin
                                                 table, spare list, view exceptions, the view
                                                 check's four bad inputs, pin access and feed and
                                                 their bad inputs); no file list, since it needs
                                                 the view check's report
``make part_handoff``                            FAIL: the same 22 comparisons; every other check
                                                 passed, GDS layers ``PASS`` (Metal1 to Metal4
                                                 and Via1 to Via3 alone), spare list with 10
                                                 used; abstract equal to the 115 MHz part's by
                                                 ``cmp``, the file list's own comparison not run
``make since21``                                 sign-off's ``rtl`` against release 2.1's RTL
                                                 with the mend PASS; its ``equiv`` OPEN on the
                                                 pending tool row, 69 of 8,098 registers
                                                 undecided (products of MAC columns 2, 3 and
                                                 5); the equivalence checker's proof against
                                                 the same netlist PASS; 12 minutes
Extra DRC rules on the 115 MHz part's GDS        not finished: the run on the release GDS (2
                                                 jobs, loaded machine) stopped at sign-off's
                                                 time-out of 180 minutes, so it is no pass;
                                                 on a GDS of the mended RTL's first layout,
                                                 read before bit 6's net was routed again
                                                 below Metal5, 862 rules ran with no marker
                                                 (105 minutes, 4 jobs)
``make ci``                                      passed on clean clones of ``47e649b`` in
                                                 1,056 s (loaded machine) and of ``e1cf553``, the
                                                 release record's commit, in 1,012 s
===============================================  ================================================

The part's release run ended as follows (``signoff run
signoff/wfp125_part.toml --release``, items passed by check, times left
out).

.. code-block:: text

   PASS  lock 2 of 2          PASS  design 14 of 14      PASS  size 2 of 2
   PASS  structure 7 of 7     PASS  antenna 1 of 1       PASS  crossings 11 of 11
   PASS  grid 7 of 7          PASS  frozen 12 of 12      PASS  routing 6 of 6
   PASS  coverage 3 of 3      PASS  lvs 12 of 12         PASS  power 8 of 8
   PASS  parasitics 3 of 3    PASS  electrical 28 of 28  PASS  corners 15 of 15
   PASS  slack 63 of 63       PASS  drc 3 of 3           PASS  equiv 6 of 6
   PASS  bench 21 of 21       PASS  placement 3 of 3     PASS  constrained 26 of 26
   PASS  clocks 30 of 30      PASS  exceptions 3 of 3    PASS  sdc 38 of 38
   PASS  ir 2 of 2            PASS  rtl 7 of 7           PASS  macros 15 of 15
   PASS  gatesim 24 of 24     PASS  mutants 2 of 2       PASS  goals 9 of 9
   PASS  record 16 of 16      N/A   rebuilt, levels, faults
   figures: ... power_mw=35.086 period_ns=8 setup_slack_ns=0.119 hold_slack_ns=0.062463
   SIGNOFF PASS wfp125_part: 31 passed; not applicable: rebuilt, levels, faults

The view check of both hand-over folders ended as follows, the same in both
(``handoff_work/view_check_release.rpt``, the check run again by hand with
the same arguments after make removed the failing report). The 22 failures
are all at the largest load of three ring outputs; the integration notes,
section Timing views, give what the chip must do.

::

   FAIL optimistic               slow_1p08V_125C  func  largest  output_early  ring_out_data[7]  ring_clk
        flat 3.7541 view 3.7833 diff +0.0292 tol 0.0100
   FAIL pessimistic, not listed  slow_1p08V_125C  func  largest  output_late   ring_out_data[7]  ring_clk
        flat 4.4684 view 4.5034 diff +0.0350 tol 0.0100
   FAIL view_check: 10224 comparisons, 10058 within tolerance, 0 listed, 144 excepted, 22 failing
   PASS view_exceptions: 6 entries
   PASS view_check_bad: 4 bad inputs
   PASS abstract_access: every net joined, no marker, no test shape off a pin inside the outline,
        every crossing joined
   PASS abstract_access_bad: every bad input fails

Release 2.6 against release 2.5
-------------------------------

Release 2.6 against release 2.5 at 8.0 ns is given in the following table.

==================================================  =========================  ======================  ======================
Figure                                              Release 2.5                115 MHz part            125 MHz part
==================================================  =========================  ======================  ======================
Setup slack, func, shift, capture, slow corner      +0.245, +2.968, +23.665    +0.119, +1.923,         +0.119, +1.923,
                                                                               +22.568                 +22.568
Hold slack, func, shift, capture, fast corner       +0.081, +0.083, +0.044     +0.062, +0.074, +0.074  +0.062, +0.074, +0.074
Setup slack, func, at 8.695 ns                      +0.940                     +0.814
core_clk insertion and skew, slow                   2.522, 0.382               2.570, 0.428            the same
test_clk insertion and spread, slow                 2.727, 0.608               2.830, 0.671            the same
Gray bus, slowest bit and widest spread, slow       0.521, 0.124               0.637, 0.244            the same
Workload power, 125 and 115 MHz (mW)                34.928, 32.178             35.087, 32.341          35.086
Static IR drop, worst rail                          0.041%                     0.054%                  0.054%
Synthesized cells, placed cells, cell area (um2)    45,660, 55,808, 969,719    45,819, 55,847,         45,771 (part's RTL),
                                                                               968,670                 the same placed
Control mutants caught, ``make signoff``            18 of 20                   18 of 20                18 of 20
==================================================  =========================  ======================  ======================

The worst setup path at 8.0 ns runs from the surface memory wrapper's read
data register to the surface finder (``u_surf.q[0]`` to
``u_surface_finder.surface[6]``, +0.119 ns), and the worst hold path in func
at the fast corner from ``scan_in[4]`` into a MAC product flip-flop's scan
input (+0.062 ns). Both are inside their limits, and the ECO stage found no
violation at sign-off's corners.

The 125 MHz part's metal change
-------------------------------

The change on release 2.6's final database moves the own inverter of bits
4, 8, 9, 10 and 11 across its flip-flop and gives bits 1, 6, 12, 13 and 14
two spare inverters each, the nearest free ones (groups
``spare_depth_unit_g13``, ``spare_reg_bank_g12``, ``spare_reg_bank_g02``,
``spare_depth_unit_g19`` and ``spare_reg_bank_g18``, 146 to 240 um from the
flip-flop). It adds, removes, moves and resizes no cell, reconnects and
reroutes 40 nets on Metal1 to Metal4 (bound 60), and leaves Metal5 and every
layer above as they are (``changes.rpt``). The worst slack of the paths into
and out of each changed flip-flop, before and after the change, is given in
ns in the following table (``part_metal.rpt``).

::

   bit  paths   setup slow        setup fast        hold slow         hold fast
   1    into    2.744 -> 2.207    5.856 -> 5.680    0.751 -> 1.588    0.273 -> 0.542
   1    out_of  4.917 -> 4.533    6.724 -> 6.595    0.465 -> 0.636    0.155 -> 0.216
   4    into    2.934 -> 2.981    5.931 -> 5.955    0.859 -> 0.896    0.307 -> 0.318
   4    out_of  4.787 -> 4.674    6.666 -> 6.628    0.465 -> 0.369    0.150 -> 0.117
   6    into    2.952 -> 2.212    5.945 -> 5.702    0.870 -> 1.715    0.308 -> 0.591
   6    out_of  4.465 -> 4.007    6.562 -> 6.412    0.577 -> 0.666    0.181 -> 0.223
   8    into    3.030 -> 2.960    5.968 -> 5.938    0.865 -> 0.897    0.309 -> 0.318
   8    out_of  4.264 -> 4.302    6.525 -> 6.540    0.387 -> 0.525    0.125 -> 0.169
   9    into    2.957 -> 2.980    5.938 -> 5.955    0.846 -> 0.895    0.302 -> 0.317
   9    out_of  4.991 -> 4.900    6.739 -> 6.708    0.482 -> 0.499    0.156 -> 0.172
   10   into    3.033 -> 2.924    5.970 -> 5.928    0.863 -> 0.920    0.308 -> 0.325
   10   out_of  3.865 -> 3.919    6.380 -> 6.399    0.521 -> 0.515    0.181 -> 0.166
   11   into    2.965 -> 2.914    5.947 -> 5.922    0.854 -> 0.881    0.302 -> 0.313
   11   out_of  4.389 -> 4.409    6.544 -> 6.552    0.501 -> 0.529    0.175 -> 0.170
   12   into    2.625 -> 2.199    5.807 -> 5.667    0.855 -> 1.656    0.313 -> 0.573
   12   out_of  5.836 -> 5.391    7.013 -> 6.867    0.460 -> 0.658    0.149 -> 0.220
   13   into    3.203 -> 2.659    6.034 -> 5.868    0.786 -> 1.726    0.285 -> 0.589
   13   out_of  4.297 -> 3.730    6.515 -> 6.331    0.455 -> 0.674    0.147 -> 0.222
   14   into    2.752 -> 2.008    5.858 -> 5.616    0.791 -> 2.090    0.285 -> 0.698
   14   out_of  5.060 -> 4.411    6.775 -> 6.559    0.369 -> 0.560    0.118 -> 0.169

The spare bits lose up to 0.74 ns of setup slack on their write path, with
more than 2.0 ns left, and gain hold slack.

The touched nets over the cells of the changed region, drawn by ``make
part_image``'s script from the part's final DEF, are shown below. The long
runs go to the five spare groups.

.. image:: ../doc/images/part_region26.png
   :width: 60%

Lane latency
------------

The lane latency check counts core edges from the lane edge at which the
last lane's port register samples its marker word to the edge that loads
the deskew's ``al_first``. Its figures, least and most over 24 shots with
each lane last in turn, are given in core cycles in the following table.

=============================================  ===========  ===========
Netlist and count                              8.0 ns       8.695 ns
=============================================  ===========  ===========
Placed netlist, from the FIFO write (before)   4 to 5       4 to 5
Placed netlist, from the port                  5 to 6       5 to 6
Final netlist, from the port, 115 MHz part     5 to 6       5 to 6
Final netlist, from the port, 125 MHz part     5 to 6       (not run)
=============================================  ===========  ===========

``make lane_latency_bad`` fails the check on the placed netlist with the
ports behind six lane cycles of delay (13 core cycles), on a log with one
figure garbled and on a log cut before its count.

Not checked
-----------

The kit's extra DRC rules did not finish on the release GDS within
sign-off's time-out, and ran to the end only on a GDS of the mended RTL's
first layout, which differs from the release's in the wiring of one net;
metal density was not checked. The 125 MHz part's GDS differs from the
115 MHz part's on Metal1 to Metal4 and Via1 to Via3 alone
(``gds_layers.rpt``). The hand-over folders have no file list, so their
match against both grades' sign-off records was not checked. Sign-off's ``equiv`` against
release 2.1 with the mend leaves 69 MAC product registers undecided
(pending row ``wfp_since21:equiv:registers``); the equivalence checker's
proof stands in. The capture check's count of flip-flops at one value in
every pattern was not taken again.
