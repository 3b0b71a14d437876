Clock gating of the units
=========================

.. sectnum::

Runs
----

The eight units were gated one at a time, the largest first, each in a
working copy of its own. After each unit: its proof against release 2.1's
unit (``tools/unit_equivalence.py``, both sides synthesized alone by the
same script, registers paired, each library clock gate taken as an enable,
``scan_en`` held low), the locked testbench through sign-off at 8.0 ns with
coverage and at 8.695 ns (``signoff run ... --only bench,coverage`` and
``--only bench``), the four-state check of the RTL (``make xcheck``), and
synthesis of the whole design. The four copies were then joined, the start
window (``core_starting``) was added to every unit, and the checks ran again
on the joined tree.

Results
-------

The results on the joined tree at commit ``d3c62b8`` are given in the
following table. Flip-flop counts are those of the synthesized netlist
(``make gate_table``).

===================  ==========  =======  ======  ==================================
Unit                 Flip-flops  Gated    Gates   Proof against release 2.1
===================  ==========  =======  ======  ==================================
Echo fitter          2,435       1,434    32      PASS, 8 s
Register bank        1,031       1,014    35      PASS, 1 s
Shot sequencer       448         444      11      PASS, under 1 s
Depth unit           420         389      14      PASS, 1 s
Surface finder       294         261      9       PASS, under 1 s
Record output        265         256      4       PASS, under 1 s
Shot writer          141         48       3       PASS, under 1 s
Lane deskew          97          74       3       PASS, under 1 s
===================  ==========  =======  ======  ==================================

The locked testbench passed 21 of 21 items at both periods with
``bench_shot_cycles`` 3,178, coverage passed (lines 99.8%, branches 99.4%),
and the four-state check passed. ``make bench`` (lock, design, bench,
coverage and mutants at 8.0 ns with the throughput testbench, and the bench
at 8.695 ns) passed on the fitter's commit. The whole design synthesizes to
44,611 cells and 1,261,257 um² against 49,751 cells and 1,303,137 um² for
release 2.1's RTL by the same script, with 221 clock gates serving 6,355 of
the 8,098 flip-flops.

Faults met
----------

- With exact enables alone, 11 of the 12 testbench runs at 8.0 ns failed on
  the register bank: its configuration registers read 0. The core reset is
  low from the simulation's first instant, so it has no falling edge, and
  the simulator applied it only at an edge of the register's own clock,
  which a shut gate never gave. A random start left the surface finder's
  ``line`` and ``bin`` at their start values the same way. Gates of
  registers with a reset now also open while ``core_starting`` is high, and
  those registers keep their load condition.
- A first fitter version whose numerator select read ``step[0]`` made
  synthesis build the unchanged solver multiplier otherwise, and the proof
  did not end in 1,800 s (22 points of the multiplier's low part open).
  Writing the select as release 2.1 did restored the build.
- The shot writer's flags gate served one flip-flop after synthesis, since
  only bit 0 of the flags word is read (found by review); the word keeps the
  free clock.

Each proof was seen to fail on a wrong enable: the drop counters without
``rx_done`` (``tests/cases/checks/drops_enable_events.sed``), the depth
unit's shot registers on their own state alone, the attitude commit on
``dep_start`` alone, the fitter's sum gate without ``pass_start``, and a
record entry and a surface finder gate with a changed enable.

Not run on the units: sign-off's gate-level simulation, mutants (run on the
joined tree by ``make bench``) and layout.
