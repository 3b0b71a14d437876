Release 2.1 tests on release 2.0
================================

.. sectnum::

Runs
----

The testbench cases of release 2.1 were written from the specification's new
rules before the RTL changed, and run on release 2.0's RTL with ``signoff run
signoff/wfp125.toml --only design,bench`` and ``signoff run signoff/wfp.toml
--only design,bench``, so at 8.0 ns and at 8.695 ns. The bench allows 12 runs,
so each new scenario was added to the existing run closest to it. Both grades
gave the same verdicts, with 15 of 21 items passed.

Failing lines
-------------

Each new scenario failed for the reason it targets, as given in the following
table (8.0 ns run; the 8.695 ns lines differ only in shot order where a drop
falls by clock phase).

============  ==============================  ===========================================================
Run           Scenario                        First failing line on release 2.0
============  ==============================  ===========================================================
``limits``    depths at RANGE_SCALE 85,423    ``frame 86 ... left as 0100000900000000, expected
              and 78,589                      0100000900014daf``, then ``shot 2104 got
                                              0838477c070a009b expected 083841c4067a009b``
``limits``    RANGE_SCALE 0 and 131,071,      ``shot 2200 got 0898477c070a009b expected
              INDEX 0x8000                    089800000000009b``, ``shot 2207 got 089f81655675009b
                                              expected 089fc6897fff009b``
``corereset`` core reset in mid-traffic with  ``frame 27 ... left as 0100000100000000, expected
              RANGE_SCALE at 78,589           0100000100200000`` (bit 21), ``shot 2305 got
                                              090135c103f6009b expected 0901317403a5009b``
``lanefault`` drops at header words 1 to 4,   ``shot 4104 drop field 2, expected 1`` for each of the
              shot 0x1007, angle 0xFF00       seven drops, and STATUS with lanes 0 to 3 at fault
``skew``      markers in the cycle after a    ``shot 1501 got 05dd2e71036c019b expected
              drop, other set free or held    05dd35c103f6019b``, ``shot 1525 missing before shot 1526``
``skew``      markers 26 words late           passes, release 2.0 already gives one count at 8.695 ns
                                              and two at 8.0 ns
all           STATUS bit 21 after reset       ``rate``, ``limits``, ``skew``, ``lanefault``,
                                              ``corereset`` and ``ringreset`` read bit 21 as 0
============  ==============================  ===========================================================

With release 2.1's RTL every run passes at both periods (21 of 21 items),
with ``FIGURE shot_cycles 3178``.

Bench changes
-------------

The shortest core reset of the bench was 14 core cycles counted from the
assertion, released 1 ns after its last edge, which gave 106 ns at 8.0 ns,
and a core reset driven by the ring agent in ``xfer`` ended at a counted ring
edge, 85 ns. Both now last at least 3 ring cycles at both periods: 16 core
cycles, and one ring edge more for a delayed core reset. A probe outside the
repository measured every core reset pulse at 119.98 ns or more, exactly 3
cycles of that run's 39.995 ns ring clock.

The workload run now fails above the specification's 3,300 core cycles a
shot. The fitter mutant that adds a sweep to most shots, which only the extra
throughput bench caught in release 2.0, is caught there (``throughput: 3468.1
core cycles a shot, limit 3300``). The sign-off mutant check on the release
2.1 RTL passed with every draw mutant caught and 19 of 20 control mutants.
The survivor, the surface finder's ``tx_found`` stuck at 0 in its search
branch, only starts the surface-model search at candidate 0 instead of 1 and
finds the bin one cycle later. The search ends at most 656 cycles into the
shot, long before the deconvolution of the same shot (at least 1,590 cycles),
and the set is released only when both have ended, so no port shows the
change. The time-stamped records of all 12 runs at both periods were equal
with and without the mutant.

Late markers
------------

The outcome of one late marker was swept with the testbench outside the
repository in steps of a quarter word and one word from 10 to 30 words, with
12 seeds and three late lanes for each step. The late lane's marker falls
between half a word before and half a word after its nominal lateness, so
each band is about half a word wider than its limits in exact lane cycles.
The bands are given in the following table.

=======================  ===============  ===============
Outcome                  8.695 ns         8.0 ns
=======================  ===============  ===============
always received          up to 12.0       up to 11.0
received or one drop     12.25 to 14.0    11.25 to 12.75
always one drop          14.25 to 25.75   13.0 to 23.75
one drop or two          26.0 to 28.0     24.0 to 25.5
always two drops         28.25 and more   25.75 and more
=======================  ===============  ===============

The ``skew`` run's two markers 26 words late gave one drop each at 8.695 ns
in 39 of 40 seeds and two drops each at 8.0 ns in 40 of 40. Sign-off runs
one seed, which gives the stated outcome at both periods. The interface
description states the outcome in exact lane cycles, from the window's cycles
0 to 15 and the discard cycles 16 to 31.

Not run
-------

No testbench case writes ``RANGE_SCALE`` or ``INDEX`` in the exact core edge
in which the depth unit takes them. That row of the interface description
rests on reading the RTL.
