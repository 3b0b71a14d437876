First full sign-off from a clean checkout
=========================================

``make signoff THREADS=8`` ran from a fresh clone at commit ``ddea3bc``: synthesis,
the layout through the final database, DEF and GDS (about 2.5 minutes), the
whole sign-off in both modes at the three corners (about 15 minutes), and the
project's own checks. The verdict was SIGNOFF FAIL, with 23 checks passed.

Result
------

Setup, hold, clocks, electrical, crossings, routing, antennas, the grid, DRC and
LVS passed. The failures are given in the following table.

============  ===========================================================================
Check         Report line
============  ===========================================================================
structure     65 combinational loops; 65 nets with drivers that can fight:
              ``rec_data[0]`` ... and ``rec_valid``
equiv         65 of 74 outputs differ from the synthesised netlist
rtl           the same outputs, and 4 registers of ``u_record_out``
gatesim       every run fails on the final netlist (``record: shot 100 never arrived``)
power, ir     the workload fails on the final netlist, so no activity and no drop
record        no ``runs/signoff.csv`` to compare with
============  ===========================================================================

The own clock-tree check failed as well: ``core_clk`` insertion 2.926 ns against
2.7 ns, and ``lane_clk0`` skew 0.572 ns against 0.5 ns, on sign-off style
parasitics. The Gray-bus (slowest bit 0.510 ns, spread 0.075 ns), TopMetal2 (no
shape) and scan-shift (17 chains) checks passed, as did the four-state check.

Cause and fix
-------------

The clock-tree stage gives each switching port a buffer. For an output it moved
the port onto the new net and left the old net, which still carried the port's
name, on the buffer's input. The netlist writer names a port's net after the
port, so the two nets became one, and the buffer drove its own input. Every
fault in the table except ``record`` comes from these 65 record pins. The stage
now keeps the port on its net and moves the logic behind the buffer, and the
netlist drives each record pin from its buffer alone. ``make signoff`` now runs
sign-off with ``--record``.

Figures
-------

The main figures of the run are given in the following table.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Setup slack, func, slow corner         +0.794 ns
Hold slack, func and shift, fast       +0.107 ns
Setup slack, shift, slow corner        +2.683 ns
core_clk mean arrival, slow            2.399 ns
Port skew                              0.511 ns
Placed cells                           57,956
Die                                    3,048.96 x 771.12 um
Utilization (sign-off's, with macros)  63.8%
Router and DRC violations              0 and 0
=====================================  ===============
