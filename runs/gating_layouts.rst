Clock gating layouts
====================

.. sectnum::

Runs
----

Each unit's gating was proved against release 2.1's unit (``make unit_eq``)
and run on the locked testbench at both core periods before it was
committed (run record "Clock gating of the units"). The layouts below were
then made from the synthesized netlist of the tree at each step, with 8
threads (4 at the tree stage alone), and judged at the tree stage by
``make power_estimate`` and the clock tree check, and once routed by
``signoff run signoff/wfp125.toml --only slack,electrical,power``, the clock
tree check and sign-off's ``equiv`` against release 2.1's netlist
(``signoff/wfp_since21.toml``).

=========  ==========================================================  ===========================
Layout     Netlist and flow                                            Decided
=========  ==========================================================  ===========================
1, 1b      sequencer, depth unit and register bank gated; 1b with      the tree builder's copies
           the tree builder's own gate copies                          of gates: none made
A, B       every unit gated; A copies gates per 250 um run, B none     copies cost 0.18 mW by the
                                                                       estimate; runs of one slice
a          A's netlist, gates copied per trunk slice (380 um)          first gated layout
b          transmit flags on the free clock, core branches balanced    tree and power
c          netlist built like release 2.1's operators                  the proof against 2.1
d          one gate and one clock for each array read by index         the release layout
=========  ==========================================================  ===========================

Results
-------

The figures of each layout at 8.0 ns are given in the following table,
against release 2.1's (run record "Release 2.1"). Power is sign-off's on
the workload at 125 MHz; setup is at the slow corner and hold at the fast
corner, both sign-off's; the tree figures are the project's clock tree check
at the slow corner with OCV; the estimate is at the tree stage.

===========================  ===========  ===========  ===========  ===========
Figure                       Release 2.1  a            b            c
===========================  ===========  ===========  ===========  ===========
Power (mW)                   58.150       34.242       34.726       34.652
Clock power (mW)             13.096       8.003        8.315        8.241
Sequential power (mW)        33.075       15.079       15.156       15.136
Setup (ns)                   +0.221       +0.183       +0.185       +0.202
Hold (ns)                    +0.072       +0.078       +0.078       +0.039
core_clk insertion (ns)      2.381        2.519        2.386        2.576
core_clk skew (ns)           0.434        0.540        0.380        0.398
Clock gates (copies)         110          231 (9)      232 (10)     231 (10)
Clock-tree buffers           1,673        1,903        1,959        1,929
Hold cells                   3,765        3,616        3,881        3,661
Placed cells                 59,379       54,257       54,544       54,536
===========================  ===========  ===========  ===========  ===========

The power by unit and class of layout c, from ``flow/power_by_unit.py`` on
sign-off's instance table, is given in the following table against release
2.1's.

===========================  ==============  ==============
Unit or class (mW)           Release 2.1     Layout c
===========================  ==============  ==============
Echo fitter flip-flops       13.145          7.922
Register bank flip-flops     5.531           0.095
Shot sequencer flip-flops    2.244           0.023
Depth unit flip-flops        2.106           0.159
Surface finder flip-flops    1.508           0.223
Record output flip-flops     1.292           0.044
Shot writer flip-flops       0.763           0.513
Lane deskew flip-flops       0.505           0.190
Other flip-flops             5.360           5.346
Clock gates                  0.183           0.426
Clock-tree cells             12.859          7.766
SRAMs                        8.192           8.192
Other logic                  3.840           3.131
Spare cells                  0.620           0.621
Total                        58.150          34.652
===========================  ==============  ==============

Cause and fix
-------------

The tree builder's option to copy gates copied none of the 170 gates of
layout 1. The own copy step (``flow/gate_clones.tcl``) at runs of 250 um
copied 27 gates (30 copies) for 0.18 mW more by the tree-stage estimate and
no better tree than none (core_clk 2.401 and 0.427 ns against 2.397 and
0.434 ns), so a run is one trunk slice long, and layout a copied 9 gates.

Layout a read core_clk skew 0.540 ns, its latest sinks behind the deskew's
and fitter's gates and its earliest a macro. The core branch balancing of
layout b (any branch more than 0.30 ns earlier than the latest gets
buffers, 5 of them) and its new placement read 0.380 ns.

Sign-off's ``equiv`` of layout b against release 2.1's netlist left 130
registers undecided: the products of five MAC columns and the low parts of
both solver multipliers, which synthesis had built otherwise than in
release 2.1, although their RTL is unchanged. Layout c's netlist builds its
operators as release 2.1's synthesis did (``synthesize -like``, 122 of 134
operators alike); the equivalence checker proves that netlist against
release 2.1's, register by register with the gates as enables, in 14 s.

Sign-off's ``rtl`` check of layout c failed to read the RTL: the
sequencer's buffer sets and the record FIFO had a gate for each element, so
each array was written on several clocks, which the check's reading of an
array as a memory could not map to flip-flops. Layout d, the release layout
(run record "Release 2.2"), gives each such array one gate and one clock;
its final DEF is byte-identical to the release's, and it reads 34.851 mW,
setup +0.298 ns, hold +0.090 ns, core_clk 2.530 ns and 0.427 ns, with 227
gates (12 copies) and 4,028 hold cells.

Hold repair grew little: the hold cells range from 3,616 to 3,881 against
3,765. The worst hold of layout c, +0.039 ns, is a lane valid input in shift
at the fast corner, against +0.072 ns in release 2.1.

The tree-stage estimate of layout c against sign-off's figures, by class, is
given in the following table; the clock tree again reads within 5%.

==================  ==============  =============
Class               Estimate (mW)   Sign-off (mW)
==================  ==============  =============
Flip-flops          15.837          14.515
Clock-tree cells    8.080           7.766
Clock gates         0.520           0.426
SRAMs               15.016          8.192
Other logic         7.907           3.131
Spare cells         0.482           0.621
Total               47.841          34.652
==================  ==============  =============
