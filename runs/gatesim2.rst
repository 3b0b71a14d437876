Gate-level corereset hang located
=================================

.. sectnum::

Cause
-----

The hang of the testbench run ``corereset`` on the placed netlist, reported
in the run record Testbench on the synthesized and placed netlists, is neither
a race of the two-state simulation nor a fault of the design. That run of
sign-off's ``gatesim`` check took 20 minutes in a working tree that was in use, and
during it the ring agent's reset command and every case file that uses it were
changed there (commit ``8316fba``, 01:28). The bench had been built at 01:22
with the ring agent of commit ``6a45b91``, but each run reads its case files
when it starts. The kept logs of that check (``build/cse/snap/gs``) and their
``.cmd`` files show that the synthesized netlist's four ``corereset`` runs
started between 01:25:45 and 01:25:53 and read the old files, while the
placed netlist's started between 01:28:49 and 01:29:10 and read the new ones.

The new ring script of ``corereset`` holds the command ``31010003``, a core
reset of 3 ring cycles released with byte 0 of the next frame, with the length
in bits 15:0 and the release edge in bits 23:16. The old agent takes bits 23:0
as the length, so it held ``core_rst_n`` low for 65,539 ring cycles (2.62 ms)
from 222.322 us of simulated time on, instead of releasing it at 222.442 us.
The core stayed in reset past the 1,300 us watchdog and the ring script
stopped inside the command, so the last 3 records and the last 5 frames never
came. The same mix
made ``ringreset`` and ``xfer`` end at their watchdogs in that run, with the
figures that a repeat with the mixed files gives again (6 records and 5 frames
at 500 us, and 0 records and 240 frames at 1,500 us). The bench of ``6a45b91``
with its own case files fails these two on frame flags instead.

Reproduction
------------

Each commit was cloned, built with ``make THREADS=3 build/layout/placed.v``
and checked with ``signoff run signoff/wfp.toml --only gatesim -j 3``, with
``def`` of the configuration's ``[files]`` pointed at
``build/layout/placed.def`` in the clone alone. The netlists of ``6a45b91``
equal those of the earlier record byte for byte (the synthesized netlist and
the netlist that sign-off exports from the placed layout). The mixed runs
repeat the ``.cmd`` lines of that check's benches from a folder that holds the
case files of ``8316fba``. The RTL runs are the four-state simulator's, with
the kit's cell and SRAM models and a probe of ``core_rst_n``.

The figures of ``corereset`` are given in the following table as records,
ring frames and ring bytes judged. The netlist columns hold sign-off's three
random start states, which gave the same figures in every row, and the RTL
column one four-state run.

=================  ============  ===============  ===============  ===============
Bench and RTL      Case files    RTL, four-state  Synthesized      Placed
=================  ============  ===============  ===============  ===============
``6a45b91``, kept  both in turn  not run          8, 20, 11,067    hangs at
run                                                                5, 15, 32,480
``6a45b91``        ``6a45b91``   8, 20, 11,067    8, 20, 11,067    8, 20, 11,067
``6a45b91``        ``8316fba``   hangs at         hangs at         hangs at
                                 5, 15, 32,480    5, 15, 32,480    5, 15, 32,480
``5bf7319``        ``5bf7319``   not run          8, 20, 11,066    8, 20, 11,066
``621106d``        ``621106d``   not run          8, 20, 11,066    8, 20, 11,066
=================  ============  ===============  ===============  ===============

From all ones, the mixed runs on both netlists and the kept run on the placed
netlist end at 3,065 us with these lines:

::

   ERROR record: shot 807 never arrived
   ERROR record: shot 809 never arrived
   ERROR record: shot 810 never arrived
   records 5, ring frames 20, ring bytes judged 76615, longest stall 0 cycles

The probe of the RTL runs shows where the same RTL parts at the ring-timed
core reset (times in ps). With the case files of ``6a45b91``:

::

   PROBE 222322078 core_rst_n 0
   PROBE 222442056 core_rst_n 1
   PROBE 222457228 rst_core_n 1
   records 8, ring frames 20, ring bytes judged 11067, longest stall 0 cycles
   BENCH PASS

and with those of ``8316fba``:

::

   PROBE 222322078 core_rst_n 0
   ERROR 1300000000: watchdog: case corereset still running after 1300 us
   records 5, ring frames 15, ring bytes judged 32480, longest stall 0 cycles

With the case files that match its bench, every netlist of every commit
passes from every start state, so no change of the netlist removed the hang.
The whole ``gatesim`` check passes 18 of 24 items at ``6a45b91``, where
``ringreset``, ``xfer`` and ``shapes`` fail on both netlists, and 24 of 24 at
``5bf7319`` and at ``621106d``.

Frozen RTL
----------

The RTL, the testbench and the case files of ``corereset`` are the same at
``621106d`` as at ``5bf7319``, and the agent reads the script that the
generator writes. No change to the RTL or the netlist is needed. A sign-off
check run in a working tree where the bench or the case files change during
the run can meet the same mix. The full sign-offs run from a clean clone of
one commit, which avoids it.

Watchdog from all ones
----------------------

The all-ones runs above show a weakness of the testbench that remains at
``621106d``. The watchdog waits for ``clocks_ready`` and then reads its limit
from ``config_words``, and both start at all ones in that state, so the
watchdog can pass its wait before the main block clears them and then wait
for 2^32 - 1 us. With the limit of ``corereset`` set to 50 us in a scratch copy
of the case, the bench of ``621106d`` on the synthesized netlist stops at the
watchdog from a random start and passes from all ones. From all ones a hang is
therefore seen only through the record checks at the end of the run, as
above. The main block loads the limit in time step 0, so the watchdog should
wait 1 ns after ``clocks_ready`` before it reads the limit. The testbench was
not changed.

Not checked
-----------

The mixed case files were not run on the placed netlist in the four-state
simulator, and the other bench runs of the earlier record were repeated with
them on the synthesized netlist alone, from one start state. The order in
which the watchdog and the main block start was inferred from the result and
not traced. The check was not run on a routed netlist here, which the third
full sign-off covers.
