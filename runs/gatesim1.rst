Testbench on the synthesized and placed netlists
================================================

.. sectnum::

Cause
-----

Sign-off's ``gatesim`` check runs every testbench run on the synthesized and
the final netlist, from three random start states and from all ones. It was
run on a scratch build of the whole block placed by the CI flow, taken as the
final netlist, to find netlist faults before routing. It took 20 minutes on
four cores.

Result
------

Seventeen of 24 items passed. The runs that fail on the RTL (``ringreset``,
``xfer`` and ``shapes``) fail on both netlists. One more fails on the placed
netlist alone:

::

   fail final/test=corereset: fails from seed1, seed2, seed3, ones:
        ERROR 1300000000: watchdog: case corereset still running after 1300 us
   synthesized: records 8, ring frames 20, ring bytes judged 11067
   placed:      records 5, ring frames 15, ring bytes judged 32480

The results by netlist are given in the following table.

==================================  ===========  ============  ==========
Run ``corereset``                   RTL          Synthesized   Placed
==================================  ===========  ============  ==========
Sign-off's two-state simulation     passes       passes        hangs
Four-state simulator, kit models    not run      not run       passes
==================================  ===========  ============  ==========

The equivalence proof holds the placed netlist equal to the synthesized one
register by register with ``scan_en`` at 0, and no buffer drives a clock pin
of the placed netlist (5,696 clock pins on the clock muxes, 2,435 on clock
gates). The difference is therefore one of simulation, not of logic. A race
between a clock gate's enable and its clock, or between a reset release and a
clock edge, in a simulation without delays is the likely cause, and it was not
located.

Not checked
-----------

The other runs were not repeated in the four-state simulator, and the same
check on a netlist with a clock tree has not been run.
