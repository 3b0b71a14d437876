Releases 1.0 and 1.1 rebuilt from their commit
==============================================

.. sectnum::

Run
---

``make release1_1`` clones the repository into ``build/release1_1/src``,
checks out commit ``b5784d3`` there and runs that commit's own ``make
signoff`` with 8 threads. It was run once, before the 125 MHz work changed
any layout input, from the development tree at the commit that added the
speed grades' constraints; the export depends on commit ``b5784d3`` alone. The
run took about 40 minutes alongside other runs. A first version of the target
exported the commit with ``git archive``, and its ECO stage stopped because it
lists the tracked files with git, which an archive lacks. The target now
clones.

Result
------

Both layouts were rebuilt byte for byte and signed off. The results are given
in the following table.

================================  ===============================================================
Step                              Result
================================  ===============================================================
Release 1.0 final DEF             sha256 ``f2e2121e...``, equal to the release 1.1 run's
Release 1.0 sign-off              SIGNOFF PASS wfp, 28 passed; not applicable: lock, frozen,
                                  rebuilt, levels, faults, record
Release 1.0 own checks            every one passed (clock tree 2.445 ns and 0.559 ns, Gray bus
                                  0.531 and 0.130 ns, TopMetal2, scan shift, four-state on the RTL
                                  and the final netlist, lane latency, correlation)
ECO 1 final DEF                   sha256 ``88363bcd...``, equal to the release 1.1 run's
ECO 1 sign-off                    SIGNOFF PASS wfp_eco1, 29 passed; not applicable: lock,
                                  rebuilt, levels, faults, record
ECO 1 own checks                  every one passed (the same checks on the ECO's layout)
================================  ===============================================================

Sign-off found no locked files to compare in the clone, which lies under the
build folder, so its lock check had nothing to judge. The record check had
nothing to judge either, since ``make signoff`` runs with ``--record``. The
equivalence checker's proof of the ECO (``make eco1_eq``) joined ``make
signoff`` after commit ``b5784d3`` and so was not run, and the hand-over
folders were not built again in this run.
