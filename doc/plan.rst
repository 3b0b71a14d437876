####################################
wfp waveform separator specification
####################################

.. sectnum::

Design
======

The ``wfp`` block is the waveform separator of a green and infrared airborne
bathymetric lidar. It receives four digitizer lanes on its south edge, finds the
water surface and the bottom echo of every shot, and sends one 64-bit depth
record per shot to the point-record formatter on its north edge. The block is
implemented once per chip in IHP SG13G2, flat, with nine single-port SRAM
macros. One layout serves a 115 MHz and a 125 MHz core clock (section Speed
grades). Release 2.3 gives the 125 MHz part metal layers of its own, in which
only the reset value of ``RANGE_SCALE`` differs (section The 125 MHz part).

A shot passes four stages. Every buffer between two stages is doubled, so that
one shot is written while the previous one is read. The stages and their cycle
counts, in core cycles, are given in the following table.

=========  =============================================  ==========================================
Stage      Units                                          Core cycles per shot
=========  =============================================  ==========================================
Receive    ``lane_fifo`` x4, ``lane_deskew``,             about 590 (513 lane words at 100 MHz)
           ``shot_writer``
Filter     ``deconv`` with ``mac_column`` x N,            48 x ceil(512 / N) plus overhead, given
           ``surface_finder``                             in the section Deconvolution
Fit        ``echo_fitter``                                up to six sweeps, given in the section
                                                          Echo fitter
Depth      ``depth_unit``, ``shot_sequencer``,            the depth unit's fixed schedule, given
           ``record_out``                                 in the section Depth unit
=========  =============================================  ==========================================

The fitter sets the throughput. The specification's rate of one shot every
3,300 core cycles (34.8 kHz) is sustained with the margin given in the section
Control. A shot that arrives while no input buffer is free is dropped and
counted, and the count is reported in the next record.

The register ring (``ring_station`` on the ring clock, ``reg_bank`` on the core
clock) loads the deconvolution kernel, the attitude and the thresholds, and reads
the status.

Clocks and modes
================

The block has seven clock inputs. Every clock except ``test_clk`` passes a
``clock_mux`` at its entry, which selects the test clock while ``test_mode`` is
high. The lane and ring muxes take their test input from the core clock tree
after its mux, so that in shift and capture every register is clocked from one
tree. The clocks are listed in the following table.

==============================  ===========  ======================  ==========  ====================================
Clock                           Period (ns)  Setup uncertainty (ns)  Enters      Sinks
==============================  ===========  ======================  ==========  ====================================
``core_clk``                    8.0, 8.695   0.26                    west edge   core logic and all nine macros
``lane_clk0`` to ``lane_clk3``  9.998        0.30                    south edge  write side of one lane FIFO each
``ring_clk``                    40.0         0.80                    west edge   ring station
``test_clk``                    40.0         0.80                    west edge   every register and all nine macros
                                                                                 in shift and capture
==============================  ===========  ======================  ==========  ====================================

The core clock is the digitizer's 1.84 GS/s divided by 16. Each lane clock is
recovered by its link's deserializer and may differ from 100 MHz by 200 ppm, so
its period is taken as 9.998 ns. The hold uncertainty is 0.05 ns on every clock.
The lane, ring and core clocks are mutually asynchronous.

The three modes are given in the following table.

=========  ===============  ============  ===========================================================
Mode       ``test_mode``    ``scan_en``   Behaviour
=========  ===============  ============  ===========================================================
func       0                0             normal operation
shift      1                1             every register on ``test_clk`` at 25 MHz, every clock gate
                                          open through its test enable, memories disabled
capture    1                0             one ``test_clk`` edge between a load and an unload, every
                                          register from its data input, every clock gate on its
                                          functional enable, memories on their functional controls
                                          (section Scan capture)
=========  ===============  ============  ===========================================================

Resets
======

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously and released through a ``reset_sync`` on its own clock, two clock
edges after the port rises. In ``test_mode`` the output of every ``reset_sync``
follows its port directly, so that scan controls every reset.

Logic inside a domain is reset by that domain's port alone, with one exception.
The lane end of each FIFO is also held in reset by the core reset, and its write
pointer is cleared by the core reset alone, so that a lane reset never moves the
pointer that the core reads. A reset of one domain
never changes, asynchronously, a flip-flop that logic of another domain reads
while that domain runs. Data held across a crossing is therefore not reset. A
domain learns that another domain is in reset only through a two-flop
synchronizer, blocks the crossing and clears its own end synchronously. The
effect of each reset on its own, its minimum length and the first cycle in which
its port accepts a transfer again are given in the sections of the units. The
flip-flop groups that each reset clears are collected in the reset table of the
interface description.

Clock-domain crossings
======================

Every crossing uses one of three structures, listed in the following table.

=============  ============  =============================  ===============================
From           To            Signals                        Structure
=============  ============  =============================  ===============================
``lane_clkN``  ``core_clk``  write pointer, 6 bits          Gray code, ``sync_2ff`` per bit
``lane_clkN``  ``core_clk``  FIFO words                     held, qualified by the
                                                            synchronized write pointer
``ring_clk``   ``core_clk``  request toggle, write flag,    toggle through ``sync_2ff``,
                             address, data                  the rest held
``core_clk``   ``ring_clk``  acknowledge toggle, read data  toggle through ``sync_2ff``,
                                                            the rest held
reset ports    every domain  resets and reset indications   ``reset_sync``, ``sync_2ff``
=============  ============  =============================  ===============================

No clock groups are declared. Every crossing is bounded in the constraints by a
maximum delay of at most 6.0 ns that ignores clock latency, with its hold check
removed, written from and to pins so that it holds in both modes. The layout flow
holds the Gray buses tighter, to about 1.0 ns, so that the arrival spread across
the bits of each bus stays under the specification's 1.0 ns. The synchronizer
depth is two, which the lane latency budget needs.

Memories
========

All nine memories are IHP single-port macros behind wrappers. The wrapper ties
the BIST pins off and ``A_DLY`` high, disables the macro while ``scan_en`` is high,
and registers the read data in flip-flops placed at the macro's pins, so read data
appears two cycles after the request. The memories are listed in the following
table.

==============================  ===================================  ====================================  ==================  ==================
Instance                        Macro                                Content                               Writer              Reader
==============================  ===================================  ====================================  ==================  ==================
``u_raw_g0_0``, ``u_raw_g0_1``  ``RM_IHPSG13_1P_512x16_c2_bm_bist``  green shallow samples, ping and pong  ``shot_writer``     ``deconv``
``u_raw_g1_0``, ``u_raw_g1_1``  ``RM_IHPSG13_1P_512x16_c2_bm_bist``  green deep samples, ping and pong     ``shot_writer``     ``deconv``
``u_irtx_0``, ``u_irtx_1``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  infrared (15:0) and transmit (31:16)  ``shot_writer``     ``surface_finder``
``u_dcv_0``, ``u_dcv_1``        ``RM_IHPSG13_1P_512x32_c2_bm_bist``  deconvolved shallow (15:0) and        ``deconv``          ``echo_fitter``
                                                                     deep (31:16)
``u_surf``                      ``RM_IHPSG13_1P_512x32_c2_bm_bist``  surface model, 128 bins x 4 lines     ``surface_finder``  ``surface_finder``
==============================  ===================================  ====================================  ==================  ==================

Each macro has one writer and one reader, which never own it in the same shot, so
the requests of the two are combined by an OR and no arbitration is needed. The
input buffer set p is the raw pair of index p and ``u_irtx_p``. It is released
when both ``deconv`` and ``surface_finder`` have finished with it.

.. include:: plan/receive.rst

.. include:: plan/deconv.rst

.. include:: plan/surface.rst

.. include:: plan/fitter.rst

.. include:: plan/depth.rst

.. include:: plan/control.rst

.. include:: plan/floorplan.rst

Clock trees
===========

The core clock enters at mid-height on the west edge and must reach about
8,000 flip-flops and all nine macros over the whole length of the strip, through
the narrow channel between the macro rows. Its tree is built in two parts. A
trunk of placed buffers runs from the pin to the middle of the block and splits
as a balanced binary tree into eight taps, one for every eighth of the length.
The trunk uses Metal5 and TopMetal1 at double width and spacing, and crosses the
macros where it must. Each tap drives a tree that the tool builds for its slice,
with at most eight loads on a buffer, because the cell library's fanout limit
of 8 binds the clock too. The slices hold from about 300 to 1,700 sinks, so
their trees differ in depth, and buffers ahead of the early taps bring each
slice's mean arrival to the latest one's.

A memory read needs the macro's clock pin no later than the clock pins of its
capture registers (section Speed grades), and the tree builder clocks the
macros early. Each macro pin is then delayed by whole buffers up to the
earliest register's arrival, so the macros are the earliest sinks but add no
skew of their own. The latest sinks are the registers behind clock gates, the
read-data capture registers among them, which the read gains from.

The budgets at the slow corner, for the layout at 8.0 ns, are given in the
following table. Skew is the spread of the late arrivals over every sink, the
macro clock pins included.

=========================  ===============  =================  ==================
Part                       Insertion (ns)   Skew budget (ns)   Limit (ns)
=========================  ===============  =================  ==================
Clock mux                  0.25
Trunk to the taps          1.40             0.15
Tree below a tap           0.70             0.20
Clock gate branches        0.20 more        0.15
Total                      2.55             0.50               2.7 and 0.6
=========================  ===============  =================  ==================

The skew budget of 0.50 ns leaves 0.10 ns under the limit. The figures
measured on the release layout are given in the run record "Release 2.0".

Each lane clock has a small tree inside the lane fence, and the ring clock one at
the west end. The test inputs of the lane and ring clock muxes are taken from
points of the core tree after its mux, chosen so that in shift mode every
register is clocked within 1.2 ns of the mean arrival. Sign-off holds the
registers on port paths within 3% of the period or 0.5 ns, whichever is larger,
of their clock's mean arrival when macros are present (0.5 ns on the core and
lane clocks, 1.2 ns on the ring and test clocks). ``scan_en`` gets a buffer tree.

.. include:: plan/gating.rst

Timing budgets
==============

Memory read path
----------------

The memory read path binds the core clock. The slow-corner clock-to-output of
the macros is given in the following table, with the time left for the wire to
the capture flip-flop and the clock skew between the macro and that flip-flop
at both grades. The time left is the period less the clock-to-output with a 5%
derate, the setup of the scan capture flip-flop (0.37 ns, which holds a scan
multiplexer ahead of its data input) and the setup uncertainty of 0.26 ns.

===================================  ========================  ==========  ==========
Macro                                Clock-to-output (ns)      8.695 ns    8.0 ns
===================================  ========================  ==========  ==========
``RM_IHPSG13_1P_512x16_c2_bm_bist``  6.25 to 6.56              1.18        0.48
``RM_IHPSG13_1P_256x32_c2_bm_bist``  5.13 to 5.44              2.35        1.66
``RM_IHPSG13_1P_512x32_c2_bm_bist``  6.38 to 6.69              1.04        0.35
===================================  ========================  ==========  ==========

The wrappers therefore register the read data in flip-flops placed at the
macro's pins, and nothing else is done in that cycle.

Lane latency and synchronizers
------------------------------

The lane latency is derived in the section Lane receive against the
specification's limit, and the synchronizer depth of two that it allows gives
the MTBF stated there.

Size
----

The planned size of the block is about 49,000 synthesized cells and 57,000
placed instances, with the nine SRAM macros in addition. These are the figures
of the frozen RTL at 8 MAC columns, which is neither padded nor cut to reach
another figure, and they lie below the specification's limit of 66,000 cells.
The first estimate was about 33,000 placed instances. It was made before the RTL
was written, from a budget of 31,300 cells by unit at 12 MAC columns, with about
10% added for clock-tree and repair buffers.

The first synthesis of the complete RTL at the slow corner (run record Synthesis
of the whole block) gave the cell counts in the following table for each allowed
number of MAC columns, on one state of the RTL with the parameter overridden.
The figures exclude scan, clock-tree and repair cells.

===========  ========  ===========  ======================
Columns      Cells     Registers    Area with macros (um²)
===========  ========  ===========  ======================
8            48,837    7,890        1,287,674
12           53,335    8,307        1,347,608
16           58,233    8,723        1,410,605
===========  ========  ===========  ======================

A MAC column costs about 1,170 cells, so every allowed value lies above the
first estimate, and ``MAC_COLUMNS`` is set to 8, which comes nearest. The
deconvolution then still ends within the fitter's longest shot, as the section
Deconvolution shows.

The tables below count the netlist and the final layout of the run record
Release 1.0 (``make signoff`` from a clean checkout of commit ``839df44``). The netlist is flat. Every
register, clock gate, clock mux and macro keeps the instance path of its unit,
and is counted with that unit. The combinational cells, which synthesis numbers,
are each counted with the unit whose named cells their output reaches through
the fewest cells, and where two units are equally near, with the one that has
more loads there. Logic between two units is therefore counted with the unit
that registers its result, and cells whose outputs reach only the ports form a
row of their own. In every part of the budget these counts agree within 7% with
the build that kept the units as modules in the run record Synthesis of the
whole block, which was made on an earlier state of the RTL.

.. include:: plan/size.rst

Three units account for most of the excess over the budget.

The echo fitter takes nearly three times its budget. It runs two identical
datapaths, one for each green channel, and each of them is a complete
least-squares solver. A datapath contains a 17 x 29-bit multiplier built from
two partial products and three radix-4 dividers, each of which subtracts the
divisor, its double and its triple from the partial remainder in one cycle, up
to 38 bits wide for the slope. It also forms a 9 x 12-bit product of time and
logarithm for every sample, and holds the logarithm and exponential tables with
the exponential's shifter, five accumulators of up to 29 bits with their
snapshot copies, and a delay line of 15 logarithms.

The register bank with the ring station takes more than twice its budget. The
bank keeps the 24-tap kernel twice in flip-flops, as the shadow that the ring
writes and as the committed copy that drives the MAC array, so 768 of its
flip-flops hold kernel taps. The library's flip-flop has no enable, so every
register bit has its own hold multiplexer, and the read path selects one of the
24 kernel shadows or another register onto 32 bits.

The depth unit takes 1.7 times its budget. Its CORDIC has 20-bit x and y and an
18-bit z, and its shifts by the iteration index need two 20-bit barrel shifters.
The unit also contains an 18 x 18-bit signed multiplier and a 17-step restoring
square root, and keeps the intermediate values of its fixed schedule (cos alpha,
sin alpha, sin theta, the reciprocal of the index, the slant range and others)
in 18-bit registers.

The sequencer, record FIFO and memory registers also exceed their budget,
because the sequencer keeps each shot's descriptor for every buffer set in
flip-flops and the record FIFO holds four 64-bit records. The lane receive and
the surface finder lie within a quarter of their budgets, and the MAC array lies
below its budget at 8 columns.

The layout keeps about 47,400 of the synthesized cells and adds about 9,500,
mostly repair buffers and remapped gates, tie cells placed beside their loads,
the clock tree with its trunk, and hold buffers. About 1,700 synthesized cells,
most of them buffers and inverters, are removed by repair. Scan adds no cell,
because every flip-flop is swapped in place for its scan twin and each chain
ends on the buffer that synthesis put at its scan-out port. Antenna repair added
no diode in this layout.

The tables are regenerated from a build of ``make signoff`` by the following
command. It fails when a cell falls in no unit, when a unit matches no cell,
when a placed instance is of no known kind, and when its count of placed
instances differs from the layout summary.

::

   python3 flow/size_table.py --netlist build/synth/wfp.v \
     --def build/layout/final/wfp.def \
     --summary build/layout/reports/final_summary.rpt --output doc/plan/size.rst

Speed grades
============

The block is built as one layout that serves two digitizers. The core clock is
the digitizer's sample clock divided by 16, so a 1.84 GS/s digitizer gives the
115 MHz grade and a 2.0 GS/s digitizer the 125 MHz grade. The layout is closed
at 8.0 ns and signed off under both grades' limits. The lane, ring and test
clocks, every uncertainty, the port delays in ns, the clock tree, Gray-bus,
latency and IR targets, the outline and the pin order are the same at both
grades, and so is the function. The depth unit's range of one sample is the
``RANGE_SCALE`` register, reset to the 1.84 GS/s value (85,423), which a chip
of the 125 MHz grade sets to 78,589 after every core reset, so that the depth
and offset fields are true at both grades. In release 2.0 the scale was a
constant of the 1.84 GS/s value. The 125 MHz part of release 2.3 resets the
register to 78,589 and needs no such write (section The 125 MHz part). The grades are given in the following table.

=====  ===========  ==============  ======================  ================================
Grade  Period (ns)  Digitizer       Functional constraints  Sign-off configuration
=====  ===========  ==============  ======================  ================================
115    8.695        1.84 GS/s / 16  ``grade115_func.sdc``   ``signoff/wfp.toml``
125    8.0          2.0 GS/s / 16   ``grade125_func.sdc``   ``signoff/wfp125.toml``
=====  ===========  ==============  ======================  ================================

Each grade's file sets the core period, and the common functional constraints
are read after it. Sign-off names both files for the functional mode in that
order, so its record holds the hash of each. The shift and capture modes are
common to both grades. The layout is built with
``GRADE=125``, the default.

Cycle counts and throughput
---------------------------

No pipeline changes with the grade, so every cycle count of the earlier
sections holds at both grades. A fitter sweep is at most 540 cycles and a shot
at most 3,223 cycles (section Control). The shot rates are given in the
following table, for the bench's sustained workload of six-sweep shots (3,178
cycles a shot) and for the limit of 3,300 cycles.

=====  ========================  ==============================
Grade  Workload, 3,178 cycles    Limit, 3,300 cycles
=====  ========================  ==============================
115    36.2 kHz (27.6 us)        34.8 kHz (28.7 us)
125    39.3 kHz (25.4 us)        37.9 kHz (26.4 us)
=====  ========================  ==============================

The figures in ns of the lane receive and control sections change with the
core period as given in the following table. Each still meets its requirement
at 8.0 ns.

==========================================  ===============  ===============  ==================
Figure                                      115 MHz          125 MHz          Requirement
==========================================  ===============  ===============  ==================
Lane latency, a lane and 5 core cycles      53.5 ns          50.0 ns          10 core cycles
Marker window, 15 core cycles               130.4 ns         120.0 ns
Skew always absorbed                        12 words         11 words         8 words
Skew always dropped                         14 words         13 words
Overflow span, two core periods and terms   24.74 ns         23.35 ns         under 29.994 ns
Lane reset of 5 lane cycles (50 ns)         5 core cycles    6 core cycles    3 core cycles
Receive stage, 513 lane words               about 590        about 641
Flush after a window expiry, 16 cycles      about 27 words   about 25 words
Core reset, 14 core, 3 ring cycles          122 ns           120 ns           3 ring cycles
Synchronizer resolution time                7.3 ns           6.64 ns
MTBF of the four buses, tau = 150 ps        4.7 million y    about 50,000 y
==========================================  ===============  ===============  ==================

A marker that arrives 26 words after the first one of an expired window is
thus discarded with its shot at 8.695 ns, but opens a new window at 8.0 ns,
which expires in turn, so that lost shot is counted twice. The block must
absorb 8 words of skew, so both outcomes lie outside its requirement, and the
interface description gives each grade's outcome. The testbench's shortest
core reset is the longer of 14 core cycles and 3 ring cycles (120 ns), which
the interface description asks for at both grades. The ring
handshake is counted in core cycles inside the ring's cycle, and a faster core
only shortens it (section Control). Scan shift runs on the test clock in both
grades.

Budgets at 8.0 ns
-----------------

The budgets at the slow corner at 8.0 ns are given in the following table. A
memory read is the macro's clock-to-output with the 5% derate, the setup of the
scan capture flip-flop (0.35 to 0.37 ns) and the setup uncertainty of 0.26 ns,
as in section Memory read path. What is left covers the wire to the capture
flip-flop and the clock skew from the macro to that flip-flop. Port budgets
count from the core clock's mean arrival M at the registers on port paths, as
the constraints take them, so a launch or capture register clocked later than
M by d has d less or more time.

==============================  ==========================================  =======================
Path                            Budget at 8.0 ns                            At 8.695 ns
==============================  ==========================================  =======================
512x32 read                     8.0 - 6.69 x 1.05 - 0.37 - 0.26 = 0.35 ns   1.04 ns
512x16 read                     8.0 - 6.56 x 1.05 - 0.37 - 0.26 = 0.48 ns   1.18 ns
256x32 read                     8.0 - 5.44 x 1.05 - 0.37 - 0.26 = 1.66 ns   2.35 ns
Record outputs                  8.0 - 4.3 - 0.26 = 3.44 ns from M for       4.14 ns
                                clock-to-output, multiplexer and wire
``rec_ready``                   8.0 - 4.3 - 0.26 - 0.35 = 3.09 ns from M    3.79 ns
                                for wire and logic
Memory inputs, setup            8.0 - 0.26 - 0.85 = 6.89 ns for address,    7.59 ns
                                data and enables (macro setup at most
                                0.85 ns at the slow corner)
Memory inputs, hold (fast)      the macro's hold after its own clock pin    the same
                                (up to 1.38 ns at the slow corner), which
                                its early clock eases
Reset recovery, core            8.0 - 0.26 - 0.39 = 7.35 ns from the        8.05 ns
                                synchronizer's second stage
Ring ports                      40.0 - 18.0 - 0.80 = 21.2 ns on each side   the same
Lane ports                      9.998 - 4.0 - 0.30 = 5.7 ns on each side    the same
==============================  ==========================================  =======================

The 512x32 read leaves 0.35 ns at the table's slowest clock-to-output, about
as much as the wire and buffer to the capture flip-flop take (0.26 ns in the
first layout at 8.0 ns, run record "Release 1.1 RTL at 8.0 ns"). The read
therefore needs a macro clock pin that is no later than its capture
flip-flops' clock pins (section Clock trees), and the capture flip-flops
placed at the macro's pins. The record outputs leave the record FIFO through
its 4:1 read multiplexer, ``rec_data = entry[read_pointer]``, which is placed
at the north pins. With a clock-to-output of 0.45 ns and the read pointer
clocked near M, 3.44 ns leaves about 3 ns for the multiplexer and its wire.
The scan ports in the functional mode follow the budget of their chain's
domain, as the constraints give it.

The core clock tree keeps its limits of 2.7 ns insertion and 0.6 ns skew at
both grades, since the limits are in ns. Its budget at 8.0 ns is given in
section Clock trees.

.. include:: plan/part125.rst

.. include:: plan/capture.rst

RTL freeze
==========

The RTL is frozen at the commit that declares the fitter's delay line with a
descending range, the last change that the full sign-off runs called for. The
outline is fixed with it at a die of 3,048.96 x 771.12 um (2,351,114 um²) and a
core of 3,039.36 x 763.56 um, at 52.0% utilization by the definition of the
floorplan section. From here on an RTL change needs a reason from a report, a
review or a failing test, and is recorded in the design review.
