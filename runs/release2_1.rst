Release 2.1
===========

.. sectnum::

Run
---

Release 2.1 is release 2.0's outline, pins, floorplan and clock plan with the
corrected function and the spare cells. Every step ran from a clean clone of
commit ``307a8f5`` (the clone for the layout in a folder beside the
repository, so that sign-off compared the locked files), with 8 threads for
the layout and sign-off, in this order: ``.ci/run`` (which runs ``make ci``)
in a clone of its own, ``make signoff``, ``signoff run signoff/wfp125.toml
--release`` and ``signoff run signoff/wfp.toml --release`` on the same build
with output folders of their own, and ``make handoff``, which ran beside the
two release runs. ``make signoff`` took 42.3 minutes with other runs
alongside. ``make ci`` took 424 s. The kit's extra DRC rules ran on their own,
from a copy of the 125 MHz configuration that turns them on, with 6 jobs.

Both modes of each configuration name the grade's functional constraints and
then the common ones, which sign-off reads in that order, so each record holds
the hash of ``constraints/grade125_func.sdc`` or ``grade115_func.sdc``, of
``constraints/wfp_func.sdc`` and of ``constraints/wfp_shift.sdc``, and the
hand-over check compares all three with the records.

Results
-------

The results of each step are given in the following table.

=========================================  ================================================
Step                                       Result
=========================================  ================================================
``make ci``                                passed in 424 s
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
                                           nothing open; mutants 19 of 20 control and
                                           every draw mutant caught by the testbench alone
``signoff run wfp --release``              SIGNOFF PASS wfp, 30 passed, record included;
                                           not applicable: frozen, rebuilt, levels, faults;
                                           nothing open
``make handoff``                           passed: every view and report, both grades'
                                           records match (the DEF, GDS and the three
                                           constraint files of each), 754 cells in 58
                                           groups in the spare list, ``Pin table
                                           unchanged, equal to doc/integration/pins.rst``
Extra DRC rules                            862 rules, no marker, on the release GDS (69
                                           minutes with 6 jobs), and none on the GDS of
                                           closure layout b before it (density not checked)
=========================================  ================================================

The final DEF of this run is byte-identical to that of closure layout c in
the development tree (sha256 ``6fcf73f3...``).

Release 2.0 against release 2.1
-------------------------------

The main figures of release 2.1's layout are given in the following table
against release 2.0's, from the sign-off records and own checks of this run
and of release 2.0's run (run record "Release 2.0"). Setup is at the slow
corner and hold at the fast corner unless a corner is named; sign-off applies
5% OCV.

=================================================  ================  ================  ================
Figure                                             Release 2.0       2.1 at 8.695 ns   2.1 at 8.0 ns
                                                   at 8.0 ns
=================================================  ================  ================  ================
Setup, func, slow and fast corner                  +0.377, +2.576    +0.916, +3.182    +0.221, +2.487
Setup, shift, slow and fast corner                 +2.931, +4.935    +2.633, +4.816    +2.633, +4.816
Hold, func, fast and slow corner                   +0.069, +0.241    +0.072, +0.287    +0.072, +0.287
Hold, shift, fast and slow corner                  +0.087, +0.277    +0.079, +0.284    +0.079, +0.284
Hold into the memory inputs, fast                  +0.069            +0.184            +0.184
core_clk insertion and skew, slow                  2.485, 0.403      2.381, 0.434      2.381, 0.434
Lane clocks, worst insertion and skew, slow        1.910, 0.309      1.789, 0.240      1.789, 0.240
Ring clock insertion and skew, slow                1.377, 0.184      1.352, 0.186      1.352, 0.186
Gray bus, slowest bit and widest spread, slow      0.520, 0.120      0.509, 0.131      0.509, 0.131
Gray bus, slowest bit and widest spread, fast      0.206, 0.046      0.205, 0.051      0.205, 0.051
Lane latency, final netlist                        4 to 5 cycles     4 to 5 cycles     4 to 5 cycles
IR drop, VDD and VSS                               0.038%, 0.049%    0.031%, 0.063%    0.031%, 0.063%
Power, workload                                    56.6 mW           53.5 mW           58.1 mW
Cells, synthesized and placed                      49,448, 58,269    49,742, 59,379    49,742, 59,379
Cell area                                          979,809 um2       996,044 um2       996,044 um2
Spare cells and their ties                         none              580 and 174,      580 and 174,
                                                                     13,049 um2        13,049 um2
Throughput, workload                               3,178 cycles,     3,178 cycles,     3,178 cycles,
                                                   39.3 kHz          36.2 kHz          39.3 kHz
=================================================  ================  ================  ================

The spare cells are 116 each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_sdfrbpq_1`` (11,786 um2)
with 116 ``sg13g2_tielo`` and 58 ``sg13g2_tiehi`` (1,263 um2). The hold
repair of the memory inputs added 629 cells. The worst setup path at 8.0 ns
is still the solver multiplier, 0.156 ns thinner than in release 2.0 after
the spares and the hold buffers took their places (run record "Release 2.1
closure"), and the worst hold is a scan input in the deconvolution.

Not checked
-----------

Metal density was not checked. The IR drop rests on ideal sources at the
chip's assumed TopMetal2 crossings. The testbench runs of release 2.1 leave
out a write of ``RANGE_SCALE`` in the exact edge of its capture, a lane 3
reset during a gap in the header skip and a frame at the end of a core reset
(design review).
