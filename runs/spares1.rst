Spare cells
===========

.. sectnum::

Stage
-----

``flow/spares.tcl`` runs between the first global placement and the scan
stitch. It gives every numbered cell the unit of the nearest named register in
its fan-out, by a walk back from the registers through the drivers of their
inputs, sums each unit's cell area in 50 um bins smoothed over 150 um, and
places 58 groups of 10 cells: one in each lane end inside the lane fence, added
to the fence group, and 54 shared among the core units by cell area (echo
fitter 23, deconvolution 11, register bank 6, depth unit 4, sequencer 3,
surface finder 3, one each for the record FIFO, ring station, shot writer and
deskew). Units take turns at their densest free bin, at least 120 um from every
other group. Each group has three ties of its own with at most 8 loads each,
174 ties in all, which are kept from repair with their gates.

Each spare flip-flop's clock pin goes on its domain's clock after the test
mux, its scan enable on ``scan_en`` and its scan input on the tie that the
stitch stage replaces, so the stitch takes it into its domain's chain.

Checks
------

The floorplan check gained three rules, and each was seen to fail on a broken
copy of the placed database: a lane spare taken out of the fence group
(``spare_fence`` and ``fence_exclusive``), a gate input left untied and a gate
output put on a net (``spare_pins``). The equivalence proof of the placed
netlist at first failed, inconclusive with unmatched registers, because the
116 spare flip-flops have no partner in the RTL. The proof's copy of the
netlist now leaves out spare gates with open outputs, spare flip-flops whose
output reaches only scan inputs (closing the chain around them) and ties
without loads. A spare flip-flop made to drive a logic gate, and an inverter
with its output on a net, stayed in the copy in a test, so a spare that is
wired into logic must still pair.

Sign-off's structure check finds no constant output among the spare gates,
whose outputs are open, so the allowance that the plan named fails the check
("1 [[allow]] names that match no finding") and is not in the configuration.

First layout
------------

The first layouts with spares were made with 4 threads on release 2.0's RTL,
beside a layout of the same commit without them. The results are given in the
following table.

====================================  =================  =================
Figure                                Without spares     With spares
====================================  =================  =================
Setup, core_clk slow, flow            +0.153 ns          +0.061 ns
Hold, flow                            +0.040 ns          +0.049 ns
Global route overflow, first pass     1,481 tracks       1,478 tracks
Detailed route markers                0                  0
Floorplan check                       passed             passed
Equivalence, placed netlist           passed             passed
Sign-off size, structure, equiv,      --                 passed
rtl, crossings, timing
Clock tree check, core_clk            --                 2.426 ns, 0.354 ns
Scan shift, 17 chains                 --                 passed
====================================  =================  =================

The layout without spares placed exactly as release 2.0 did (58,269 cells)
and routed 0.22 ns worse than release 2.0's 8-thread layout, so the thread
count moves setup by about that much. The spares cost about 0.09 ns more
before routed repair. The release layouts are made with 8 threads (run
record "Release 2.1 closure").
