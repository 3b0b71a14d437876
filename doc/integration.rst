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

The hand-off views are built by ``make handoff`` from the signed-off database.
They are given in the following table.

=====================  ============================================================
View                   Content
=====================  ============================================================
GDS                    the block's layout with the kit's cells and SRAMs merged
LEF                    the abstract: outline, pins, obstructions up to TopMetal1
Liberty                timing views at the slow, typical and fast corners, each
                       written in a session of its own from constraints without
                       driving cells
Netlist                the final Verilog netlist with scan
SPEF                   the extracted parasitics at each corner
SDC                    the constraints of the two modes, ``func`` and ``shift``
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
Every pin is on Metal3 or Metal4, and the block routes signals on Metal1 to
TopMetal1 only.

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

The block's supply pins are its vertical TopMetal1 straps, 6 um wide, in
VDD and VSS pairs at an 80 um pitch, from edge to edge. The block draws nothing
on TopMetal2, which belongs to the chip grid. The chip's TopMetal2 straps must
cross the block's TopMetal1 straps and join them with vias at every crossing.
Those crossings are the IR-drop sources of the block's sign-off. The analysis
takes the chip's TopMetal2 straps as horizontal, in VDD and VSS pairs, one of
each net every 100 um of height, and the crossings as ideal sources.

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
