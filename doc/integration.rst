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

Every figure of the layout below comes from the final database of the release
2.7 run (the run record "Release 2.7", ``make signoff`` from a clean checkout
of commit ``b52b625``), which is the signed-off layout of both speed grades,
or from views built from it. Release 2.7 differs from release 2.6 only in
the 21 output port drivers that were weaker than ``sg13g2_buf_4``, now
``sg13g2_buf_4``, and in their wiring, so that every output's view agrees
with flat timing at the view check's largest load (section Timing views).
Its base layers therefore differ from release 2.6's, and the 125 MHz part
is made from it in metal. Release 2.6 mends two
faults of the lane deskew: lanes 2 and 3 discard the words that they send
beyond their shot, and a word with bit 12 set inside a shot no longer takes
four lane 3 words with it (interface description, sections Valid, gaps and
shot spacing, and Drops). Its layout was made by the same scripts at the
same outline, pins, floorplan and power grid, with the spare cells placed
by the same rules. Release 2.5 began the checks of every view against flat
timing, the abstract's pin access and the chip grid's feed (sections Timing
views and Power), which each later release repeats on its own layout.
Release 2.4 adds the scan
capture mode (section Test) at release 2.2's function, outline, pins,
floorplan, power grid and spare cells. Its clock tree stage takes the ring's test clock through four
more buffers, so its base layers differ from release 2.2's, and the 125 MHz
part is made from it again in metal. Release 2.2 keeps release 1.1's
outline, pin table and ports, so it takes release 1.1's place on the chip,
and release 2.1's function bit for bit: it only gates the clocks of registers
that hold their value. Release 2.1's function differs from release 2.0's in
the ``RANGE_SCALE`` register, ``STATUS`` bit 21 and the counting of drops
inside the transmit header (interface description). Releases 2.0 and 2.1 are
rebuilt from commits ``ca65c8f`` and ``307a8f5`` by ``make release2_0`` and
``make release2_1``, and releases 2.2 and 2.3 from commit ``0768235`` by
``make release2_3``.
Releases 1.0 and 1.1 are rebuilt from their commit by ``make release1_1``,
and release 1.1's hand-over folder then comes from ``make eco1_handoff`` in
the clone of that commit.

Parts
=====

The block is supplied as two parts, the 115 MHz part and the 125 MHz part,
both of release 2.7. They share every base-layer mask and differ only
in Metal1 to Metal4 and Via1 to Via3, where the 125 MHz part reverses the
storage of ten ``RANGE_SCALE`` flip-flops, five by moving the bit's own
inverter across its flip-flop and five with two spare inverters each
(specification, section The 125 MHz part). A layer-by-layer comparison of
the two GDS files of the release 2.7 run (``gds_layers.rpt`` in the part's hand-over folder)
found shapes that differ on Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4 alone. Both have the same cells in the same places, the
same ports, pins, outline and abstract, and the same scan chains. Their
function differs only in the reset value of ``RANGE_SCALE``. The parts are
given in the following table.

=============  ========  ==================  =====================  =====================
Part           Release   Core clock          ``RANGE_SCALE`` reset  Hand-over folder
=============  ========  ==================  =====================  =====================
115 MHz part   2.7       8.695 ns or 8.0 ns  85,423                 ``make handoff``
125 MHz part   2.7       8.0 ns              78,589                 ``make part_handoff``
=============  ========  ==================  =====================  =====================

A host tells the parts apart by reading ``RANGE_SCALE`` after a reset, before
it writes the register. Unless a part is named, the figures of
these notes are the 115 MHz part's, and the 125 MHz part's own sign-off
figures are given in the run record "Release 2.7".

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
LEF                    the abstract: outline 3,048.96 x 771.12 um, 203 pins, and
                       obstructions on every layer from Metal1 to TopMetal1 over
                       the whole block
Liberty                timing views of the ``func``, ``shift`` and ``capture``
                       modes at the slow (1.08 V, 125 C), typical (1.20 V,
                       25 C) and fast (1.32 V, -40 C) corners, each written in a
                       session of its own from constraints without port drivers
Netlist                the final Verilog netlist with scan, without fill cells
SPEF                   the extracted parasitics at each of the three corners
SDC                    the constraints of the three modes, ``func`` (one file for
                       each grade), ``shift`` and ``capture``, without port drivers
Spare cells            ``spares.txt``, every spare cell with its master, place,
                       unit and group, and for a flip-flop its clock domain and
                       place in its scan chain
=====================  ============================================================

The 125 MHz part's hand-over folder, built by ``make part_handoff`` from the
part's final database, holds its own GDS, netlist, SPEF, Liberty views and
constraints. Its LEF and pin table equal the 115 MHz part's, and its spare
cells have the same masters and places, since the change adds, removes,
moves and resizes no cell. The change connects both spare inverters of the
groups ``spare_depth_unit_g13``, ``spare_depth_unit_g19``,
``spare_reg_bank_g02``, ``spare_reg_bank_g12`` and ``spare_reg_bank_g18``,
so these are not free for a later metal-only change on the part.

From release 2.1 the layout holds 58 groups of spare cells (inverters, NAND2,
NOR2, 2:1 multiplexers and scan flip-flops, 580 cells in all) for a
metal-only change, placed near each unit's densest logic and one group in each
lane end inside the lane fence (specification, section Floorplan). On the
115 MHz part gate inputs are tied low and outputs open. The spare flip-flops are on their domain's
clock tree and in its scan chain, so a metal-only change that uses one keeps
the chain's length, and one that removes one from its chain changes the
chain table below.

The views that these notes read were built by ``make handoff`` from the release
2.7 run's final database. Every check of the stage passed on them (203 LEF pins
and 201 Liberty pins against the DEF ports, 55,669 SPEF nets, obstructions on
Metal1 to TopMetal1 alone, no fill in the netlist). The
record "Hand-off views of the routed block" describes the stage and its checks
on an earlier database, which was not signed off.

Since release 2.5 every view is checked against flat timing of the block in
the frame in which the chip uses it, and the folder holds the reports of that
check (section Timing views).

Timing views
============

Modes
-----

The block has one timing view for each mode and corner. The views of a mode
are written from the mode's own constraints, so each holds the arcs of the
clocks that the mode times, and the cell is ``wfp`` in all of them. The chip
reads the view of the mode that it times. The views are given in the
following table.

===========  ==============================  ==================================
Mode         Files                           Clock pins with arcs
===========  ==============================  ==================================
``func``     ``wfp_<corner>.lib``            ``core_clk``, ``lane_clk0`` to
                                             ``lane_clk3``, ``ring_clk``
``shift``    ``wfp_shift_<corner>.lib``      ``test_clk``
``capture``  ``wfp_capture_<corner>.lib``    ``test_clk``
===========  ==============================  ==================================

In ``func`` the views hold ``test_mode`` and ``scan_en`` at 0. In ``shift``
they hold both at 1, and in ``capture`` only ``test_mode``, so that
``scan_en`` has arcs against ``test_clk`` there like every other test input.
The views hold no period and no clock uncertainty, so the ``func`` views
serve both grades.

Derate
------

The block is signed off with a derate of 0.95 on early and 1.05 on late
delays of every cell and wire. The setup and hold arcs of the views hold this
derate, because they are computed from the block's derated paths. The
clock-to-output arcs and the clock tree arcs do not. The chip must therefore
derate the instance's delay arcs by exactly 0.95 early and 1.05 late,
whatever derate it applies to its own cells, and must not derate the
instance's checks. With the chip's instance name in place of ``u_wfp``, the
commands are:

::

   set_timing_derate -early 0.95 -cell_delay [get_cells u_wfp]
   set_timing_derate -late  1.05 -cell_delay [get_cells u_wfp]

A chip that leaves the instance without this derate reads release 2.4's and
release 2.5's outputs up to 0.33 ns too early on their late arcs and up to
0.28 ns too late on their early arcs at the slow corner, so it misses setup
and hold faults at the formatter. The chip's tree builder takes the insertion
arcs as written, and the chip's timing then derates them with the instance.

Frame of the check
------------------

Each view is checked against flat timing of the block in the chip's frame:
the clock edge at the block's clock pin with no latency outside, the block's
tree propagated inside, no external delay on a data pin against the clock
that launches or captures it, one input transition at every input, clock
pins included, and one load on every output. Flat timing reads the final
database with sign-off's own extraction of the corner, not the hand-over
SPEF, the hand-over netlist's net renames, the mode's held inputs and the
block's derate. The view is timed as a netlist of one ``wfp`` instance whose
pins are ports, with the instance's derate above. The check compares, pin by
pin, setup and hold at every input, late and early clock-to-output at every
output, and the early and late insertion of every clock pin against the
earliest and latest flat arrival at the block's register and memory clock
pins. Each is compared at the three points of the following table. The
largest transition is the smallest last transition point of the views'
tables, and the largest load of an output the last load point of its own
tables, so that no table is extrapolated.

==========  ================  ============================================
Point       Input transition  Output load
==========  ================  ============================================
Nominal     0.2 ns            0.020 pF
Smallest    0 ns              0 pF
Largest     2.496 ns          the output's last table point, 1.2 pF
==========  ================  ============================================

Tolerance
---------

The difference, view less flat, must lie within the tolerance on both sides.
The tolerance of an arc at a point is 10 ps plus the writer's rounding plus
the bound of the table's interpolation error at that point. The writer gives
every table value to five decimals of a nanosecond, so its rounding is
0.005 ps. A timer interpolates linearly between table points, so on each
axis of the table the error at x between the points a and b is at most
(x - a)(b - x)/2 times the largest second derivative of the arc, which the
check takes from the second differences of the table at a and b. The bound
is zero at a table point. The 10 ps cover the net from an output's last
buffer to its pin, which a view lumps into the output's arcs; on the ring
outputs it holds 0.26 to 0.35 pF of wire at the slow corner. Every output
is driven by an ``sg13g2_buf_4`` or a stronger buffer, so the tables of
every output end at 1.2 pF. On release 2.7's views every difference is
within 7.4 ps, the largest on ``ring_out_data[7]`` at its largest load in
shift and capture at the slow corner, on the pessimistic side. The
tolerance stays well below the 50 ps by which a moved arc must fail the
check.

A pin beyond the tolerance on the optimistic side fails: a setup or hold
arc smaller than flat timing, a late output earlier, an early output later,
or an insertion arc away from flat timing either way. A pin beyond it on the
pessimistic side fails unless ``flow/view_accepted.txt`` lists it with its
figure and reason. No arc of either part lies beyond the tolerance on the
pessimistic side, so the list is empty.

Results
-------

The worst difference of each kind of arc at each corner of the release 2.7
run is given in ps in the following table, over every pin, mode, clock and
point. A positive difference is a view later or larger than flat timing.

.. include:: integration/views.rst

The table was generated by ``flow/integration_tables.py`` from the view
check reports of both hand-over folders, which list every comparison. Every
comparison of both parts lies within the tolerance (10,224 on each part,
144 reset holds excepted), the largest point being 1.2 pF on every
output and 2.496 ns at every input.

The check fails on its bad inputs, which are given in the following table
with the verdict of the release 2.7 run (``view_check_bad.rpt``).

===============================================  ==================================
Bad input                                        Verdict
===============================================  ==================================
``rec_valid``'s clock-to-output arc 50 ps later  fails, pessimistic late arc and
                                                 optimistic early arc
``rec_valid``'s clock-to-output arc 50 ps        fails, optimistic late arc and
earlier                                          pessimistic early arc
The typical view against slow flat timing        fails, optimistic arcs
A fast view written from parasitics at the       fails, pessimistic arcs
slow corner's scale (1.12 for 0.88)
===============================================  ==================================

Reset pins
----------

The reset ports are the only ports whose paths end at synchronizers under an
exception of the block's constraints. In ``func`` each is bounded at 6.0 ns
from its pin to its synchronizers and has no hold check, because the block
synchronizes every release on its own clock. Their views show setup arcs
against each clock whose synchronizer the reset reaches and no hold arcs.
The bound and the arcs are given in the following table. The flat delay is
the longest path from the pin at the nominal point, with the derate.

.. include:: integration/resets.rst

The block meets its bound with more than 4 ns to spare at the slow corner.
The views' setup arcs ask more than the block needs, so they are only
pessimistic, and a view gives no hold arc where the block has none. The chip
need not meet these setup arcs. Where its reset is asynchronous to the
block's clocks it cuts them with ``set_false_path -setup -to`` on each reset
pin of the instance, and it sets no hold check there. What it must hold is
the minimum low time of each reset (section Resets). In ``shift`` and
``capture`` the reset ports are timed like the other test inputs, with setup
and hold arcs against ``test_clk``, and must be held high.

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
east edges on Metal3.

The lane pins must face the receive strip's lane outputs directly, because each
lane's data is captured in its own clock domain inside a fenced region behind
those pins, and the write-pointer Gray buses are held short there.

.. include:: integration/pins.rst

Clocks
======

Clock inputs
------------

The chip must provide the clocks given in the following table. Each must reach
its pin with a sharp edge.

==============  ==========  ===============================================
Clock           Period      Source
==============  ==========  ===============================================
``core_clk``    8.0 ns      the 2.0 GS/s digitizer divided by 16 (125 MHz
                            grade), or 8.695 ns for the 1.84 GS/s digitizer
                            (115 MHz grade)
``lane_clkN``   9.998 ns    the lane's deserializer, +/-200 ppm
``ring_clk``    40 ns       the register ring
``test_clk``    40 ns       the tester, used only while ``test_mode`` is high
==============  ==========  ===============================================

The lane, ring and core clocks are mutually asynchronous. A lane clock may stop
while its lane is in reset. The 115 MHz part is signed off at both core
periods, each with its own functional constraints in the hand-over folder,
and the 125 MHz part at 8.0 ns. Between the grades only the core period and
the ``RANGE_SCALE`` register change. The depth unit converts sample counts to
metres with ``RANGE_SCALE``. On the 115 MHz part its reset value is 85,423,
that of the 1.84 GS/s digitizer, so a chip with the 2.0 GS/s digitizer writes
78,589 to it after every core reset (section Resets). The 125 MHz part resets
it to 78,589. The record's depth and offset fields are then in metres at both
grades. Release 2.0 had no such register, and its records read 8.7% long at
the 125 MHz grade.

Insertion
---------

Each clock pin of the Liberty views carries the block's clock tree as a pair
of arcs. The early insertion (``min_clock_tree_path``) is the arrival at the
first register or memory, and the late insertion (``max_clock_tree_path``) the
arrival at the last. Both grow with the input transition at the pin, and the
views give them as tables of it, without the derate (section Derate).

.. include:: integration/clocks.rst

The table was generated by ``flow/integration_tables.py`` from the three views
of the release 2.7 run's database. The clock tree check of that run, which
takes sign-off's own extraction, the 5% derate and the port drivers, measured
2.570 ns of late insertion on ``core_clk`` at the slow corner against the
specification's 2.7 ns. The views hold no period, so they serve both grades;
each grade's functional constraints are in the hand-over folder.

Balance
-------

The block's port budgets count from the mean arrival of each clock at the
block's registers, and the hand-off constraints refer each budget to the clock
pin of one register near that mean. The chip must therefore balance its own
registers on each interface against the block's registers, not against the
block's clock pin. Its tree must reach a block clock pin earlier than the
registers on the other side of the interface by the block's insertion, and a
tree builder that takes the pin as a sink must give it an insertion between the
early and the late figure of the table. Timing the chip with the Liberty views
needs no such correction, because the arcs of the views already hold the
insertion.

The interfaces to balance and their external delays in the block's constraints
are given in the following table.

==============  ==============================================  ===================================
Clock           Registers to balance against                    External delay (ns)
==============  ==============================================  ===================================
``core_clk``    the point-record formatter's record registers   4.3 output, 4.3 on ``rec_ready``
``lane_clkN``   the receive strip's lane N output registers     4.0 input
``ring_clk``    the neighbouring ring stations, west and east   18 input, 18 output
``test_clk``    the chip's test access to the scan ports        10 input, 10 output (shift and
                                                                capture)
==============  ==============================================  ===================================

``test_clk`` has arcs in the ``shift`` and ``capture`` views alone. Its tree
runs through the clock muxes into every domain, and the clock tree check of
the release 2.7 run measured 2.830 ns of insertion and 0.671 ns of spread on it
at the slow corner (section Test).

Resets
======

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously and released through a two-stage synchronizer on its own clock,
and its path from the port to that synchronizer is bounded at 6.0 ns. The
minimum length of each reset, the clocks that must run during it and the first
transfer after it ends are given in the following table. Edges are rising edges
of the clock of the port that takes the transfer, counted from the rise of the
reset port.

=================  =======================  ===========================  ========================================
Reset              Minimum low time         Clocks during the reset      First transfer after the release
=================  =======================  ===========================  ========================================
``core_rst_n``     14 core cycles and       ``core_clk`` and             lane words from the third lane edge,
                   3 ring cycles (122 ns,   ``ring_clk`` run, lane       ring frames performed from the second
                   120 ns at 125 MHz)       clocks may stop              ring edge, ``rec_valid`` low until the
                                                                         first shot after the reset is finished
``ring_rst_n``     3 ring cycles (120 ns)   ``ring_clk`` and             frames passed and performed from the
                                            ``core_clk`` run             third ring edge
``lane_rst_nN``    5 lane cycles (50 ns)    ``core_clk`` runs,           lane N words from the third lane edge
                                            ``lane_clkN`` may stop
=================  =======================  ===========================  ========================================

The power-up sequence is given in the following table.

====  ==================================================================================
Step  Action
====  ==================================================================================
1     Start ``core_clk`` and ``ring_clk``, with ``test_mode`` and ``scan_en`` low.
2     Assert ``core_rst_n`` and ``ring_rst_n`` together. The lane resets may be
      asserted with them or left high, because the core reset holds every lane end.
3     Hold them for at least 14 core cycles and 3 ring cycles (122 ns at 115 MHz,
      120 ns at 125 MHz).
4     Release them in any order. Each port behaves as after its own reset, counted
      from the later of the resets that hold it.
====  ==================================================================================

The core and ring resets must be asserted together at power-up because the
acknowledge of the register crossing has no reset. The ring reset clears its
request toggle, and the core reset copies it into the acknowledge. After a core
reset the surface model is emptied in 513 core cycles, well within the receive
of the first shot.

A core reset returns every register to its reset value and sets bit 21 of
``STATUS``, which stays set until the host writes ``STATUS`` with bit 21 set.
After every core reset, and before the markers of the first shot that it
wants measured, the host first clears the bit, then writes the registers given
in the following table for its part, and then reads ``STATUS`` again. If bit
21 is set once more, another core reset fell between the writes, and the host
starts again.
Clearing the bit last would hide a core reset that falls between the writes
and the clear. ``RANGE_SCALE`` and ``INDEX`` are taken only at a shot's depth
start, so a write that comes later still reaches every shot whose depth starts
after it. A host
that finds the bit set at any other time has missed a core reset and must do
the same. On the 115 MHz part at 8.0 ns the records read 8.7% long from the
reset until the ``RANGE_SCALE`` write. On the 125 MHz part the reset value is
already the 2.0 GS/s value, so its records are true from the reset on and the
``RANGE_SCALE`` write is not needed.

====================  ==============================================================
Register              Value to write
====================  ==============================================================
``STATUS``            bit 21 set, to clear it, before the others
``RANGE_SCALE``       78,589 on the 115 MHz part at the 125 MHz grade. None on
                      the 115 MHz part at the 115 MHz grade or on the 125 MHz
                      part, whose reset value is then right
``KERNEL_k``,         the kernel and its reference tap, then ``CONTROL`` bit 0,
``REF_TAP``           where they differ from the identity kernel
``ROLL``, ``PITCH``   the attitude, then ``CONTROL`` bit 1
``INDEX``,            where they differ from their reset values
``THRESHOLD``,
``FIT_WINDOW``,
``MIN_ECHO``
====================  ==============================================================

A lane reset may be applied alone at any time, for example while a link
retrains. It drops only the shot in progress on that lane and leaves the other
lanes, the registers and the held records as they are. A ring reset loses the
frames in flight and changes no register.

Lane interface
==============

Each lane word is taken on a rising edge of its lane clock at which
``lane_validN`` is high. The fields of a lane word are given in the following
table.

=====  ========  ==================================================================
Bits   Field     Use
=====  ========  ==================================================================
11:0   sample    12-bit unsigned sample
12     marker    1 on the first word of a shot, 0 on every other word
15:13  flags     stored on lane 3 only, ignored on lanes 0 to 2
=====  ========  ==================================================================

The shot of each lane is given in the following table. The word index counts
from 0 at the marker.

====  ==============  =====  =============================================================
Lane  Content         Words  Words after the marker
====  ==============  =====  =============================================================
0     green shallow   513    samples 0 to 511
1     green deep      513    samples 0 to 511
2     infrared        257    samples 0 to 255
3     transmit        257    header at indices 1 to 4, samples at indices 5 to 256
====  ==============  =====  =============================================================

The four header words of lane 3 are the shot number, the scan angle, the range
gate delay and the flags. They are taken whole, so bit 12 may be set in them.

The lanes have no flow control, and the block never stalls a lane. What the
receive strip must hold is given in the following table.

=====================  =============================================================
Rule                   Value
=====================  =============================================================
Lane skew              at most 8 words between the first and the last marker of a
                       shot, as the specification gives it (the block accepts up to
                       12 words and drops a shot at 14 or more at 115 MHz, up to 11
                       and from 13 at 125 MHz)
Marker spacing         at least 560 words from one marker to the next on each lane,
                       against about 2,870 at the shot rate
Gaps                   the words of a shot on consecutive lane cycles, where a cycle
                       with ``lane_validN`` low only delays the shot unless another
                       lane runs more than about 21 words ahead
Whole shots            every lane sends the full length of its shot
Input timing           4.0 ns external input delay on ``lane_dataN`` and
                       ``lane_validN`` against ``lane_clkN``
=====================  =============================================================

Words beyond the length of a shot, and every word between shots that is not a
marker, are discarded. A shot that cannot be aligned or received whole is
dropped, counted in the next record and in ``STATUS``, and the lanes at fault
are flagged there. From release 1.1 a shot that meets no free buffer set and
is then also dropped by the alignment is counted once, where release 1.0
counts it twice. The latency from the last marker at its port to the aligned
four-lane word is at most one lane cycle and 5 core cycles.

Register ring
=============

The register ring passes through the block from the west edge to the east edge.
Every byte and its frame flag leave exactly 8 ring cycles after they were
sampled. The station number is the top-level parameter ``STATION``, which is
0x01 in the signed-off layout. It is fixed in the netlist, so another number
needs a new synthesis and layout.

A frame is 8 bytes, one a ring cycle, with ``ring_in_frame`` high on the first
byte only. Frames may follow each other without idle bytes. The bytes of a
frame are given in the following table.

====  =====================================
Byte  Content
====  =====================================
0     station number
1     command
2     register address, bits 15:8
3     register address, bits 7:0
4     data, bits 31:24
5     data, bits 23:16
6     data, bits 15:8
7     data, bits 7:0
====  =====================================

The bits of the command byte are given in the following table.

====  ========================================================================
Bit   Meaning
====  ========================================================================
0     1 write, 0 read
6:1   reserved, sent as 0 and passed unchanged
7     not done, sent as 0 and set by the addressed station
====  ========================================================================

A frame for another station passes unchanged. A frame for this station passes
with bit 7 set if the access was not performed, and a performed read carries
the register's value in bytes 4 to 7. During a core reset every frame passes
and a frame for this station is not done. While ``test_mode`` is high a read is
reported not done.

Power
=====

Supply pins
-----------

The block's supply pins are its vertical TopMetal1 straps, 6 um wide, from the
south edge to the north edge. Each net has a strap every 80 um, 38 straps of
each. The first VSS strap is centred 24.8 um from the west edge of the die
(20 um inside the core) and the first VDD strap 40 um east of it. Inside the
block the straps feed Metal1 rails and, over the SRAMs, horizontal Metal5
stripes that join the macros' Metal4 supply pins.

Feed points
-----------

The chip's TopMetal2 straps must cross the block's TopMetal1 straps and join
them with TopVia2 at every crossing of the same net. Those crossings are the
IR-drop sources of the block's sign-off, which ``flow/power_sources.py``
computes from the final DEF. The chip grid that the analysis assumes is given
in the following table.

=========================  ==============================================================
Item                       Value
=========================  ==============================================================
Chip straps                TopMetal2, horizontal, 6 um wide
Pitch                      one VDD and one VSS strap in every 100 um of height
First VDD strap            25 um above the south edge
VSS straps                 50 um above each VDD strap
Feed points                304 on VDD (38 straps x 8 rows), 266 on VSS (38 x 7)
Sources                    ideal, at every crossing of two straps of the same net
=========================  ==============================================================

A chip grid that differs from this must be given to the block's IR-drop
analysis again. The straps and sign-off's feed points come from one
definition in ``flow/power_sources.py``. The hand-over check drops these
straps onto the abstract's power pins in a test floorplan with the power
grid tool, and found every one of the 304 VDD and 266 VSS crossings joined
by one TopVia2 array, no other crossing joined, and the straps at least
44 um apart, against the 5.0 um that the kit's rule TM2.bR asks between
TopMetal2 lines wider than 5 um that run side by side for more than 50 um
(``abstract_access.rpt`` in both hand-over folders). The chip grid's own
drop from its supply down to these straps stays the chip's.

Power and IR drop
-----------------

The power and static IR drop in the sign-off reports of the release 2.7 run are
given in the following table for each grade. The power is that of the
testbench's sustained workload in functional mode at the typical corner
(1.20 V), at the grade's core period.

=====================================  ===================  ===================
Figure                                 125 MHz              115 MHz
=====================================  ===================  ===================
Power of the workload                  35.1 mW (29 mA)      32.3 mW (27 mA)
Clock network                          8.7 mW               8.2 mW
SRAM macros                            8.2 mW               7.5 mW
Leakage                                0.013 mW             0.013 mW
Static IR drop, VDD                    0.34 mV (0.029%)     0.33 mV (0.027%)
Static IR drop, VSS                    0.65 mV (0.054%)     0.60 mV (0.050%)
=====================================  ===================  ===================

Since release 2.2 the clocks of most registers that hold their value are
gated, so the workload power is 23.0 mW (125 MHz) and 21.2 mW (115 MHz) below
release 2.1's 58.1 and 53.5 mW at the same function. The power follows the activity:
a workload with more shots a second, or a ring that writes the kernel more
often, opens the gates more often.

The specification's limit of 3% per rail is the block's whole budget in its
limits, and the block's drop is measured from the ideal sources at the
crossings. The drop of the chip grid from its supply down to the crossings is
not in that figure and adds to it. A chip that holds a rail to one budget from
its supply to the cells must count the block's 0.65 mV in it.

Layers
------

The block uses Metal1 to TopMetal1. Signals are routed on Metal2 to TopMetal1,
and the supply uses Metal1, Metal5 and TopMetal1. The LEF blocks Metal1 to
TopMetal1 over the whole block, so the chip may route across it on TopMetal2
alone.

The obstruction covers the pins too. The hand-over check places the
abstract in a test floorplan 50.4 um larger on every side and routes one net
from every signal pin to a pin on the test die's edge with the project's
router and the kit's rules. Every one of the 201 nets connected, with no
router marker and no test wire inside the block's outline except on a pin,
so the abstract is handed over without openings. An abstract with an opening
at each pin, the pin grown by 0.21 um on its own layer, is made and checked
in every hand-over run all the same: no shape of another net in the final
DEF lies within an opening grown by the spacing again, and it routes
cleanly too. A chip whose router does not reach a pin under the obstruction
can ask for it. The abstract's pins and power pins equal the final DEF's,
layer by layer, and the 125 MHz part's abstract is the 115 MHz part's.

The block draws no shape on TopMetal2 or TopVia2. The project's TopMetal2
check (``checks/top_metal2.py``) found none in the GDS of the release 2.7 run
and no violation of the kit's TM2.bR. Under that rule TopMetal2 lines
must be 5 um apart where one is wider than 5 um and they run side by side for
over 50 um. The chip's TopMetal2 straps and rings over the block must keep it.

Test
====

Scan chains
-----------

Scan uses 17 chains, which never cross a clock domain. Chains 0 to 11 hold the
core flip-flops, 12 to 15 lanes 0 to 3, and 16 the ring. ``scan_in`` enters on
the west edge and ``scan_out`` leaves on the east edge. In functional mode a
chain end still follows its first or last flip-flop, so each ``scan_in`` and
``scan_out`` bit is timed on its chain's functional clock. Both parts have the
same chains in the same order. On the 125 MHz part the ten ``RANGE_SCALE``
flip-flops whose reset value differs hold the complement of the 115 MHz
part's bit for the same register value, so scan patterns for it are made from its own
netlist.

.. include:: integration/chains.rst

The table was generated by ``flow/integration_tables.py`` from the chain list
that the layout's stitching stage wrote for the release 2.7 run. The scan
shift check of that run shifted every chain through the final netlist, each
giving its bits out after exactly its length.

Shift mode
----------

The settings of shift mode are given in the following table.

=====================  =============================================================
Input or function      Shift mode
=====================  =============================================================
``test_mode``          1, held for the whole test
``scan_en``            1, held for the whole shift
``test_clk``           40 ns (25 MHz), clocks every register through the clock muxes
Functional clocks      deselected by the clock muxes
Reset ports            followed directly, without synchronizer, so every reset port
                       must be high while the chains shift
Clock gates            open through their test enables
SRAMs                  disabled while ``scan_en`` is high, BIST ports tied off
Port timing            10 ns input and output delay against the test clock's mean
                       arrival
=====================  =============================================================

Shift and capture are constrained and signed off, each with its own
constraints in the hand-over folder (``wfp_shift.sdc`` and ``wfp_capture.sdc``).

Capture
-------

A stuck-at pattern loads the chains with ``scan_en`` high, lowers ``scan_en``,
gives one capture edge of ``test_clk``, raises ``scan_en`` and unloads the
chains, and the unload can be the next pattern's load. The settings of the
capture cycle are given in the following table.

=====================  =============================================================
Input or function      Capture
=====================  =============================================================
``test_mode``          1, held for the whole test
``scan_en``            0 for the capture edge, moved only in the window below
``test_clk``           one rising edge, at least 40 ns after the last load edge and
                       at least 40 ns before the first unload edge
Functional clocks      deselected by the clock muxes
Reset ports            held high, because a port at 0 resets its domain at once
Clock gates            on their functional enables, from the loaded state
SRAMs                  on their functional controls, so each macro can make one
                       read or write of a word in the capture cycle
Port timing            10 ns input and output delay against the test clock's mean
                       arrival, ``scan_en`` included
=====================  =============================================================

The block's capture constraints time ``scan_en`` like the other test inputs,
launched by a rising edge of ``test_clk`` and caught by the next, at every scan
flip-flop, clock gate and SRAM enable, with an input delay of 0 to 10 ns
against the test clock's mean arrival M at the block's registers. M is
2.268 ns at the slow corner and 0.993 ns at the fast corner (table below), so
the tester must change ``scan_en`` between 2.27 ns and 10.99 ns after a rising
edge of ``test_clk`` at its pin. It falls after the last load edge and rises
after the capture edge, both while ``test_clk`` is high. A tester that holds
``test_clk`` low for longer before the capture edge or before the first unload
edge may move ``scan_en`` later, no earlier than 2.27 ns after the previous
rising edge and at least 30 ns before the next. The other inputs take the
pattern's values in the same window. The specification derives these figures
in its section Scan capture.

Every register captures its functional data input, and a register behind a
clock gate only where the gate's functional enable, computed from the loaded
registers and the applied inputs, is 1. The read data registers at the nine
SRAM macros capture the macro's output, which depends on the macro's last read
(a write leaves it unchanged) and on contents that the chains do not load. A pattern generator must therefore mask them in every pattern that
loads their wrapper's ``read_issued`` at 1 (185 flip-flops in all). The
specification's section Scan capture lists the registers to mask and what each
kind of register captures. As for shift, patterns for the 125 MHz part must be
made from its own netlist.

The test clock's insertion, its mean arrival at the registers on port paths
and its arrival spread over every register and macro clock pin, in shift and
capture at the slow and fast corners, are given in the following table. They
are the clock tree check's on the release 2.7 run's layout.

.. include:: plan/capture_clock.rst

No pattern generator was run on the block, and no fault coverage was measured.

Known weaknesses
================

The design review keeps every fault found in the plan and the design. The
faults that the chip can see at the block's ports are given in the following
table, with their severity in the design review and what the chip must do. The
row on ring reads is a limit of the interface description, section Clocks, and
has no severity.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Weakness
     - Severity
     - What the chip must do
   * - A next marker that lane 2 or 3 sends too early waits at the head of its
       FIFO until lanes 0 and 1 have finished their shot, so the words behind
       it overflow the FIFO and shots are dropped.
     - low
     - Send each lane's next marker at least 560 words after the previous one.
   * - A lost lane 3 marker leaves that shot's four header words unguarded,
       and a header word with bit 12 set (a negative scan angle) is then taken
       for a marker. A lane 3 marker that falls inside the current shot, from
       a transmit shot sent short, is taken for a corrupted sample and lost in
       this way.
     - medium
     - Keep the transmit lane's marker intact and send whole transmit shots,
       because the block cannot tell such a header word from a marker.
   * - A lane 3 reset during the header skip that follows a drop inside the
       transmit header ends the skip, so a header word that lane 3 sends
       after the reset, following a gap, is unguarded (release 2.1; release
       2.0 left every drop inside the header unguarded).
     - low
     - Reset lane 3 only between shots, or send its shots without gaps.
   * - A marker 14 words late or more (13 at 125 MHz) costs its shot, and
       one 28 words late or more (26 at 125 MHz) costs a second count, since
       its own window expires (interface description, section Alignment and
       skew).
     - low
     - Keep lane skew within the 8 words that the block absorbs.
   * - A shot that one lane sends short puts its next marker inside the
       current shot, which costs the following shot as well.
     - low
     - Send every shot whole on every lane.
   * - A pop at a FIFO fill of 21 can meet a word being overwritten, if one
       lane has stalled for about 7 words and a pointer synchronizer resolves
       late.
     - low
     - Keep gaps inside a shot short, well under 7 words on any lane.
   * - A ring read is done only if the core answers it within about 2 ring
       cycles, which needs a core clock above about 65 MHz. A slower core
       clock can leave reads not done.
     -
     - Run ``core_clk`` at its 115 or 125 MHz while the ring reads registers.
   * - A read cut short by a frame flag after its byte 3 can return the data
       of a later access.
     - low
     - Send every ring frame whole, 8 bytes.
   * - The request and acknowledge toggles of the register crossing have no
       reset, so they start unknown at power-up.
     - medium
     - Assert ``core_rst_n`` and ``ring_rst_n`` together at power-up.
   * - A core reset can overtake a write that the ring then reports done, and
       the register ends at its reset value.
     - low
     - Take a write reported done around a core reset as lost, and write the
       registers again after the reset.
   * - A surface taken from the surface model carries no scan-angle
       correction, about 0.6% of the range per bin at 25 degrees.
     - low
     - Allow for that error in records with bit 6 set (surface from the
       model).

Not checked
===========

Since release 2.5 the timing views are checked against flat timing, the
abstract's pins are reached by the project's router in a test floorplan, and
the chip's straps are joined at every feed point there (sections Timing views
and Power). The following were not checked for the chip:

- pin access with a router other than the project's, which takes a wire onto
  a pin that the abstract's own obstruction covers,
- the views between the three points of the check, where only the
  interpolation bound of their tables speaks for them, and at loads above
  1.2 pF or transitions above 2.496 ns, beyond their tables,
- the views' arcs against the crossing bounds inside the block, which the
  view writer leaves out because they end on register pins. No port's path
  ends under them, and the check found every port's arcs within its
  tolerance of flat timing without them (section Timing views),
- the drop of the chip grid down to the feed points, and chip straps outside
  the block's outline, which the test floorplan does not draw,
- TM2.bR with the kit's own DRC deck on the test straps, which the check
  measures itself,
- scan patterns from a pattern generator, and their fault coverage.

Generated tables
================

The pin order is generated by ``flow/pin_table.py`` from the final DEF. The
clock and scan chain tables are generated from the hand-off views and the chain
list of the layout, and must be generated again whenever the layout is rebuilt:

::

   python3 flow/integration_tables.py clocks \
       --slow build/layout/handoff/wfp_slow_1p08V_125C.lib \
       --typical build/layout/handoff/wfp_typ_1p20V_25C.lib \
       --fast build/layout/handoff/wfp_fast_1p32V_m40C.lib \
       -o doc/integration/clocks.rst
   python3 flow/integration_tables.py chains \
       --chains build/layout/scan_chains.txt -o doc/integration/chains.rst
   python3 flow/integration_tables.py test_clock \
       --log build/checks/wfp125/clock_tree.log -o doc/plan/capture_clock.rst
   python3 flow/integration_tables.py views \
       --report build/layout/handoff/view_check.rpt --name "115 MHz" \
       --report build/part125/layout/handoff/view_check.rpt --name "125 MHz" \
       -o doc/integration/views.rst
   python3 flow/integration_tables.py resets \
       --report build/layout/handoff/view_exceptions.rpt -o doc/integration/resets.rst

The generator fails if a view lacks one of the six functional clocks or their
clock-tree arcs, if a view is not at its corner's voltage and temperature, if
the chain list does not match the chains of the flow's settings, or if the
clock tree check's log holds no passing verdict or not all four test clock
rows. It also fails if a view check report holds no passing verdict, unless
``--failing`` is given, or if
it lacks an arc kind at a corner, or if the exception table lacks a reset pin at a
corner.
