Release 2.4
===========

.. sectnum::

Run
---

Release 2.4 adds the scan capture mode to both parts: its constraints, its
sign-off as a third mode of each configuration, the capture check on both
parts' final netlists and the capture constraints in both hand-over
folders. Its layout is release 2.2's function, outline, pins, floorplan,
power grid and spare cells with the ring's test clock taken through four
balance buffers and hold repair that sees the capture mode (run record
"Scan capture timing and closure"). Every step ran from a clean clone of
commit ``f142243`` beside the repository, so that sign-off compared the
locked files, with 8 threads for the layout and ``make signoff``, in this
order: ``make signoff``, which built the layout, signed it off under both
grades, made the 125 MHz part on a copy of its final database and signed the
part off; then ``signoff run --release`` for ``signoff/wfp125.toml``,
``signoff/wfp.toml`` and ``signoff/wfp125_part.toml`` on the same build with
output folders of their own (4 jobs each), each started once ``make
signoff`` had recorded that configuration, with ``make handoff`` and ``make
part_handoff`` beside them. ``make release2_3`` ran beside ``make signoff``
in the development tree, and the kit's extra DRC rules ran on the release
GDS of the 115 MHz part with 4 jobs. ``.ci/run`` ran in a clone of its own.
The machine was loaded with up to 20 threads on 15 cores for most of the
run, so the times below are longer than an unloaded run's. The first 115 MHz
and part release runs, the part's hand-over folder, ``make since21`` and
the extra DRC run stopped on a full disk (``OSError: [Errno 28] No space
left on device``) after ``make signoff`` had ended; old build folders of
earlier runs were removed, and each of the five was run again from the
start on the same build.

``make signoff`` took 110 minutes. Its final DEF (sha256 ``731faeef...``)
is byte-identical to the development tree's layout a of the closure record,
and the 125 MHz part's final DEF has sha256 ``ff369ff0...``.

Results
-------

The results of each step are given in the following table.

===============================================  ================================================
Step                                             Result
===============================================  ================================================
``make signoff``, the 115 MHz part at 125 MHz    SIGNOFF PASS wfp125, 29 passed; not applicable:
                                                 frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.0 ns           every one passed (clock tree with the test clock
                                                 in shift and capture, Gray bus, TopMetal2, scan
                                                 shift, scan capture, four-state on RTL and final
                                                 netlist, lane latency, correlation, pin table)
``make signoff``, the 115 MHz part at 115 MHz    SIGNOFF PASS wfp, 29 passed; not applicable:
                                                 frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.695 ns         every one passed, the same checks
``make signoff``, the 125 MHz part's layout      0 cells added, removed, resized or moved, 30 nets
                                                 reconnected and rerouted, layers changed Metal1
                                                 (10 nets), Metal2 (30), Metal3 (30), Metal4 (4),
                                                 Via1 (30), Via2 (30), Via3 (4); no pin changed;
                                                 ``PASS def_changes`` with the six held layers
``make signoff``, the 125 MHz part               SIGNOFF PASS wfp125_part, 30 passed (frozen and
                                                 its goals included); not applicable: rebuilt,
                                                 levels, faults, record
``make signoff``, own checks on the part         every one passed at 8.0 ns with the part's RTL,
                                                 testbench and cases (the same checks, scan
                                                 capture with the ten complemented bits)
``make signoff``, proofs of the part             ``PASS part_equivalence`` against the 115 MHz
                                                 part's final netlist (42,389 points, 8,098
                                                 registers paired, exactly the ten flip-flops' 20
                                                 clear and preset points differ); the stand-in part
                                                 passed and the four bad inputs failed; the metal
                                                 change stopped on its own result; the spare
                                                 inverter trial was proved to be the part
``signoff run wfp125 --release``                 SIGNOFF PASS wfp125, 30 passed, record included;
                                                 nothing open; power 34.928 mW against 42.0 mW;
                                                 mutants 30 of 30 and 16 of 20 control by the
                                                 testbench alone
``signoff run wfp --release``                    SIGNOFF PASS wfp, 30 passed, record included;
                                                 nothing open; power 32.178 mW against 39.0 mW;
                                                 mutants 30 of 30 and 16 of 20 control
``signoff run wfp125_part --release``            SIGNOFF PASS wfp125_part, 31 passed, frozen,
                                                 goals and record included; nothing open; power
                                                 34.928 mW against 42.0 mW; 0 cells changed, 30
                                                 nets rerouted; mutants 30 of 30 and 16 of 20
                                                 control by the testbench alone
``make handoff``                                 passed: every view and report, ``wfp_capture.sdc``
                                                 among them, both grades' records match, 754 spare
                                                 cells, ``Pin table unchanged, equal to
                                                 doc/integration/pins.rst``
``make part_handoff``                            passed: every view and report, ``wfp_capture.sdc``
                                                 among them, the part's record matches, pin table
                                                 unchanged, ``Abstract equal to
                                                 build/layout/handoff/wfp.lef`` (the 115 MHz
                                                 part's), GDS layers ``PASS``: the two GDS files
                                                 differ on Metal1, Via1, Metal2, Via2, Metal3, Via3
                                                 and Metal4 alone
``make release2_3``                              make signoff of ``0768235`` exit 0: SIGNOFF PASS
                                                 wfp125 (28), wfp (28), wfp125_part (29), lock not
                                                 applicable in a clone under ``build/``; both final
                                                 DEFs as recorded (``4f168447...``,
                                                 ``c5bbba7a...``); 104 minutes
Extra DRC rules on the 115 MHz part's GDS        862 rules, no marker (71 minutes with 4 jobs;
                                                 density not checked)
``make since21``                                 sign-off's ``rtl`` against release 2.1's RTL
                                                 PASS; its ``equiv`` OPEN on the pending tool row,
                                                 115 of 8,098 registers undecided (the MAC
                                                 products, as before); the equivalence checker's
                                                 proof of the final netlist against release 2.1's
                                                 netlist PASS
``make ci``                                      passed on a clean clone of ``f142243`` in 900 s
                                                 and of ``f68205a`` in 729 s
===============================================  ================================================

The part's release run ended as follows (``signoff run
signoff/wfp125_part.toml --release``, items passed by check, times left
out).

.. code-block:: text

   PASS  lock 2 of 2          PASS  design 14 of 14      PASS  size 2 of 2
   PASS  structure 7 of 7     PASS  placement 3 of 3     PASS  antenna 1 of 1
   PASS  crossings 11 of 11   PASS  frozen 12 of 12      PASS  routing 6 of 6
   PASS  coverage 3 of 3      PASS  lvs 12 of 12         PASS  electrical 28 of 28
   PASS  parasitics 3 of 3    PASS  slack 63 of 63       PASS  corners 15 of 15
   PASS  equiv 6 of 6         PASS  drc 3 of 3           PASS  grid 7 of 7
   PASS  constrained 26 of 26 PASS  clocks 30 of 30      PASS  exceptions 3 of 3
   PASS  sdc 38 of 38         PASS  bench 21 of 21       PASS  power 8 of 8
   PASS  rtl 7 of 7           PASS  macros 15 of 15      PASS  ir 2 of 2
   PASS  gatesim 24 of 24     PASS  mutants 2 of 2       PASS  goals 9 of 9
   PASS  record 16 of 16      N/A   rebuilt, levels, faults
   figures: ... power_mw=34.928 period_ns=8 setup_slack_ns=0.24548 hold_slack_ns=0.044024
   SIGNOFF PASS wfp125_part: 31 passed; not applicable: rebuilt, levels, faults

The test clock as the clock tree check of the run gives it (``make
own_checks`` at 8.0 ns) is given below. The shift rows count the port
registers of the scan ports alone, and the capture rows every register,
since ``scan_en`` reaches them all.

::

   mode   corner clock       sinks insert ns skew ns   ocv ns    limits  port window ns (registers, mean)
   shift  slow  test_clk     8223     2.727   0.608    0.810         -  0.385 (2209, mean 2.194)
   shift  fast  test_clk     8223     1.141   0.231    0.318         -  0.115 (2209, mean 0.982)
   capture slow  test_clk     8223     2.727   0.608    0.810         -  0.376 (8223, mean 2.221)
   capture fast  test_clk     8223     1.141   0.231    0.318         -  0.122 (8223, mean 0.988)

The capture check's verdict on the 115 MHz part's final netlist was:

::

   PASS scan_capture: every compared flop took its RTL next state; 64 captures and 1 reset pulse
   from seed 1, 8214 flops in 17 chains (8098 against the RTL, 116 spares against their tied data),
   8013 compared in every pattern; 528172 bits compared, masked 5626 SRAM read data and 112
   undefined in the RTL; 4096 memory words compared (146 written); 9 s

Release 2.4 against release 2.3
-------------------------------

The main figures at 8.0 ns are given in the following table against release
2.3's, from the sign-off records and own checks of this run and of the
release 2.3 run. Setup is at the slow corner and hold at the fast corner;
sign-off applies 5% OCV. Release 2.3's 115 MHz part is release 2.2's layout.

=================================================  ===================  ===================  ===================
Figure                                             Release 2.3, 115     Release 2.4, 115     Release 2.4, 125
=================================================  ===================  ===================  ===================
Setup, func, shift and capture                     +0.298, +2.820 ns,   +0.245, +2.968,      +0.245, +2.968,
                                                   capture not timed    +23.665 ns           +23.665 ns
Hold, func, shift and capture                      +0.090, +0.090 ns,   +0.081, +0.083,      +0.081, +0.083,
                                                   capture -0.078 ns    +0.044 ns            +0.044 ns
Setup at 8.695 ns                                  +0.993 ns            +0.940 ns            --
core_clk insertion and skew, slow                  2.530, 0.427 ns      2.522, 0.382 ns      2.522, 0.382 ns
Lane clocks, worst insertion and skew, slow        1.888, 0.319 ns      1.879, 0.334 ns      the same
test_clk insertion and spread, slow                2.733, 1.011 ns      2.727, 0.608 ns      the same
Gray bus, slowest bit and widest spread, slow      0.514, 0.139 ns      0.521, 0.124 ns      the same
Lane latency, final netlist                        4 to 5 cycles        4 to 5 cycles        4 to 5 cycles
Power, workload at 125 MHz                         34.851 mW            34.928 mW            34.928 mW
Power, workload at 115 MHz                         32.110 mW            32.178 mW            --
IR drop, worst rail                                0.038%               0.041%               0.041%
Cells, synthesized                                 45,660               45,660               45,695
Cells, placed, and cell area                       56,244, 972,442      55,808, 969,719      55,808, 969,719
Exceptions counted by sign-off                     26                   27                   27
Control mutants, make signoff at 125 and 115 MHz   18, 16 of 20         18, 16 of 20         18 of 20
Throughput, workload                               3,178 cycles         3,178 cycles         3,178 cycles
=================================================  ===================  ===================  ===================

The capture mode adds one exception, its case analysis on ``test_mode``.
The layout lost 436 cells against release 2.2's: the tree stage built the
trees afresh with the ring's balance buffers, and its and the routing
stage's repairs needed fewer buffers. The workload power rose by 0.077 mW
at 125 MHz, mostly in the clock network (8.558 mW against 8.467 mW). The
ring clock's functional tree came out shallower (late insertion in the slow
view 1.202 ns against 1.368 ns), within the ring port window, and the
integration notes' clock table is generated again from this run's views.

Not checked
-----------

No pattern generator was run and no fault coverage was measured; the
capture check's weaknesses are listed in the README. Sign-off's ``equiv``
against release 2.1's netlist leaves the products of five MAC columns
undecided (pending row ``wfp_since21:equiv:registers``); the equivalence
checker's proof stands in. The part's proof turns the ten flip-flops itself,
and its reset-state diagnosis is not certified. The kit's extra DRC rules ran
on the 115 MHz part's GDS alone; the 125 MHz part's GDS differs from it on
Metal1 to Metal4 and Via1 to Via3 alone (``gds_layers.rpt``). Metal density
was not checked, and the IR drop rests on ideal sources at the chip's assumed
TopMetal2 crossings.
