Floorplan
=========

The block is a strip with its long edges north and south. The lanes enter in
the middle of the south edge, the records leave at the west end of the north
edge, and the nine SRAMs stand in two rows along the long edges, so the logic
fills the middle of the strip and the channel between the rows. The layout
stages in ``flow/`` build it from the synthesized netlist and find every
macro, port and fenced cell by name, so the scripts hold no coordinates that
the netlist could invalidate.

Coordinates below are in the core, with its origin at the south-west corner.

Size
----

The die is derived from the measured cell area. Every flip-flop is counted at
the area of its scan twin, which replaces it after the floorplan. Clock-tree,
repair, fill and decap cells are not counted. The core area is the cell area
over 52% plus the area of the macros and the parts of their 20 um halos that
lie inside the core. The core is made four times as wide as it is high, its
height a whole number of rows (3.78 um) and its width a whole number of sites
(0.48 um). A margin of one row at the south and north edges and of ten sites
at the west and east edges holds the pins.

The die is derived from the synthesis of the frozen RTL at 8 MAC columns, whose
cell count is given in the specification, section Size. The figures of the
derivation, from the floorplan stage of the second full sign-off run, are given
in the following table.

===================================  ========================
Figure                               Value
===================================  ========================
Cell area with scan flip-flops       892,730 um²
Macros and halos inside the core     603,952 um²
Core                                 3,039.36 x 763.56 um
Die                                  3,048.96 x 771.12 um
Die area                             2,351,114 um²
Utilization at first placement       52.0%
===================================  ========================

The cell area is 33% above the estimate of the size budget (672,000 um²), so
the strip is 9% longer and 10% higher than the 2,800 x 700 um first planned.
This outline is fixed with the RTL freeze. Sign-off's utilization, which counts
the macros and every cell of the final layout, reads 63.8% on it.

Macros
------

The macros are placed by script in rows that touch each other's halo, with
4.80 um between neighbours. The south row is mirrored about the x axis so that
its pins face north into the core. The north row is not mirrored, so its pins
face south, and it ends flush with the east edge. Every macro starts on the
site grid. The north row is flush with the top of the core, and because the
macro height (191.34 um) is not a whole number of rows its lower edge is not
on a row boundary. The rows under the macros and their halos are removed, and
placement blockages cover the halos.

An SRAM's read data has about 1 ns left after its clock-to-output, so every
register that takes a read data pin directly is placed in the first rows past
the halo, on the side that the pins face, in the order of its pin, and held
there during global placement. The rest of the logic is placed around them.

The placement of the first full netlist is given in the following table.

==============  ===============================  ======  =========  ========
Wrapper         Macro                            Orient  x (um)     y (um)
==============  ===============================  ======  =========  ========
``u_raw_g0_0``  RM_IHPSG13_1P_512x16_c2_bm_bist  MX      350.40     0.00
``u_raw_g0_1``  RM_IHPSG13_1P_512x16_c2_bm_bist  MX      592.32     0.00
``u_raw_g1_0``  RM_IHPSG13_1P_512x16_c2_bm_bist  MX      834.24     0.00
``u_raw_g1_1``  RM_IHPSG13_1P_512x16_c2_bm_bist  MX      1,076.16   0.00
``u_irtx_0``    RM_IHPSG13_1P_256x32_c2_bm_bist  MX      1,860.00   0.00
``u_irtx_1``    RM_IHPSG13_1P_256x32_c2_bm_bist  MX      2,281.44   0.00
``u_surf``      RM_IHPSG13_1P_512x32_c2_bm_bist  R0      1,770.72   568.44
``u_dcv_0``     RM_IHPSG13_1P_512x32_c2_bm_bist  R0      2,192.16   568.44
``u_dcv_1``     RM_IHPSG13_1P_512x32_c2_bm_bist  R0      2,613.60   568.44
==============  ===============================  ======  =========  ========

The south rows are anchored at the west, so the west end (330 um) and the lane
gap keep their widths whatever the core length. The north row follows the east
edge.

Pins
----

Every port is placed by script from the port table. The pins of the long
edges are on Metal4, 4.80 um apart within a group, and those of the short
edges on Metal3. The edges are given in the following table.

=======  ======================================================  =========================================
Edge     Ports, in order                                         Place
=======  ======================================================  =========================================
South    per lane: ``lane_dataN[0:7]``, ``lane_validN``,         four groups centred at x 1,402.5,
         ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN[8:15]``    1,527.5, 1,652.5 and 1,777.5, lane 0 west
North    ``rec_data[0:63]``, ``rec_valid``, ``rec_ready``        one group centred at x 165
West     ``scan_in[11:6]``, ``scan_in[16]``, ring inputs,        spread from 40 um below the top to 40 um
         ``core_clk``, ``ring_in_data[1:0]``, resets, test       above the bottom, north to south,
         inputs, ``scan_in[15:12]``, ``scan_in[5:0]``            ``core_clk`` at mid-height
East     ``scan_out[11:6]``, ring outputs, ``scan_out[16]``,     spread from y 460 down to y 20, below the
         ``scan_out[15:12]``, ``scan_out[5:0]``                  halo of the north row
=======  ======================================================  =========================================

Each lane's clock stands in the middle of its group. The scan ports of the core
chains rise with the chain number on both short edges, as the bands through
which those chains are stitched do.

Lane fence
----------

An exclusive region from x 1,340 to 1,840, from the south edge up to the halo
of the north row (274,220 um²), holds the four lane FIFOs, their
synchronizers, the lane reset synchronizers and the lane clock muxes (1,627
instances). No other cell may enter it, so every Gray bus stays inside the
500 um gap next to its lane pins. The corner above the fence and west of the
north row is left to the logic around it. The fenced cells fill 28% of the
fence, against 52% for the block, because the lane receive estimate of the
size budget also counted the deskew and the shot writer, which sit east of the
fence.

Routing is tightest where the wires between the FIFOs and the logic on either
side cross the fence's edges. On the release run's layout, Metal3 is 70 to 83%
used at the west edge between y 195 and 375, and 75 to 90% at the east edge
between y 140 and 285 (tiles of 28.8 um), against a median of 26% over the die
and 7 to 41% in the fence's interior. The global route's tightest area, at the east edge, is
at 116% of what detailed routing can fill, which detailed routing closes with
no marker. The fence gives no more headroom within the outline. It already
spans the whole height below the north row, the lane pins run from x 1,359 to
1,821 with 19 um to spare at each side, and the halo of ``u_irtx_0`` ends at
its east edge. Placement at half density across both edges moved the crossings
outward and made them tighter (120%, record "Routing headroom at the lane
fence"). An ECO in the lane end should therefore expect no free horizontal
track at the fence's edges in those bands, and cross the edges above or below
them.

Spare cells
-----------

The layout holds 58 groups of spare cells for metal-only changes, 580 cells,
about 1% of the placed instances, which no synthesized figure counts. Each
group has two each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_mux2_1`` and the scan flip-flop ``sg13g2_sdfrbpq_1``, and three tie
cells of its own with at most 8 loads each. The cells are named
``spare_<unit>_g<NN>_<kind>_<i>``. Gate inputs are tied low and gate outputs
are left open. A spare flip-flop has its data and reset tied high, its clock
pin on its domain's clock after the test mux, so that the tree builder makes it
a leaf of that domain's tree with no clock gate, and its scan path stitched into
that domain's chain. The scan, chain and clock tree checks therefore count it
like any register. A change then needs only the metal from a tie to the spare's
pins and from its output to the nets that it serves.

The groups are placed after the first global placement, before the chains are
stitched, where each unit's logic is densest, since a fix is most likely needed
there and its wires should be short. Every cell is counted with the unit of the
nearest register in its fan-out, and a group stands where its unit's cell area
within 150 um is largest, at least 120 um from every other group. Each lane end
has one group inside the lane fence as a member of its fence group, because the
fence's edges leave no free track for a change in the lane end to reach
outside. The other 54 groups are shared among the core units by cell area, at
least one for each, which gives the echo fitter 23 and the deconvolution 11.
The spare cells of the release 2.1 layout by region (``make placement_report``)
are given in the following table.

============  ======  =======
Region        Cells   Groups
============  ======  =======
West end      87      9
MAC array     213     22
Lane fence    40      4
Above fence   30      3
Channel       210     21
Total         580     58
============  ======  =======

The spare gates are not listed as constant outputs under sign-off's structure
allowances, as the plan first had it: their outputs are open, so the
structure check finds no constant output among them, and an allowance that
matches no finding fails that check. ``make handoff`` lists every spare cell
with its master, place, unit, group, and for a flip-flop its domain and chain
position, in ``spares.txt`` of the hand-over folder.

Power grid
----------

The grid has the layers given in the following table. Every cell supply pin
and every SRAM supply pin (``VDD!``, ``VDDARRAY!``, ``VSS!``) is connected,
and nothing is drawn on TopMetal2, which belongs to the chip grid.

==========  ===========  ============  =============  ========================================
Layer       Direction    Width (um)    Pitch (um)     Use
==========  ===========  ============  =============  ========================================
Metal1      horizontal   0.44          row            rails of the cell rows
Metal5      horizontal   3.00          24.0           stripes over each SRAM, joined to its
                                                      Metal4 supply pins and to TopMetal1
TopMetal1   vertical     6.00          80.0 a pair    straps from edge to edge, first at
                                                      20 um; the block's supply pins
==========  ===========  ============  =============  ========================================

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan, before the
grid is built, with ``scan_en`` on its scan enable and its scan input tied low.
After the first global placement the chains are stitched by location. Each
flip-flop belongs to the domain of the clock mux that its clock pin traces back
to, through buffers and clock gates. The core domain is cut by height into 12
bands of equal count, chain 0 at the south. Each chain runs from its
``scan_in`` port on the west edge to its ``scan_out`` port on the east edge,
through slices from west to east, up one slice and down the next. A
synchronizer's first stage that would end a chain is moved one place back.
The chain order is written to ``scan_chains.txt`` in the layout folder for the
shift test.

The chains of the first full netlist are given in the following table.

=======  ==========  =========  ================
Chain    Domain      Flops      Wire (mm)
=======  ==========  =========  ================
0 - 11   core_clk    524 - 525  8.5 - 12.1 each
12       lane_clk0   336        5.6
13       lane_clk1   336        6.4
14       lane_clk2   336        6.1
15       lane_clk3   411        9.2
16       ring_clk    181        3.0
=======  ==========  =========  ================

With release 2.1's RTL and the spare flip-flops the core chains hold 550 or 551
flops, lanes 0 to 2 hold 338, lane 3 holds 413 and the ring chain 182.

Regions
-------

The fill of each region of the plan at the first global placement is given in
the following table. The rows are those left after the macro halos are cut.
The region table of the plan was made for a core of 2,790 x 697 um. The lane
gap counts the fence and the corner above it.

============  ========  ============  ===========  ======  =============
Region        From x    Rows (um²)    Cells (um²)  Fill    Plan (um²)
============  ========  ============  ===========  ======  =============
West end      0         250,727       134,434      53.6%   230,000
MAC array     330       555,122       306,169      55.2%   490,000
Lane gap      1,340     360,935       147,883      41.0%   280,000
Channel       1,840     529,540       294,611      55.6%   329,000
Total                   1,696,324     883,098      52.1%
============  ========  ============  ===========  ======  =============

A global route of the placed design uses 16.9% of the routing resources and
3.79 m of wire, and after its extra passes leaves no gcell over its capacity.
Its tightest area, at the west edge of the fence at mid-height, is at 96% of
what detailed routing can fill.

Timing at placement
-------------------

Repair runs at the slow corner (1.08 V, 125 C) with the SRAMs' slow views,
ideal clocks and wire estimates from placement, with the platform's layer
values fitted to extraction. The Gray pointer bits are held to 1.0 ns in the
flow in place of the constraints' 6.0 ns. Repair leaves 53,830 instances and
the slack given in the following table.

====================  =========  =====================================================
Group                 Slack      Worst endpoint
====================  =========  =====================================================
core_clk              +0.43 ns   ``u_echo_fitter`` channel 1 solver, bit 35
SRAM read data        +0.88 ns   ``u_dcv_0`` read register, bit 30
Gray pointer, 1.0 ns  +0.16 ns   ``g_lane[0]`` pointer bit 5, first synchronizer stage
Recovery, core_clk    +0.65 ns   ``u_shot_writer`` data register reset
lane_clk0 to 3        +3.42 ns   ``scan_out[12]``
ring_clk              +18.02 ns  ``scan_out[16]``
====================  =========  =====================================================

The clock trees, routing and hold repair at both corners follow these stages,
and their results are kept in the run records of the clock tree, routing and
finishing stages.

Checks
------

``make -f flow/flow.mk check_floorplan`` holds the layout to the rules given in
the following table, and fails on any of them.

=======================  ==================================================================
Rule                     Held on
=======================  ==================================================================
Utilization              at most 53% (52% and one point) at the first global placement,
                         by the definition above, halos merged where they overlap; the
                         outline is fixed, so release 2.2's gated logic reads 50.1%
Halos                    no cell within 20 um of a macro, once placement is legal
Read registers           every register on an SRAM read data pin within six rows past the
                         halo on the pin side, and within the macro's span
Macros                   nine, orientation and side of their pins, flush with their edge,
                         on the site grid, fixed, no overlap
Lane fence               exclusive, every lane FIFO, synchronizer and lane clock cell in it,
                         no other cell inside once placement is legal
Pins                     every port on the edge of its group, on Metal2 to TopMetal1,
                         each lane clock in the middle of its group, lanes west to east
Supply                   a via from Metal4 to Metal5 on every SRAM supply pin, no shape
                         on TopMetal2
Scan                     no flip-flop left without scan, 17 chains traced from port to
                         port through buffers and inverter pairs, each within its domain,
                         none ending on a first synchronizer stage, every scan flop in one
Spares                   580 spare cells in 58 groups of 10, the 40 of the lane ends inside
                         the fence and in its group, every gate input tied, no gate output
                         on a net
Settings                 52%, 20 um halos, 17 chains, signals and straps up to TopMetal1
=======================  ==================================================================
