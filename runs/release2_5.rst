Release 2.5
===========

.. sectnum::

Run
---

Release 2.5 hands over release 2.4's layout with timing views of scan shift
and capture beside the functional ones, and checks as the chip uses them
every view against flat timing, the abstract's pin access and the chip
grid's feed, for both parts (run records "Hand-off views against flat
timing" and "Pin access and chip feed of the abstract"). Every step ran from
a clean clone of commit ``4faca48`` beside the repository, so that sign-off
compared the locked files, with 8 threads for the layout and ``make
signoff``, in this order: ``make signoff``, which built the layout, signed
it off under both grades, made the 125 MHz part on a copy of its final
database and signed the part off; ``signoff run --release`` for
``signoff/wfp125.toml``, ``signoff/wfp.toml`` and
``signoff/wfp125_part.toml`` on the same build with output folders of their
own (4 jobs each), each started once ``make signoff`` had recorded that
configuration; and ``make handoff``, ``make part_handoff`` and ``make
since21`` in turn once ``make signoff`` had ended, beside the last two
release runs. ``.ci/run`` ran in a clone of its own.

``make signoff`` took 95 minutes. Its final DEF has sha256 ``731faeef...``
and the 125 MHz part's ``ff369ff0...``, both byte for byte release 2.4's.
The GDS of the 115 MHz part differs from release 2.4's only in the time
stamps of its structures: ``flow/gds_layers.py`` found the two files equal
on every layer, so release 2.4's run of the kit's extra DRC rules (862
rules, no marker) stands for it. ``signoff run --record`` wrote the same
figures into ``runs/signoff.csv`` as release 2.4's run.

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
                                                 its goals included); 0 cells changed, 30 nets
                                                 rerouted; own checks, proofs, the metal
                                                 change's bad start and the spare inverter
                                                 trial passed
``signoff run wfp125 --release``                 SIGNOFF PASS wfp125, 30 passed, record included;
                                                 nothing open; 49 minutes
``signoff run wfp --release``                    SIGNOFF PASS wfp, 30 passed, record included;
                                                 nothing open; 49 minutes
``signoff run wfp125_part --release``            SIGNOFF PASS wfp125_part, 31 passed, frozen,
                                                 goals and record included; nothing open; 48
                                                 minutes
``make handoff``                                 passed in 221 s: every view and report, both
                                                 grades' records match, ``Pin table unchanged``;
                                                 view check, exception table, pin access and feed
                                                 and both checks' bad inputs passed
``make part_handoff``                            passed in 210 s: the same checks on the part's
                                                 own views, ``Abstract equal to
                                                 build/layout/handoff/wfp.lef``, GDS layers
                                                 ``PASS`` (Metal1 to Metal4 and Via1 to Via3
                                                 alone)
``make since21``                                 sign-off's ``rtl`` PASS; its ``equiv`` OPEN on
                                                 the pending tool row, 115 of 8,098 registers
                                                 undecided (the MAC products, as before); the
                                                 equivalence checker's proof PASS; 11 minutes
``make ci``                                      passed on a clean clone of ``4faca48`` in 709 s
===============================================  ================================================

The part's release run ended as follows (``signoff run
signoff/wfp125_part.toml --release``, items passed by check, times left
out).

.. code-block:: text

   PASS  lock 2 of 2          PASS  design 14 of 14      PASS  size 2 of 2
   PASS  structure 7 of 7     PASS  crossings 11 of 11   PASS  placement 3 of 3
   PASS  antenna 1 of 1       PASS  frozen 12 of 12      PASS  grid 7 of 7
   PASS  equiv 6 of 6         PASS  parasitics 3 of 3    PASS  electrical 28 of 28
   PASS  slack 63 of 63       PASS  corners 15 of 15     PASS  coverage 3 of 3
   PASS  lvs 12 of 12         PASS  routing 6 of 6       PASS  bench 21 of 21
   PASS  power 8 of 8         PASS  constrained 26 of 26 PASS  clocks 30 of 30
   PASS  exceptions 3 of 3    PASS  sdc 38 of 38         PASS  ir 2 of 2
   PASS  rtl 7 of 7           PASS  drc 3 of 3           PASS  macros 15 of 15
   PASS  gatesim 24 of 24     PASS  mutants 2 of 2       PASS  goals 9 of 9
   PASS  record 16 of 16      N/A   rebuilt, levels, faults
   figures: ... power_mw=34.928 period_ns=8 setup_slack_ns=0.24548 hold_slack_ns=0.044024
   SIGNOFF PASS wfp125_part: 31 passed; not applicable: rebuilt, levels, faults

The hand-over folders' checks ended as follows, the same in both folders:

::

   PASS view_check: 10224 comparisons, 10080 within tolerance, 0 listed, 144 excepted, 0 failing
   PASS view_exceptions: 6 entries
   PASS view_check_bad: 4 bad inputs
   PASS abstract_access: every net joined, no marker, no test shape off a pin inside the outline,
        every crossing joined
   PASS abstract_openings: no shape of another net within 201 grown openings, pins equal to the DEF's
   Abstract handed over: as written, because the router reached every pin through it; no opening
        is needed
   PASS abstract_access_bad: every bad input fails

Views against flat timing
-------------------------

The worst difference, view less flat, of each kind of arc at each corner
is given in ps in the following table for both parts, over every pin, mode,
clock and point of the check (``view_check.rpt``). The chip derates the
instance's delay arcs by 0.95 early and 1.05 late, as the integration notes
ask.

======================  ==========  ============  ==========  ==========  ============  ==========
Arc                     115 slow    115 typical   115 fast    125 slow    125 typical   125 fast
======================  ==========  ============  ==========  ==========  ============  ==========
Setup                   +4.5        +4.7          +3.4        +4.5        +4.7          +3.4
Hold                    -0.1        +0.0          -0.0        -0.1        +0.0          -0.0
Clock-to-output, late   +7.7        +2.4          +1.8        +7.7        +2.4          +1.8
Clock-to-output, early  -2.6        -1.1          -0.9        -2.6        -1.1          -0.9
Insertion, early        -0.1        -0.0          +0.0        -0.1        -0.0          +0.0
Insertion, late         -0.1        -0.0          -0.0        -0.1        -0.0          -0.0
======================  ==========  ============  ==========  ==========  ============  ==========

The six reset pins' holds, which the views leave out as the block's
constraints do, are the 144 excepted comparisons. The longest flat path from
a reset pin is 1.733 ns (``core_rst_n``, slow corner) against the bound of
6.0 ns.

Release 2.5 against release 2.4
-------------------------------

Every sign-off figure of both parts equals release 2.4's, since the layout
is the same: setup +0.245 ns in func, +2.968 ns in shift and +23.665 ns in
capture at 8.0 ns, hold +0.081, +0.083 and +0.044 ns, setup +0.940 ns at
8.695 ns, workload power 34.928 mW at 125 MHz and 32.178 mW at 115 MHz, IR
drop 0.041%, 45,660 synthesized and 55,808 placed cells, 27 exceptions, and
18 and 16 of 20 control mutants at 125 and 115 MHz (16 of 20 at
``--release``). The hand-over folders gain six timing views (shift and
capture at three corners), the view check's three reports and the pin
access check's two.

Not checked
-----------

No pattern generator was run and no fault coverage was measured. Pin access
was judged with the project's router alone, TM2.bR on the test straps by the
check's own code, and the views at the three points of the check alone.
Sign-off's ``equiv`` against release 2.1 leaves the 115 MAC products open, as
the pending tool row says. The kit's extra DRC rules were not run again,
because the GDS is equal to release 2.4's on every layer.
