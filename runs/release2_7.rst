Release 2.7
===========

.. sectnum::

Run
---

Release 2.7 is release 2.6's block with every output port driven by an
``sg13g2_buf_4`` or a stronger buffer. On release 2.6's layout the view
check of both hand-over folders failed on 22 comparisons each, at the
largest table load (0.6 pF) of ``ring_out_data[6]``, ``ring_out_data[7]``
and ``ring_out_frame``: the views read these outputs later than flat timing
by up to 37 ps on the late arc and 29 ps on the early arc at the slow
corner. All nine ring outputs have 0.26 to 0.35 pF of their own wire from
their last buffer to the pin (the first load point of their views' tables);
the three were driven by ``sg13g2_buf_2`` repair buffers, whose tables end
at 0.6 pF, and the six behind ``sg13g2_buf_4`` differed by 7.1 ps at most
at 1.2 pF. ``rec_valid`` and the 17 ``scan_out`` ports were driven by
``sg13g2_buf_1`` on short nets and were within 6.5 ps at their largest
load, 0.3 pF.

Commit ``b52b625`` gives the layout's ECO stage (``flow/eco.tcl``) a step
ahead of its repair rounds that resizes every output port driver weaker
than the port buffer cell to that cell, keeps it through the repairs and
routes the touched nets again. Tried first on a copy of release 2.6's
routed database, it resized 21 drivers with no router marker, the
sign-off timing of the 115 MHz part at 125 MHz was unchanged (setup
+0.119 ns, hold +0.062 ns, ``--only timing`` on its own output folder),
and the view check of that layout passed (10,224 comparisons, 0 failing,
worst 7.4 ps). No script or patch of an earlier ECO or metal change became
unneeded: the 125 MHz part's metal change, with ``PART_SPARE_BITS``, and
the ECO stage's rerouting of the part's nets run on this layout as on
release 2.6's.

Every step below ran from a clean clone of commit ``b52b625`` beside the
repository, so that sign-off compared the locked files, with 8 threads for
the layout and ``make signoff``: ``make signoff``, which built the layout,
signed it off under both grades, made the 125 MHz part on a copy of its
final database and signed the part off; ``signoff run --release`` for each
configuration on the same build with output folders of their own (4 jobs
each), each started once ``make signoff`` had recorded that configuration;
``make handoff`` once ``make signoff`` had recorded both grades, and ``make
part_handoff`` after it; ``make since21``; and the kit's extra DRC rules on
both parts' GDS (4 jobs each). ``--record`` rewrote the clone's
``runs/signoff.csv``, so the hand-over file lists name the commit
``b52b625-dirty`` with that one file changed. ``.ci/run`` ran in a clone of
its own. The machine was loaded with 12 to 17 threads on 15 cores for most
of the run.

The layout's stages up to routing gave a routed DEF equal to release 2.6's
byte for byte. The ECO stage resized 21 drivers, moved 17 of them by up to
5.7 um and no other cell, routed 39 nets again with no router marker, found
no violation at sign-off's corners (worst setup +0.046 ns and hold
+0.071 ns on the flow's extraction, as on release 2.6) and routed the
125 MHz part's one net below Metal5 as before. ``make signoff`` took 134
minutes. Its final DEF has sha256 ``810d125a...`` and the 125 MHz part's
``ff2044c2...``.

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
                                                 nothing open; 71 minutes
``signoff run wfp --release``                    SIGNOFF PASS wfp, 30 passed, record included;
                                                 nothing open; 62 minutes
``signoff run wfp125_part --release``            SIGNOFF PASS wfp125_part, 31 passed, frozen,
                                                 goals and record included; nothing open; 54
                                                 minutes
``make handoff``                                 PASS: views, SPEF, abstract, crossing report,
                                                 Gray bus, lane latency at both periods (5 to 6
                                                 core cycles), pin table, spare list (0 used),
                                                 view check (10,224 comparisons, 0 failing),
                                                 view exceptions, the view check's four bad
                                                 inputs, pin access and feed and their bad
                                                 inputs, file list matched against both grades'
                                                 sign-off records
``make part_handoff``                            PASS: the same checks against the part's
                                                 record (view check 10,224 comparisons, 0
                                                 failing), spare list with 10 used, abstract
                                                 equal to the 115 MHz part's, GDS layers
                                                 ``PASS`` (Metal1 to Metal4 and Via1 to Via3
                                                 alone)
``make since21``                                 sign-off's ``rtl`` against release 2.1's RTL
                                                 with the mend PASS; its ``equiv`` OPEN on the
                                                 pending tool row, 69 of 8,098 registers
                                                 undecided (products of MAC columns 2, 3 and
                                                 5), as on release 2.6; the equivalence
                                                 checker's proof against the same netlist
                                                 PASS; 13 minutes
Extra DRC rules on the 115 MHz part's GDS        862 rules, no marker; 104 minutes, 4 jobs
Extra DRC rules on the 125 MHz part's GDS        862 rules, no marker; 71 minutes, 4 jobs, run
                                                 after the other steps
``make ci``                                      passed on clean clones of ``39715ef`` in 753
                                                 s and of ``a986248``, the release record's
                                                 commit, in 737 s
===============================================  ================================================

The part's release run ended as follows (``signoff run
signoff/wfp125_part.toml --release``, items passed by check, times left
out).

.. code-block:: text

   PASS  lock 2 of 2          PASS  design 14 of 14      PASS  size 2 of 2
   PASS  structure 7 of 7     PASS  crossings 11 of 11   PASS  grid 7 of 7
   PASS  placement 3 of 3     PASS  antenna 1 of 1       PASS  frozen 12 of 12
   PASS  equiv 6 of 6         PASS  parasitics 3 of 3    PASS  electrical 28 of 28
   PASS  slack 63 of 63       PASS  corners 15 of 15     PASS  coverage 3 of 3
   PASS  bench 21 of 21       PASS  lvs 12 of 12         PASS  constrained 26 of 26
   PASS  clocks 30 of 30      PASS  sdc 38 of 38         PASS  exceptions 3 of 3
   PASS  routing 6 of 6       PASS  power 8 of 8         PASS  drc 3 of 3
   PASS  macros 15 of 15      PASS  ir 2 of 2            PASS  rtl 7 of 7
   PASS  gatesim 24 of 24     PASS  mutants 2 of 2       PASS  goals 9 of 9
   PASS  record 16 of 16      N/A   rebuilt, levels, faults
   figures: ... power_mw=35.087 period_ns=8 setup_slack_ns=0.119 hold_slack_ns=0.062463
   SIGNOFF PASS wfp125_part: 31 passed; not applicable: rebuilt, levels, faults

The view check of both hand-over folders ended as follows, the same in
both (``view_check.rpt``, ``view_check_bad.rpt``, ``abstract_access.rpt``).

::

   PASS view_check: 10224 comparisons, 10080 within tolerance, 0 listed, 144 excepted, 0 failing
   PASS view_exceptions: 6 entries
   PASS view_check_bad: 4 bad inputs
   PASS abstract_access: every net joined, no marker, no test shape off a pin inside the outline,
        every crossing joined
   PASS abstract_access_bad: every bad input fails

The largest difference, view less flat, is 7.4 ps, on ``ring_out_data[7]``'s
late arc at its largest load (1.2 pF) in shift and capture at the slow
corner (flat 5.9113 ns, view 5.9187 ns), where release 2.6's views were
37.2 ps late on the same arc at 0.6 pF. The worst difference of each kind
of arc is given in the integration notes, section Timing views.

Release 2.7 against release 2.6
-------------------------------

Every sign-off figure of release 2.7 equals release 2.6's to the digits
that the records give but for the following, at 8.0 ns unless named.

==================================================  ====================  ====================
Figure                                              Release 2.6           Release 2.7
==================================================  ====================  ====================
Output port drivers below ``sg13g2_buf_4``          21                    0
View check, failing comparisons, each part          22                    0
Cell area (um2)                                     968,670               968,817
Wire length (um)                                    3.01491e+06           3.01499e+06
Workload power at 125 MHz (mW, record)              35.0866               35.0874
Workload power at 115 MHz (mW, record)              32.3414               32.3422
125 MHz part: power (mW), wire length (um)          35.0864, 3.01872e+06  35.0872, 3.01879e+06
==================================================  ====================  ====================

Setup slack is +0.119 / +1.923 / +22.568 ns in func, shift and capture and
hold slack +0.062 / +0.074 / +0.074 ns, +0.814 ns at 8.695 ns, core clock
insertion and skew 2.570 / 0.428 ns, test clock 2.830 / 0.671 ns at the slow
corner, static IR drop 0.054% (VSS), the lane latency 5 to 6 core cycles,
in both releases. The output ports' own hold slack at the fast corner is
+0.176 ns in func (``rec_valid``). The 125 MHz part's metal change on
release 2.7's final database is release 2.6's: the same ten bits, the same
five spare groups, 40 nets rerouted, no cell changed, and the same slack of
the touched paths (``part_metal.rpt``, equal line for line).

Not checked
-----------

Metal density was not checked. Sign-off's ``equiv`` against
release 2.1 with the mend leaves 69 MAC product registers undecided
(pending row ``wfp_since21:equiv:registers``, tried again in this run); the
equivalence checker's proof stands in. The
capture check's count of flip-flops at one value in every pattern was not
taken again.
