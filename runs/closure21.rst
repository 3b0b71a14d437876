Release 2.1 closure
===================

.. sectnum::

Layouts
-------

Release 2.1 keeps release 2.0's outline, pins, floorplan, lane fence and clock
plan, and adds the RTL changes and the spare cells. Three layouts with 8
threads at 8.0 ns decided the flow's settings, each restarting from the stage
that changed. Each was judged on the flow's timing of the final database,
which reads sign-off's extraction and cell library, and on ``make
budget_report``. The results are given in the following table.

================================  ============  ============  ============
Figure                            a             b             c
================================  ============  ============  ============
Change                            RTL, spares   SRAM hold     routed setup
                                                guard         aim +0.20
Setup, core_clk, slow (flow)      +0.160 ns     +0.118 ns     +0.174 ns
Setup, sign-off, func slow        --            +0.119 ns     +0.221 ns
Hold into the memories, fast      +0.080 ns     +0.187 ns     +0.184 ns
Hold, worst, fast                 +0.033 ns     +0.072 ns     +0.072 ns
Cells without fill                58,750        59,379        59,379
Router markers                    0             0             0
================================  ============  ============  ============

Layout a, with the release 2.1 RTL and the spare cells, met timing with the
settings of release 2.0. Hold into the SRAMs fell from +0.10 ns after the
tree to +0.080 ns once the wires were extracted, which routed repair left
alone, since its aim is +0.03 ns. Hold repair now sees the SRAM inputs with
0.10 ns more hold uncertainty at their clock pins (0.15 ns against the
constraints' 0.05 ns), after the tree, at global route and on extracted
wires, while every report and sign-off keep 0.05 ns. Layout b took hold into
the memories to +0.187 ns with 629 more cells, and their setup kept +2.616 ns.

On layout b the worst setup path was the solver multiplier, from
``u_solver.operands[0]`` to ``u_multiplier.low_part[33]``, 33 cells of logic
with short wires: +0.179 ns after the tree, +0.194 ns at global route and
+0.118 ns on extracted wires, above the routed repair's aim of +0.03 ns, so
repair never acted. Layout c aims routed setup repair at +0.20 ns, as the
tree stage does. One round took it to +0.174 ns in the flow, and two more
rounds gained nothing. Sign-off's timing of layout c gave +0.221 ns at the
slow corner, against +0.119 ns for layout b.

Sign-off of layout b
--------------------

``make signoff`` on layout b (the development tree at commit ``08d8fea``) gave
SIGNOFF PASS for ``signoff/wfp125.toml`` and ``signoff/wfp.toml``, 29 checks
each, and every own check passed at both core periods: clock tree (core_clk
2.381 ns insertion, 0.434 ns skew), Gray bus (0.509 and 0.131 ns), TopMetal2,
scan shift (17 chains of 182 to 551 flops), four-state on the RTL and the
final netlist, lane latency (4 to 5 cycles over 24 shots), correlation and
the pin table. The release run repeats it on layout c.
