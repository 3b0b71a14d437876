Release 2.1 rebuilt from its commit
===================================

.. sectnum::

Run
---

``make release2_1`` clones the repository into ``build/release2_1/src``,
checks out commit ``307a8f5`` there, runs that commit's own ``make signoff``
with 8 threads, and compares the SHA-256 of the final DEF with the prefix
that the run record "Release 2.1" gives (``6fcf73f3``). It was run once from
the development tree at the commit that added the target, beside the release
2.2 RTL work, and took about 65 minutes with other runs alongside.

Result
------

Both grades were signed off again, and the final DEF is the release's. The
results are given in the following table.

==============================  =============================================================
Step                            Result
==============================  =============================================================
Final DEF                       ``PASS final DEF sha256 6fcf73f3..., as recorded``
Sign-off, 125 MHz grade         SIGNOFF PASS wfp125, 28 passed; not applicable: lock, frozen,
                                rebuilt, levels, faults, record
Sign-off, 115 MHz grade         SIGNOFF PASS wfp, 28 passed; the same not applicable
Own checks at both periods      every one passed: clock tree 2.381 ns and 0.434 ns, Gray bus
                                0.509 and 0.131 ns, TopMetal2, scan shift (17 chains),
                                four-state on the RTL and on the final netlist, lane latency,
                                correlation, pin table equal to the integration notes
Power                           58.150 mW at 125 MHz, 53.526 mW at 115 MHz
==============================  =============================================================

Sign-off found no locked files to compare in the clone, which lies under the
build folder, so its lock check had nothing to judge, and the record check
was not run (no ``--release``). Only the first 32 bits of the release's DEF
hash were recorded, so the byte-for-byte comparison rests on that prefix.
