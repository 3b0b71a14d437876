Release 1.1
===========

.. sectnum::

Run
---

Release 1.1 is release 1.0 with functional ECO 1 (run record "Functional
ECO 1"), which counts a refused shot that the alignment then drops once.
Every step ran from a clean clone of commit ``b5784d3``, with 8 threads for
the layout and sign-off, in this order: ``.ci/run`` (which runs ``make ci``,
in a clone of its own, alongside), ``make signoff``, ``signoff run
signoff/wfp_eco1.toml --release`` on the same build with an output folder of
its own, and ``make eco1_handoff``. ``make signoff`` rebuilt release 1.0,
whose final DEF is byte for byte the one of the release 1.0 run, signed it
off, synthesized the patched copy, ran the ECO on a copy of release 1.0's
final database, and signed the ECO's layout off. It took 41
minutes: about 4 for the two layouts, 15 for release 1.0's sign-off, 18 for
the ECO's, and 2 for each set of own checks. ``make ci`` took 591 s.

Results
-------

The results of each step are given in the following table.

======================================  ================================================
Step                                    Result
======================================  ================================================
``make ci``                             passed in 591 s
``make signoff``, release 1.0           SIGNOFF PASS, 29 passed; not applicable: frozen,
                                        rebuilt, levels, faults, record
``make signoff``, own checks, 1.0       every one passed (clock tree, Gray bus, TopMetal2,
                                        scan shift, four-state on RTL and netlist, lane
                                        latency, correlation)
``make signoff``, ECO 1                 SIGNOFF PASS, 30 passed; not applicable: rebuilt,
                                        levels, faults, record (first record)
``make signoff``, own checks, ECO 1     every one passed, the same checks on the ECO's
                                        layout and on the patched copy's RTL
``signoff run ... --release``           SIGNOFF PASS, 31 passed, record included; not
                                        applicable: rebuilt, levels, faults; nothing open
``make eco1_handoff``                   passed: every view and report, ``Pin table
                                        unchanged, equal to doc/integration/pins.rst``
======================================  ================================================

The main figures of the ECO's layout are given in the following table, with
release 1.0's from the same run.

==================================================  ===============  ===============
Figure                                              Release 1.0      Release 1.1
==================================================  ===============  ===============
Setup, func and shift, slow corner with OCV         +0.453, +2.701   +0.453, +2.701
Hold, func and shift, fast corner                   +0.064, +0.088   +0.064, +0.088
core_clk insertion and skew, slow corner with OCV   2.445, 0.559     2.445, 0.559
Lane clocks, worst insertion and skew               1.627, 0.361     1.627, 0.361
Gray bus, slowest bit and widest spread, slow       0.531, 0.130     0.531, 0.130
Lane latency, final netlist                         4 to 5 cycles    4 to 5 cycles
IR drop, VDD and VSS                                0.034%, 0.061%   0.034%, 0.061%
Power, workload                                     51.8 mW          51.8 mW
Cells, synthesized and placed                       49,149, 56,967   48,964, 56,969
DRC markers, LVS                                    0, clean         0, clean
==================================================  ===============  ===============

The synthesized count of release 1.1 is that of the patched RTL's netlist,
which sign-off proves the ECO's layout against. The ECO's layout itself is
release 1.0's with two gates added. The hand-over folder's crossing report
equals release 1.0's (28 crossings under 11 bounds, worst bounded arrival
2.952 ns), its lane latency is 4 to 5 cycles on every lane, and its pin
table equals the one in the integration notes.

The ECO's own figures in sign-off's ``frozen`` check and goals are given in
the following lines of the run::

    PASS  frozen       6 of 6 items passed, 223 s
    PASS  goals        8 of 8 items passed, 0 s
    cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The equivalence checks proved the ECO's layout against the patched copy's
resynthesized netlist and RTL::

    PASS  equiv        6 of 6 items passed
            pass registers: 8021 of 8021 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed
            pass registers: 7669 of 8021 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

The project's equivalence checker (``make eco1_eq``, added to ``make
signoff`` after this run and run on this run's build by its script) proved
the patched RTL equal to its resynthesized netlist, and that netlist equal to
the ECO's final netlist register by register; both steps exit 0.

The 352 registers that rest on random runs in ``rtl`` are the deconvolution's
product registers, as in release 1.0, and the drop counters are among the
proved ones. The four-state check read four designs: release 1.0's RTL and its final
netlist ``build/layout/final.v``, and the patched copy's RTL with the ECO's
final netlist ``build/eco1/layout/final.v``, each with the kit's cell and
SRAM models. No control output was unknown after reset in any of them, so
no unknown had to be traced to the simulator's pessimism. The check counts
unknown enables of clock gates as notes, and there were none.

Release 1.0's DEF from this run equals the release 1.0 run's
byte for byte (sha256 of both taken), and so does the ECO's DEF the one of the
development run in the record "Functional ECO 1".

Not checked
-----------

- The kit's extra DRC rules were not part of either sign-off run, as in
  release 1.0. A run of sign-off's DRC with them on the ECO's GDS, with 2
  jobs, ran the extra rules as one deck and stopped at its time-out of 180
  minutes with no verdict. Run again with 8 jobs, which split them into
  parts, they found no marker on the ECO's GDS in 82 minutes, as on release
  1.0's geometry.
- The one exception to the new counting rule, a drop inside the transmit
  header, and a stale buffer set after a drop, both found by reading the
  ECO's cases, are not fixed and are not driven by a testbench run (design
  review).
- The IR drop rests on ideal sources at the assumed chip TopMetal2 crossings,
  and metal density was not checked, as in release 1.0.
- The hand-over folder's list names a working tree with one tracked file
  changed: ``runs/signoff.csv``, which ``--record`` renewed in the run and
  which is committed with this record.
