Setup at sign-off's slow corner and sharper edges
=================================================

.. sectnum::

Cause
-----

The integrated flow (``make -f flow/flow.mk final gds`` from the synthesized
netlist) was run on the current floorplan and placement stages. Sign-off read
the slowest clock edge at the typical corner as 145.6 ps against its limit of
150 ps. The tree's slew aim was lowered from 0.25 to 0.20 ns at the slow
corner, and sign-off then found one setup miss::

    fail setup/func/slow_1p08V_125C: -0.015581 ns (at least 0),
      g_lane[2].u_lane_fifo.head_valid$_DFF_PP0_/Q to g_lane[3].u_lane_fifo.head[4]$_DFF_P_/D

The same path read +0.31 ns on the nominal extraction after routing. It runs
through an ``sg13g2_a221oi_1`` driving 58 fF and an ``sg13g2_nand4_1``
driving 64 fF, each with an edge of 1.2 ns, so it swings with the 12% of
extra wire capacitance that sign-off gives the slow corner. A setup margin of
0.25 ns for the repair after routing did not reach it (the repair stopped at
+0.175 ns on other paths).

Fix
---

Before setup repair, repair_design keeps every slew to 40% of Liberty's
2.5 ns limit, which buffered 464 nets and resized 206 cells, and the repair
after routing aims 0.1 ns past zero. The figures before (with the slew aim
of 0.20 ns alone) and after are given in the following table.

=============================  ==============  ==============
Figure (sign-off)              Before          After
=============================  ==============  ==============
Setup, func, slow (ns)         -0.016          0.801
Hold, func, fast (ns)          0.108           0.112
Slowest clock edge, typ (ps)   121.0           111.8
Shift window, slow (ns)        0.411           0.420
Cells                          57,744          58,320
=============================  ==============  ==============

The tree stage took 41 s and routing 28 s at 8 threads. Sign-off passed
slack, clocks, electrical, parasitics, routing, antenna, placement, grid,
macros and corners on this layout.

Its GDS then passed DRC (3 of 3, 605 s) and LVS (12 of 12, 504 s). The DRC
run left out the kit's extra rules, as sign-off's configuration now does for a
block of this size; ``back-final2`` passed them on the earlier layout.

Not checked
-----------

Power, IR drop and the density rules were not run on this layout here.
