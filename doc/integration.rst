########################
wfp integration notes
########################

.. sectnum::

Block
=====

The ``wfp`` block is a flat hard macro in IHP SG13G2 that sits in the waveform
ASIC between the digitizer receive strip on its south side and the point-record
formatter on its north side. Its ports, registers and resets are described in
the interface description, and its design in the specification. These notes
give what the chip must provide and what it receives.

Hand-off views
==============

The hand-off views are written from the final layout database. The GDS is
merged by the layout's finishing stage, which ``make signoff`` runs, and the
other views are built by ``make handoff``. The views are given in the following
table.

=====================  ============================================================
View                   Content
=====================  ============================================================
GDS                    the block's layout with the kit's cells and SRAMs merged
LEF                    the abstract: outline, pins, and obstructions on every
                       layer from Metal1 to TopMetal1 over the whole block
Liberty                timing views at the slow (1.08 V, 125 C), typical
                       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each
                       written in a session of its own from constraints without
                       port drivers
Netlist                the final Verilog netlist with scan, without fill cells
SPEF                   the extracted parasitics at each of the three corners
SDC                    the constraints of the two modes, ``func`` and ``shift``,
                       without port drivers
=====================  ============================================================

Placement in the chip
=====================

The block is a strip with its long edges north and south, and its outline is
fixed at RTL freeze. The lane pins sit in four groups in the middle of the south
edge, in the receive strip's lane order from west to east (lane 0 green shallow,
lane 1 green deep, lane 2 infrared, lane 3 transmit monitor), each with its
lane clock in the middle of the group. The record pins sit at the west end of
the north edge. The clocks, resets, test inputs, ring inputs and scan inputs
enter on the west edge, and the ring and scan outputs leave on the east edge.
The pins of the north and south edges are on Metal4 and those of the west and
east edges on Metal3. The block routes signals on Metal2 to TopMetal1 and
leaves TopMetal2 empty, so the chip may route across it on TopMetal2 alone.

The lane pins must face the receive strip's lane outputs directly, because each
lane's data is captured in its own clock domain inside a fenced region behind
those pins, and the write-pointer Gray buses are held short there.

Clocks and resets
=================

The chip must provide the clocks given in the following table. Each must reach
its pin with a sharp edge. The insertion delays inside the block are given in
the hand-off Liberty.

==============  ==========  ===============================================
Clock           Period      Source
==============  ==========  ===============================================
``core_clk``    8.695 ns    the digitizer's 1.84 GS/s divided by 16
``lane_clkN``   9.998 ns    the lane's deserializer, +/-200 ppm
``ring_clk``    40 ns       the register ring
``test_clk``    40 ns       the tester, used only while ``test_mode`` is high
==============  ==========  ===============================================

At power-up ``core_rst_n`` and ``ring_rst_n`` must be asserted together, with
every clock running, for at least the lengths given in the interface
description. A lane reset may be applied alone at any time, for example while a
link retrains, and drops only the shot in progress.

Power
=====

The block's supply pins are its vertical TopMetal1 straps, 6 um wide, from the
south edge to the north edge. Each net has a strap every 80 um, the first
20 um from the west end of the core. The block draws nothing
on TopMetal2, which belongs to the chip grid. The chip's TopMetal2 straps must
cross the block's TopMetal1 straps and join them with vias at every crossing.
Those crossings are the IR-drop sources of the block's sign-off. The analysis
takes the chip's TopMetal2 straps as horizontal, one of each net every 100 um
of height, with the first VDD strap 25 um above the south edge and each VSS
strap 50 um above its VDD strap, and takes the crossings of straps of the same
net as ideal sources. A chip grid that differs from this must be given to the
block's IR-drop analysis again.

The specification's static IR-drop limit of 3% per rail applies to the drop
inside the block, from those crossings to the cells. The drop in the chip grid
down to the crossings is the chip's own, and adds to it. Where TopMetal2 lines
wider than 5 um run side by side for over 50 um, the chip grid must keep them
5 um apart (the kit's TM2.bR).

Test
====

Scan uses 17 chains, which never cross a clock domain: chains 0 to 11 hold the
core flip-flops, 12 to 15 lanes 0 to 3, and 16 the ring. ``scan_in`` enters on
the west edge and ``scan_out`` leaves on the east edge. In shift mode
(``test_mode`` and ``scan_en`` high) every register runs on ``test_clk`` at up
to 25 MHz, every clock gate is open, every reset follows its port, and the
memories are disabled. The SRAMs' BIST ports are tied off inside the block.

Register ring
=============

The register ring passes through the block from the west edge to the east edge
with a fixed latency of 8 ring cycles. The station number is the top-level
parameter ``STATION``, which the chip sets on the instance.
