Release 2.2
===========

.. sectnum::

Run
---

Release 2.2 is release 2.1's function, outline, pins, floorplan, power grid
and spare cells with the clocks of 215 register groups gated. Every step ran
from a clean clone of commit ``90d6a19`` (the clone beside the repository,
so that sign-off compared the locked files), with 8 threads for the layout
and sign-off, in this order: ``make signoff``, then ``signoff run
signoff/wfp125.toml --release`` and ``signoff run signoff/wfp.toml
--release`` on the same build with output folders of their own, with
``make handoff`` beside them. ``make signoff`` took 59 minutes, the two release runs 33 and 35 minutes
beside each other. The proof
against release 2.1 (``make since21``) ran on the same layout in the
development tree, whose final DEF is byte-identical to the release's
(sha256 ``4f168447...``), and so did the kit's extra DRC rules, from a copy
of the 125 MHz configuration that turns them on, with 4 jobs. ``.ci/run``
ran in a clone of its own.

Results
-------

The results of each step are given in the following table.

=========================================  ================================================
Step                                       Result
=========================================  ================================================
``make signoff``, 125 MHz                  SIGNOFF PASS wfp125, 29 passed; not applicable:
                                           frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.0 ns     every one passed (clock tree, Gray bus, TopMetal2,
                                           scan shift, four-state on RTL and final netlist,
                                           lane latency, correlation, pin table)
``make signoff``, 115 MHz                  SIGNOFF PASS wfp, 29 passed; not applicable:
                                           frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.695 ns   every one passed, the same checks
``signoff run wfp125 --release``           SIGNOFF PASS wfp125, 30 passed, record included;
                                           not applicable: frozen, rebuilt, levels, faults;
                                           nothing open; power 34.851 mW against the goal of
                                           42.0 mW; mutants 30 of 30 drawn and 16 of 20
                                           control caught by the testbench alone
``signoff run wfp --release``              SIGNOFF PASS wfp, 30 passed, record included;
                                           nothing open; power 32.110 mW against 39.0 mW
``make handoff``                           passed: every view and report, both grades'
                                           records match (the DEF, GDS and the three
                                           constraint files of each), 754 spare cells in
                                           the list, ``Pin table unchanged, equal to
                                           doc/integration/pins.rst``
``make since21``                           ``rtl`` against release 2.1's RTL passed; ``equiv``
                                           against release 2.1's netlist open on its tool
                                           row (115 MAC product registers undecided, every
                                           other register, output, clock, reset and macro
                                           input proved); ``PASS since21_equivalence``: the
                                           final netlist proved equal to release 2.1's
                                           netlist register by register, gates as enables
Extra DRC rules                            862 rules, no marker, on the release GDS (70
                                           minutes with 4 jobs; density not checked)
``make ci``                                passed on a clean clone of ``37b41b9`` in 697 s,
                                           beside the release runs
=========================================  ================================================

Release 2.1 against release 2.2
-------------------------------

The main figures of release 2.2 are given in the following table against
release 2.1's, from the sign-off records and own checks of both release
runs (run record "Release 2.1"). Setup is at the slow corner and hold at the
fast corner; sign-off applies 5% OCV.

=================================================  ==================  ==================
Figure                                             Release 2.1         Release 2.2
=================================================  ==================  ==================
Power, workload, 125 MHz                           58.150 mW           34.851 mW
Power, workload, 115 MHz                           53.526 mW           32.110 mW
Clock power, 125 and 115 MHz                       13.096, 12.170 mW   8.467, 7.907 mW
Sequential power, 125 MHz                          33.075 mW           15.128 mW
SRAM power, 125 MHz                                8.192 mW            8.192 mW
Setup, func, slow, 8.0 and 8.695 ns                +0.221, +0.916 ns   +0.298, +0.993 ns
Setup, shift, slow                                 +2.633 ns           +2.820 ns
Hold, func and shift, fast                         +0.072, +0.079 ns   +0.090, +0.090 ns
core_clk insertion and skew, slow                  2.381, 0.434 ns     2.530, 0.427 ns
Lane clocks, worst insertion and skew, slow        1.789, 0.240 ns     1.888, 0.319 ns
Gray bus, slowest bit and widest spread, slow      0.509, 0.131 ns     0.514, 0.139 ns
Lane latency, final netlist                        4 to 5 cycles       4 to 5 cycles
IR drop, VDD and VSS, 125 MHz                      0.031%, 0.063%      0.038%, 0.034%
Clock gates (and copies)                           110                 215 (and 12)
Flip-flops behind a gate                           2,435 of 8,098      6,355 of 8,098
Clock-tree buffers                                 1,673               2,006
Hold cells                                         3,765               4,028
Cells, synthesized and placed                      49,742, 59,379      45,660, 56,244
Cell area                                          996,044 um2         972,442 um2
Throughput, workload                               3,178 cycles        3,178 cycles
=================================================  ==================  ==================

The power at 125 MHz by class and unit (``flow/power_by_unit.py`` on
sign-off's instance tables) is given in the following table, with 115 MHz
beside release 2.2.

===========================  ==============  ==============  ==============
Unit or class (mW)           2.1, 125 MHz    2.2, 125 MHz    2.2, 115 MHz
===========================  ==============  ==============  ==============
Echo fitter flip-flops       13.145          7.915           7.249
Register bank flip-flops     5.531           0.096           0.089
Shot sequencer flip-flops    2.244           0.023           0.021
Depth unit flip-flops        2.106           0.160           0.147
Surface finder flip-flops    1.508           0.220           0.203
Record output flip-flops     1.292           0.044           0.040
Shot writer flip-flops       0.763           0.512           0.468
Lane deskew flip-flops       0.505           0.191           0.180
Other flip-flops             5.360           5.348           4.957
Clock gates                  0.183           0.420           0.398
Clock-tree cells             12.859          7.995           7.458
SRAMs                        8.192           8.192           7.496
Other logic                  3.840           3.115           2.832
Spare cells                  0.620           0.619           0.572
Total                        58.150          34.851          32.110
===========================  ==============  ==============  ==============

The power goals of the locked limits, at most 42.0 mW at 125 MHz and
39.0 mW at 115 MHz, are met by 7.1 and 6.9 mW. The remaining flip-flop power
is the fitter's pipelines, which load in every cycle, the deconvolution's
datapath, gated by its busy flag in release 2.1 already, and the lane FIFOs
on their own clocks. The clock tree added 40 buffers to balance the core
branches (about 0.3 mW) and 87 to the lane branches. Hold repair added 263
cells against release 2.1.

Not checked
-----------

Sign-off's ``equiv`` against release 2.1's netlist leaves the products of
five MAC columns undecided (pending row ``wfp_since21:equiv:registers``);
the equivalence checker's proof of the same netlists stands in. Metal
density was not checked. The IR drop rests on ideal sources at the chip's
assumed TopMetal2 crossings. Two mutants of the control draw survive and
cannot change the ports (design review). The extra benches (throughput and
kernel edge) run in the 125 MHz grade's mutant and coverage checks only.
