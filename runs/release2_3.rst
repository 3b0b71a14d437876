Release 2.3
===========

.. sectnum::

Run
---

Release 2.3 is the 125 MHz part: release 2.2's layout with ``RANGE_SCALE``
reset to 78,589 in metal (run record "The 125 MHz part in metal"). Every
step ran from a clean clone of commit ``0768235`` (the clone beside the
repository, so that sign-off compared the locked files), with 8 threads for
the layout and ``make signoff``, in this order: ``make signoff``, which
built release 2.2, signed it off under both grades, made the part on a copy
of its final database and signed the part off; then ``signoff run
--release`` for ``signoff/wfp125.toml``, ``signoff/wfp.toml`` and
``signoff/wfp125_part.toml`` on the same build with output folders of their
own (6, 6 and 8 jobs), with ``make handoff`` and ``make part_handoff``
beside them. The 125 MHz release run started once the layout was built,
while ``make signoff`` was signing off release 2.2 at 125 MHz, the 115 MHz
one once that grade's sign-off had ended, and the part's once ``make
signoff`` had recorded the part's figures. ``make signoff`` took 91 minutes, the
release runs 34, 33 and 26 minutes, and each hand-over
folder about 3 minutes. The kit's extra DRC rules ran on the part's GDS of
the development tree, which is equal to the release's on every layer
(``flow/gds_layers.py``), from a copy of the part's configuration that turns
them on, with 4 jobs. ``.ci/run`` ran in a clone of its own.

Release 2.2's final DEF came out byte-identical to release 2.2's own run
(sha256 ``4f168447...``), so the part's stage took it as its start, and the
part's final DEF (sha256 ``c5bbba7a...``) is byte-identical to the one of
the development tree's run that the run record of the change describes.

Results
-------

The results of each step are given in the following table.

===============================================  ================================================
Step                                             Result
===============================================  ================================================
``make signoff``, release 2.2 at 125 MHz         SIGNOFF PASS wfp125, 29 passed; not applicable:
                                                 frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.0 ns           every one passed (clock tree, Gray bus, TopMetal2,
                                                 scan shift, four-state on RTL and final netlist,
                                                 lane latency, correlation, pin table)
``make signoff``, release 2.2 at 115 MHz         SIGNOFF PASS wfp, 29 passed; not applicable:
                                                 frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.695 ns         every one passed, the same checks
``make signoff``, the part's layout              0 cells added, removed, resized or moved, 30 nets
                                                 reconnected and rerouted, layers changed Metal1
                                                 (9 nets), Metal2 (30), Metal3 (30), Metal4 (6),
                                                 Via1 (30), Via2 (30), Via3 (6); no pin changed;
                                                 ``PASS def_changes`` with the six held layers
``make signoff``, the part                       SIGNOFF PASS wfp125_part, 30 passed (frozen and
                                                 its goals included); not applicable: rebuilt,
                                                 levels, faults, record
``make signoff``, own checks on the part         every one passed at 8.0 ns with the part's RTL,
                                                 testbench and cases (the same checks)
``make signoff``, proofs of the part             ``PASS part_equivalence`` against release 2.2's
                                                 final netlist (42,389 points, 8,098 registers
                                                 paired, exactly the ten flip-flops' 20 clear and
                                                 preset points differ); the stand-in part passed
                                                 and the four bad inputs failed; the metal change
                                                 stopped on its own result
``signoff run wfp125 --release``                 SIGNOFF PASS wfp125, 30 passed, record included;
                                                 nothing open; power 34.851 mW against 42.0 mW;
                                                 mutants 30 of 30 and 16 of 20 control by the
                                                 testbench alone
``signoff run wfp --release``                    SIGNOFF PASS wfp, 30 passed, record included;
                                                 nothing open; power 32.110 mW against 39.0 mW;
                                                 mutants 30 of 30 and 16 of 20 control
``signoff run wfp125_part --release``            SIGNOFF PASS wfp125_part, 31 passed, frozen,
                                                 goals and record included; nothing open; power
                                                 34.850 mW against 42.0 mW; 0 cells changed, 30
                                                 nets rerouted; mutants 30 of 30 and 16 of 20
                                                 control by the testbench alone
``make handoff``                                 passed: every view and report, both grades'
                                                 records match, 754 spare cells, ``Pin table
                                                 unchanged, equal to doc/integration/pins.rst``
``make part_handoff``                            passed: every view and report, the part's record
                                                 matches, pin table unchanged, ``Abstract equal to
                                                 build/layout/handoff/wfp.lef`` (release 2.2's),
                                                 GDS layers ``PASS``: the two GDS files differ on
                                                 Metal1, Via1, Metal2, Via2, Metal3, Via3 and
                                                 Metal4 alone
Extra DRC rules on the part's GDS                862 rules, no marker (70 minutes with 4 jobs;
                                                 density not checked)
``make ci``                                      passed on a clean clone of ``0768235`` in 677 s,
                                                 with the part's testbench, and of ``c8b19f8`` in
                                                 675 s
===============================================  ================================================

The part's release run ended as follows (``signoff run
signoff/wfp125_part.toml --release``, items passed by check, times left
out).

.. code-block:: text

   PASS  lock 2 of 2        PASS  design 14 of 14    PASS  size 2 of 2
   PASS  structure 7 of 7   PASS  antenna 1 of 1     PASS  grid 7 of 7
   PASS  crossings 9 of 9   PASS  placement 3 of 3   PASS  bench 21 of 21
   PASS  parasitics 3 of 3  PASS  equiv 6 of 6       PASS  electrical 19 of 19
   PASS  slack 42 of 42     PASS  corners 12 of 12   PASS  coverage 3 of 3
   PASS  frozen 12 of 12    PASS  constrained 19 of 19  PASS  exceptions 3 of 3
   PASS  clocks 25 of 25    PASS  sdc 28 of 28       PASS  routing 6 of 6
   PASS  macros 15 of 15    PASS  power 8 of 8       PASS  lvs 12 of 12
   PASS  drc 3 of 3         PASS  ir 2 of 2          PASS  rtl 7 of 7
   PASS  gatesim 24 of 24   PASS  mutants 2 of 2     PASS  goals 9 of 9
   PASS  record 16 of 16    N/A   rebuilt, levels, faults
   figures: ... power_mw=34.85 period_ns=8 setup_slack_ns=0.29804 hold_slack_ns=0.089994
   SIGNOFF PASS wfp125_part: 31 passed; not applicable: rebuilt, levels, faults

The layer-by-layer comparison of the two GDS files (``gds_layers.rpt`` in
the part's hand-over folder) is given in the following table, as the shapes
that differ on each layer. Every other layer, the base layers included, is
equal.

=========  ======  =========  ======
Layer      Shapes  Layer      Shapes
=========  ======  =========  ======
Metal1     88      Via1       61
Metal2     440     Via2       164
Metal3     311     Via3       12
Metal4     18      Via4       0
Metal5     0       TopVia1    0
TopMetal1  0       TopMetal2  0
=========  ======  =========  ======

The part against release 2.2
----------------------------

The main figures of the part at 125 MHz are given in the following table
against release 2.2's at the same grade, from the sign-off records and own
checks of this run. Setup is at the slow corner and hold at the fast
corner; sign-off applies 5% OCV.

=================================================  ==================  ==================
Figure                                             Release 2.2         Release 2.3, part
=================================================  ==================  ==================
``RANGE_SCALE`` after a reset                      85,423              78,589
Setup, func and shift, slow                        +0.298, +2.820 ns   +0.298, +2.820 ns
Hold, func and shift, fast                         +0.090, +0.090 ns   +0.090, +0.090 ns
Touched paths, least setup and hold                2.733, 0.132 ns     2.735, 0.139 ns
core_clk insertion and skew, slow                  2.530, 0.427 ns     2.530, 0.427 ns
Gray bus, slowest bit and widest spread, slow      0.514, 0.139 ns     0.514, 0.139 ns
Lane latency, final netlist                        4 to 5 cycles       4 to 5 cycles
Power, workload                                    34.851 mW           34.850 mW
Clock power                                        8.467 mW            8.467 mW
IR drop, worst rail                                0.038%              0.038%
Cells, synthesized                                 45,660              45,695 (patched RTL)
Cells, placed, and cell area                       56,244, 972,442     56,244, 972,442
Cells added, removed, moved, resized               --                  0, 0, 0, 0
Nets rerouted (bound)                              --                  30 (60)
Layers that differ from release 2.2                --                  Metal1 to Metal4,
                                                                       Via1 to Via3
Mutants, all and control (testbench alone)         30 of 30, 16 of 20  30 of 30, 16 of 20
Coverage, lines and branches                       99.72%, 99.33%      99.72%, 99.33%
Throughput, workload                               3,178 cycles        3,178 cycles
=================================================  ==================  ==================

The part's workload power is release 2.2's within 1 uW: ten inverters moved
and 30 short nets rerouted. The patched RTL synthesizes to 35 more cells than
release 2.2's, since its ten flip-flops store the other polarity; the layout
keeps release 2.2's cells. The control mutants that survive are release 2.2's in
both configurations: the attitude commit in the pitch's data path and
``irtx_addr`` in CLEAR_LINE, and at ``--release``, where the extra benches
do not count, also ``raw_en`` and ``copy_enable`` of the deconvolution,
which the kernel edge case catches in ``make signoff``.

Not checked
-----------

Sign-off's ``equiv`` against release 2.1's netlist leaves the products of
five MAC columns undecided (pending row ``wfp_since21:equiv:registers``, run
again with sign-off 1.6d with the same result); the equivalence checker's
proof stands in. The part's proof turns the ten flip-flops itself, since the
checker's own complement pairing was refused, and its reset-state diagnosis
is not certified. The extra DRC rules ran on the development tree's GDS of
the part, which is equal to the release's layer by layer but differs in its
header. Metal density was not checked, and the IR drop rests on ideal
sources at the chip's assumed TopMetal2 crossings.
