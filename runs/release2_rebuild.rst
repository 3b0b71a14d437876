Release 2.0 rebuilt from its commit
===================================

.. sectnum::

Run
---

``make release2_0`` clones the repository into ``build/release2_0/src``,
checks out commit ``ca65c8f`` there and runs that commit's own ``make
signoff`` with 8 threads, as ``make release1_1`` does for releases 1.0 and
1.1. It was run once from the development tree at the commit that added the
target, beside the release 2.1 work, and took about 45 minutes.

Result
------

Both grades were signed off again, and every figure equals the one recorded
for release 2.0 (run record "Release 2.0"). The results are given in the
following table.

==============================  =============================================================
Step                            Result
==============================  =============================================================
Sign-off, 125 MHz grade         SIGNOFF PASS wfp125, 28 passed; not applicable: lock, frozen,
                                rebuilt, levels, faults, record
Sign-off, 115 MHz grade         SIGNOFF PASS wfp, 28 passed; the same not applicable
Own checks at both periods      every one passed: clock tree 2.485 ns and 0.403 ns, Gray bus
                                0.520 and 0.120 ns, TopMetal2, scan shift (17 chains),
                                four-state on the RTL and on the final netlist, lane latency,
                                correlation, pin table equal to the integration notes
Setup, func, slow               +0.377 ns at 8.0 ns, +1.072 ns at 8.695 ns
Hold, func and shift, fast      +0.069 ns, +0.087 ns
Cells, synthesized and placed   49,448 and 58,269
Power                           56.6 mW at 125 MHz, 52.1 mW at 115 MHz
IR drop                         0.049%
==============================  =============================================================

Sign-off found no locked files to compare in the clone, which lies under the
build folder, so its lock check had nothing to judge, and the record check
had nothing to judge since ``make signoff`` runs with ``--record``. The
release's own final DEF hash was not recorded, so the layout was compared by
its sign-off figures, which agree to the last digit, and not byte for byte.
The hand-over folder was not built again in this run.
