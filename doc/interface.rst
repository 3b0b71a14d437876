##########################
wfp interface description
##########################

.. sectnum::

Design
======

The ``wfp`` block separates the water surface and the bottom echo in the
waveforms of a green and infrared airborne bathymetric lidar. Four digitizer
lanes enter on the south edge, each on its own clock. One 64-bit record per
accepted shot leaves on the north edge with a valid/ready handshake on the core
clock. A register ring passes through the block from west to east and reaches
the configuration and status registers.

The behaviour described here is that of the RTL as seen from outside. The
internal design is specified in the plan. The block is made as two parts,
which differ only in the reset value of ``RANGE_SCALE`` (section Register
map). Both parts are of release 2.7.

Ports
=====

Port list
---------

Every port is sampled or launched on the rising edge of the clock listed with
it. The edge column gives the side of the die, and the budget is the external
delay that the constraints assume. The ports are given in the following table.

==================  ===  =====  ==========  =====  ==========================================
Port                Dir  Width  Clock       Edge   Budget
==================  ===  =====  ==========  =====  ==========================================
``lane_clkN``       in   1      own         south  100 MHz, +/-200 ppm
``lane_rst_nN``     in   1      async       south  6.0 ns to the reset synchronizer
``lane_dataN``      in   16     lane_clkN   south  input 4.0 ns
``lane_validN``     in   1      lane_clkN   south  input 4.0 ns
``rec_data``        out  64     core_clk    north  output 4.3 ns
``rec_valid``       out  1      core_clk    north  output 4.3 ns
``rec_ready``       in   1      core_clk    north  input 4.3 ns
``ring_clk``        in   1      own         west   25 MHz
``ring_rst_n``      in   1      async       west   6.0 ns to the reset synchronizer
``ring_in_data``    in   8      ring_clk    west   input 18 ns
``ring_in_frame``   in   1      ring_clk    west   input 18 ns
``ring_out_data``   out  8      ring_clk    east   output 18 ns
``ring_out_frame``  out  1      ring_clk    east   output 18 ns
``core_clk``        in   1      own         west   125 or 115 MHz (8.0 or 8.695 ns)
``core_rst_n``      in   1      async       west   6.0 ns to the reset synchronizer
``test_clk``        in   1      own         west   25 MHz, shift and capture only
``test_mode``       in   1      static      west   0 in functional mode
``scan_en``         in   1      test_clk    west   0 in functional mode, 10 ns in capture
``scan_in``         in   17     see below   west   as its chain's domain, 10 ns in test
``scan_out``        out  17     see below   east   as its chain's domain, 10 ns in test
==================  ===  =====  ==========  =====  ==========================================

N is the lane number, 0 to 3. The lanes are placed on the south edge from west to
east in lane order, each group holding its data, valid, clock and reset pins.
Every input is driven by an ``sg13g2_buf_4`` and every output sees 20 fF. In
shift and capture every timed port is held to 10 ns against ``test_clk``.

In functional mode a scan chain end still follows its first or last flip-flop,
so each ``scan_in`` and ``scan_out`` bit is timed on the clock of its chain's
domain with that domain's budget. The chains and their functional budgets are
given in the following table.

===========  ====================  ================
Chains       Clock in func mode    Budget (ns)
===========  ====================  ================
0 to 11      ``core_clk``          4.3
12 to 15     ``lane_clk0`` to 3    4.0
16           ``ring_clk``          18
===========  ====================  ================

Parameters
----------

The top level has the parameters given in the following table.

================  =======  ===================================================
Parameter         Default  Meaning
================  =======  ===================================================
``STATION``       0x01     station number that the ring frames address
``MAC_COLUMNS``   8        columns of the deconvolution array, 8 to 16
================  =======  ===================================================

``MAC_COLUMNS`` changes only the cycle count of the deconvolution, which stays
inside the fit time, so nothing at the ports depends on it.

Clocks
------

The four lane clocks, the ring clock and the core clock are mutually
asynchronous. The register crossing needs a core clock above about 65 MHz for
the ring timing of the register ring section to hold. The lane clocks may stop
while their lane is in reset.

Lanes
=====

Lane words
----------

A lane word is taken on every rising edge of its lane clock at which
``lane_validN`` is high. The fields of a word are given in the following table.

=====  ========  ==================================================================
Bits   Field     Use
=====  ========  ==================================================================
11:0   sample    12-bit unsigned sample
12     marker    1 on the first word of a shot, 0 on every other word
15:13  flags     stored on lane 3 only, ignored on lanes 0 to 2
=====  ========  ==================================================================

Shots
-----

Each lane sends one shot per laser shot, starting with its marker word. The word
index counts from 0 at the marker. The shot of each lane is given in the
following table.

====  ==============  =====  =============================================================
Lane  Content         Words  Words after the marker
====  ==============  =====  =============================================================
0     green shallow   513    samples 0 to 511
1     green deep      513    samples 0 to 511
2     infrared        257    samples 0 to 255
3     transmit        257    header at indices 1 to 4, samples at indices 5 to 256
====  ==============  =====  =============================================================

The four header words, numbered 1 to 4 by their index, are the shot number, the
scan angle, the range gate delay and the flags. They are taken whole, so bit 12
may be set in them. Bit 0 of the flags word marks the first shot of a scan line.
The scan angle is a two's complement binary angle of 2^-16 turn per LSB, and the
range gate delay is an unsigned count of samples, 0 to 65,535.

Valid, gaps and shot spacing
----------------------------

The lanes have no flow control, and the block never stalls a lane. Within a shot
the words normally follow on consecutive lane cycles. A cycle with
``lane_validN`` low is a gap, which only delays the shot inside the block. A gap
becomes a drop when another lane runs more than about 21 words ahead of the
stalled one (see the drop table below).

The next marker of a lane must not be sent sooner than 560 lane words after its
previous marker. A marker that lane 2 or 3 sends early waits at the head of its
FIFO until lanes 0 and 1 have finished their shot and the next shot is aligned,
and the words behind it can overflow the FIFO. Words that a lane sends beyond
the length of its shot, and every word between shots that is not a marker, are
discarded.

Alignment and skew
------------------

The four markers of a shot are aligned inside the block. The first marker that
is seen opens a window of 16 core cycles. If the other three markers arrive
within the window, the shot is accepted. A skew of up to 12 lane words between
the first and the last marker is always accepted, a skew of 14 words or more is
always dropped, and a skew of 13 words may go either way. These figures are
those of the 115 MHz grade. The window is counted in core cycles, so at the
125 MHz grade it is 128 ns long, and a skew of 11 words is always accepted and
one of 13 words or more is always dropped. The block must absorb 8 words at
both grades. Lane 3 header words are never taken for a marker once the lane 3
marker has been seen.

A marker later than the window is discarded, together with every other word of
its lane, for 16 more core cycles after the window expires. A marker that
arrives after that opens a window of its own, which expires in turn, since the
other lanes' next markers are a shot away. The outcome of one late marker at
each grade is given in the following table, with the lateness counted in lane
cycles from the first marker of the shot. Where the table gives two outcomes,
the phase of the lane clocks against the core clock decides.

==================  ==========================  ==========================
Marker late by      115 MHz (8.695 ns)          125 MHz (8.0 ns)
==================  ==========================  ==========================
up to 11 words      received                    received
12 words            received                    received, or one drop
13 words            received, or one drop       one drop
14 to 24 words      one drop                    one drop
25 words            one drop                    one drop, or two drops
26 words            one drop                    two drops
27 words            one drop, or two drops      two drops
28 words or more    two drops                   two drops
==================  ==========================  ==========================

One drop is counted once, with the late lane at fault. Two drops are the shot
and the late marker's own window, counted once each, the second time with the
other three lanes at fault. In every case the next shot is received. The
window takes core cycles 0 to 15 and the discard cycles 16 to 31, so a marker
that reaches its head in cycle 32 or later opens its own window. A marker 26
words late thus costs one count at 8.695 ns and two at 8.0 ns.

Drops
-----

A shot that cannot be aligned or received whole is dropped. The causes, as seen
at the ports, and the lanes reported for them are given in the following table.

==============================================  ===============================================
Cause                                           Lanes reported at fault
==============================================  ===============================================
a marker misses the 16-cycle window             every lane without its marker in the window
(lost marker, dead lane, skew of 14 words)
a word with bit 12 set inside a shot (lanes 0   the lane of that word
and 1 at indices 1 to 512, lane 2 at 1 to 256,
lane 3 at 5 to 256)
a lane FIFO holds more than 21 words            the lanes that had no word for the shot, or the
(a gap, or lanes 2 and 3 sending too early)     overflowing lanes if every lane had one
a lane reset after the shot was aligned         the lanes in reset
no free input buffer set at the markers         none for the refusal; a later alignment drop of
                                                the shot reports its lanes
==============================================  ===============================================

A dropped shot gives no record. Every lost shot is counted once, in the drop
field of the next record, which saturates at 255, and in ``drop_total`` of
``STATUS``, which saturates at 65,535. The lanes at fault set their sticky bits
in ``STATUS``. A shot that meets no free buffer set is counted at its markers,
and a later alignment drop of the same shot adds no count. Release 1.0 counts
such a shot twice. Release 1.1 is release 1.0 with this rule alone changed, by
functional ECO 1, and is signed off from commit ``b5784d3`` (the run record
"Release 1.1"). Release 2.0 has release 1.1's function. Release 2.1 also
counts a drop inside the transmit header once, as described below. The count
of each case is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - Release 2.1
     - Releases 1.1 and 2.0
     - Release 1.0
   * - a shot with no free buffer set, sent whole
     - 1
     - 1
     - 1
   * - a shot dropped by the alignment (a window expiry, or a fault in a shot
       that holds a buffer set)
     - 1
     - 1
     - 1
   * - a shot with no free buffer set that the alignment then drops (a word
       with bit 12 set, a lane FIFO overflow or a lane reset inside it)
     - 1
     - 1
     - 2
   * - as above, with the fault in the first core cycle after the markers, so
       that both events fall in one cycle
     - 1
     - 1
     - 2
   * - a shot dropped by the alignment, and the next shot meeting no free
       buffer set at markers that follow at once
     - 2, one for each shot
     - 2
     - 2
   * - a core reset during a shot with no free buffer set
     - 0, both counters are cleared and the rest of the shot is discarded
     - 0
     - 0
   * - a ring reset during such a shot
     - as without the reset
     - as without the reset
     - as without the reset
   * - either counter at its saturation value
     - 0
     - 0
     - 0
   * - a shot dropped by the alignment at word indices 1 to 4, when a transmit
       header word still to come has bit 12 set
     - 1
     - 2, with lanes 0 to 2 reported at fault the second time
     - 2, or 3 for a shot with no free buffer set

Below saturation a shot of the third case adds 1 in release 1.1 and 2 in
release 1.0, so a drop field of 253 becomes 254 and 255 and a ``drop_total`` of
65,533 becomes 65,534 and 65,535. A lane reset during a shot with no free buffer
set is the third case. The refusal of the next shot comes at least two core
cycles after the alignment drop of the shot before, so the two pulses never
fall in one cycle.

Before release 2.1 a drop inside the transmit header left the header words that
lane 3 had still to send unguarded, so a header word with bit 12 set (a shot
number with bit 12 set, or a negative scan angle) opened a window of its own,
which expired, or aligned with stray words as a shot that was never sent. In
release 2.1 a shot dropped while the next lane 3 word due is header word k
(k = 1 to 4) leaves the deskew skipping the 5 - k header words still due, so
that none of them is taken for a marker, whatever its bit 12. A flush of lane 3
(its FIFO emptied by an overflow, or a lane 3 reset) ends the skip, since the
words it would skip are gone. The numbers of header words skipped are given in
the following table.

=======================================  =====================
Next lane 3 word due at the drop         Header words skipped
=======================================  =====================
header word 1 (shot number)              4
header word 2 (scan angle)               3
header word 3 (range gate delay)         2
header word 4 (flags)                    1
a sample word (index 5 or more)          0
=======================================  =====================

A shot whose markers are at every FIFO head in the core cycle after a drop is
received into the buffer set that the drop has just freed, and gives its own
record. Before release 2.1 the writer and the sequencer could name different
sets in that cycle, and the record then came from a stale set.

After a drop every lane is flushed to its next marker. After a window expiry the
lanes at fault also discard every word, markers included, for 16 more core
cycles, so that a late marker of up to about 27 words at 8.695 ns, or 25
words at 8.0 ns, is discarded with its shot (section Alignment and skew). A single fault therefore costs one shot, and the next shot is received,
with one exception. A shot that a lane sends short, so that its next marker falls
inside the current shot, costs the following shot on that lane as well.

A lane 3 reset during the header skip ends the skip. Lane 3's words up to the
end of the reset are discarded, but a header word that lane 3 sends after it,
because of a gap in lane 3 before the reset, is unguarded as below.

A lost lane 3 marker leaves that shot's header words unguarded. A header word
with bit 12 set (a negative scan angle, for instance) can then open a window,
which expires with lanes 0 to 2 reported at fault. A lane 3 marker that falls
inside the current shot at index 5 to 256 is taken for a corrupted sample and
is lost in this way.

Latency
-------

From the lane clock edge that samples the last marker of a shot at its port to
the aligned four-lane word inside the core, the latency is at most one lane cycle
and 5 core cycles, against the specification's 10 core cycles.

Records
=======

Handshake
---------

A record is transferred on each rising ``core_clk`` edge at which ``rec_valid``
and ``rec_ready`` are both high. ``rec_valid`` does not depend on ``rec_ready``
in the same cycle. Once ``rec_valid`` is high, it and ``rec_data`` hold until the
record is transferred, and only a core reset can withdraw a record. ``rec_valid``
is low while no record is held and throughout a core reset. ``rec_data`` is not
defined while ``rec_valid`` is low.

The block holds up to four finished records in a FIFO on the port. Records leave
in the order of their shots, one for every shot that was not dropped.

Record fields
-------------

The fields of ``rec_data`` are given in the following table.

=======  ==============================================================================
Bits     Field
=======  ==============================================================================
63:48    shot number, transmit header word 1 (lane 3 index 1), taken whole
47:32    depth, unsigned, 2^-10 m, 0 when no bottom is found
31:16    horizontal offset, two's complement, 2^-10 m, 0 when no bottom is found
15:8     shots dropped since the previous record, saturating at 255
7        channel used, 0 green shallow and 1 green deep
6        surface taken from the surface model
5        no surface
4        bottom found
3        bottom settled, found at the same sample by two sweeps in a row
2:0      sweeps done by the channel used, 0 to 6
=======  ==============================================================================

A shot with no surface has bit 5 set and bits 7, 6, 4, 3 and 2:0, the depth and
the offset all 0. A bottom earlier than the surface gives a depth and offset of
0 with bit 4 set. The offset is positive on the side of positive scan angles.

Throughput and back-pressure
----------------------------

With ``rec_ready`` high, one shot every 3,300 core cycles (34.8 kHz) is accepted
without a drop. The fit stage sets the rate, with at most 3,221 core cycles of
fitter time and 2 of sequencing per shot, so 3,223. The testbench's sustained
workload prints ``FIGURE shot_cycles N``, the mean number of core cycles between
records under a saturating load of six-sweep shots, and the limit on it is 3,300.

While ``rec_ready`` is low no record is lost. The shots behind the FIFO wait in
the block's double buffers: four records in the FIFO, one finished shot and one
fitted shot in the sequencer, two deconvolved and two input buffer sets. With
these ten held, every further shot is dropped at its markers and counted.

Register ring
=============

Frames
------

The ring carries frames of 8 bytes, one byte per ring cycle, with
``ring_in_frame`` high on the first byte only. Bytes outside frames may carry
anything. The bytes of a frame are given in the following table.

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

Pass-through
------------

Every byte and its frame flag leave on ``ring_out_data`` and ``ring_out_frame``
exactly 8 ring cycles after they were sampled at the inputs. A frame whose byte 0
differs from ``STATION`` passes unchanged. A frame addressed to this station
passes with at most two changes. Bit 7 of its command byte is set if the access
was not performed, and a performed read carries the register's value in bytes 4
to 7. A write leaves with its data unchanged. The pass-through bytes are not
reset, so ``ring_out_data`` is defined from the eighth ring cycle after the clock
starts.

Frames may follow each other without idle bytes. A frame flag inside a frame
starts a new frame. A write cut short in this way is not performed and leaves
with bit 7 set. A read cut short after its byte 3 may return the data of a later
access, so frames must be sent whole.

Access timing
-------------

The timing of a frame addressed to this station is given in the following
table, in ring cycles counted from the cycle in which byte 0 is sampled
(cycle 0). An edge is named by the cycle that it ends.

=====================================  ==========
Event                                  Ring cycle
=====================================  ==========
read request issued                    edge 3
write request issued                   edge 7
not-done bit decided, read data taken  edge 8
command byte on ``ring_out_data``      9
read data on ``ring_out_data``         12 to 15
=====================================  ==========

The core performs a request within 5 core cycles, and its acknowledge reaches
the ring within two ring cycles after that. A request is issued only when the
previous one has been acknowledged and the core is not in reset.

A write is reported done when it was issued. A read is reported done when it was
issued, its acknowledge arrived by edge 8, and no core reset was seen since the
issue. A read not done leaves with its data bytes unchanged. While ``test_mode``
is high both ends of the crossing run on the test clock, and every read is
reported not done.

Registers
=========

Register map
------------

Registers are 32 bits wide at word addresses. Unused bits read 0. Addresses not
listed read 0 and ignore writes, and an access to them is reported done. The
registers are given in the following table.

==========  ===============  =====  =========  ======================  ==================================
Address     Name             Bits   Access     Reset                   Content
==========  ===============  =====  =========  ======================  ==================================
0x0000      ``CONTROL``      0      W1S        0                       kernel commit pending
\           \                1      W1S        0                       attitude commit pending
0x0001      ``STATUS``       15:0   RO         0                       ``drop_total``
\           \                19:16  W1C        0                       sticky lane error, lanes 3 to 0
\           \                20     RO         1                       surface model clearing
\           \                21     W1C        1                       core reset seen
0x0002      ``REF_TAP``      4:0    RW shadow  0                       kernel reference tap, 0 to 23
0x0003      ``ROLL``         15:0   RW shadow  0                       roll, binary angle
0x0004      ``PITCH``        15:0   RW shadow  0                       pitch, binary angle
0x0005      ``INDEX``        15:0   RW         0xAAA0                  refractive index, unsigned Q1.15
0x0006      ``THRESHOLD``    11:0   RW         512                     infrared leading-edge threshold
\           \                27:16  RW         2048                    transmit leading-edge threshold
0x0007      ``FIT_WINDOW``   8:0    RW         10                      first-sweep window start, samples
\           \                24:16  RW         100                     first-sweep window length, samples
\           \                31:28  RW         4                       guard distance, samples
0x0008      ``MIN_ECHO``     15:0   RW         50                      smallest residual peak accepted
0x0009      ``RANGE_SCALE``  16:0   RW         85,423 (115 MHz part),  range of one sample, Q3.14
                                               78,589 (125 MHz part)
0x0020 + k  ``KERNEL_k``     15:0   RW shadow  see below               kernel tap k, signed Q2.14
==========  ===============  =====  =========  ======================  ==================================

The kernel taps k run from 0 to 23 (addresses 0x0020 to 0x0037). Their reset
value is the identity kernel, 0x4000 at k = 0 and 0 elsewhere. The clearing bit
of ``STATUS`` is 1 from a core reset until the surface model has been emptied,
513 core cycles after the release. ``REF_TAP`` values above 23 must not be
written. A ``CONTROL`` read returns the two pending bits.

Bit 21 of ``STATUS`` is set by every core reset and is cleared only by a write
of ``STATUS`` with bit 21 set. A host that finds it set knows that every
register has returned to its reset value. It clears the bit, writes its
configuration again and then reads the bit once more, so that a core reset
during the writes is seen (integration notes).

``RANGE_SCALE`` is the slant range in water of one sample at a refractive index
of 1.0, c T / 32 in Q3.14 units of 2^-10 m for a sample period T, so 85,423 for
the 1.84 GS/s digitizer of the 115 MHz grade and 78,589 for the 2.0 GS/s
digitizer of the 125 MHz grade. Its reset value depends on the part. The
115 MHz part resets it to 85,423, and a chip that runs this part at the
125 MHz grade writes 78,589 after every core reset. The 125 MHz part resets
it to 78,589, so that its records are true from a core reset on and its
configuration after a core reset needs no ``RANGE_SCALE`` write. A host tells
the parts apart by reading ``RANGE_SCALE`` after a reset and before its own
first write of the register. Every value from 0 to 131,071 is legal. The
depth unit multiplies it by the reciprocal of the index, and that product
saturates at 131,071, which only a value above 131,070 with an index of 1.0
reaches (section Depth unit of the specification). ``RANGE_SCALE`` is not a shadow register.

Shadows and commits
-------------------

A write to a shadow register changes the shadow, and a read returns the shadow.
The committed values drive the datapath and cannot be read. Writing 1 to
``CONTROL`` bit 0 sets the kernel commit pending, and writing 0 has no effect. At
the start of the next shot's deconvolution the 24 kernel shadows and the
reference tap are committed and the bit is cleared. Bit 1 does the same for roll
and pitch at the start of the next depth computation. A shot in the
deconvolution or in the depth unit never sees a commit.

``INDEX``, ``THRESHOLD``, ``FIT_WINDOW``, ``MIN_ECHO`` and ``RANGE_SCALE``
change in the core edge in which the write is performed. Each unit takes its
values at the start of its own part of a shot and keeps them for that shot. The
thresholds are taken at the surface finder's start, the window and
``MIN_ECHO`` at the fitter's start, and ``INDEX`` and ``RANGE_SCALE`` together
in the core edge one cycle after the depth start.

Resets
======

Reset structure
---------------

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously and released through a two-stage synchronizer on its own clock,
so the logic behind it runs from the third rising edge of that clock after the
port rises. The lane end of each FIFO is held in reset by its own
lane reset or by the core reset, and its write pointer by the core reset alone,
so a lane reset never moves the pointer that the core reads. A domain learns
that another is in reset through a two-flop synchronizer and blocks its end of
the crossing.

Flip-flop groups
----------------

The flip-flop groups that each reset clears are given in the following table.
"Kept" means that the reset leaves the group as it is. A lane reset has the same
effect for every lane N and touches only lane N.

.. list-table::
   :header-rows: 1
   :widths: 34 16 17 17 16

   * - Group
     - Unit
     - ``core_rst_n``
     - ``ring_rst_n``
     - ``lane_rst_nN``
   * - input valid flag of lane N
     - ``lane_fifo``
     - cleared
     - kept
     - cleared
   * - Gray write pointer of lane N
     - ``lane_fifo``
     - cleared
     - kept
     - kept
   * - input data register and 24 storage words
     - ``lane_fifo``
     - kept
     - kept
     - kept
   * - read count and address, fill, head valid, overflow
     - ``lane_fifo``
     - cleared
     - kept
     - emptied in every core cycle of the reset
   * - Gray pointer synchronizers, lane-in-reset synchronizers
     - ``lane_fifo``, ``wfp``
     - cleared
     - kept
     - kept
   * - marker window, shot state, header guard, aligned-word flags
     - ``lane_deskew``
     - cleared
     - kept
     - kept, a shot in progress is dropped
   * - buffer claim, receive pulses, memory write requests
     - ``shot_writer``
     - cleared
     - kept
     - kept
   * - buffer set states, pointers, stage starts, fit and depth slots
     - ``shot_sequencer``
     - cleared, every set free
     - kept
     - kept
   * - drop counters
     - ``shot_sequencer``
     - cleared to 0
     - kept
     - kept
   * - control state and clock-gate enables
     - ``deconv``
     - cleared
     - kept
     - kept
   * - control state, line slot, surface results
     - ``surface_finder``
     - cleared, model emptying starts
     - kept
     - kept
   * - control state and results
     - ``echo_fitter``, ``depth_unit``
     - cleared
     - kept
     - kept
   * - FIFO pointers, count, ``rec_valid``, full flag
     - ``record_out``
     - cleared
     - kept
     - kept
   * - configuration, shadow and committed registers (``RANGE_SCALE``
       included), pending commits, sticky lane errors
     - ``reg_bank``
     - reset values
     - kept
     - kept
   * - core reset seen, ``STATUS`` bit 21
     - ``reg_bank``
     - set
     - kept
     - kept
   * - capture settle counter and busy flag
     - ``reg_bank``
     - cleared
     - kept
     - kept
   * - captured request, acknowledge toggle, read data
     - ``reg_bank``
     - kept
     - kept, the toggle follows the request
     - kept
   * - request and ring-in-reset synchronizers (core clock)
     - ``wfp``
     - cleared
     - kept
     - kept
   * - frame flags of the 8 stages, deframer, issue tags, output-side state
     - ``ring_station``
     - kept
     - cleared
     - kept
   * - request toggle
     - ``ring_station``
     - kept
     - cleared from the second ring edge
     - kept
   * - pass-through bytes, request registers, read data register
     - ``ring_station``
     - kept
     - kept
     - kept
   * - acknowledge and core-in-reset synchronizers (ring clock)
     - ``wfp``
     - kept
     - cleared
     - kept
   * - data registers of the datapaths, lane FIFO heads, header and shot
       descriptors, record FIFO entries
     - all
     - kept
     - kept
     - kept

No reset clears a memory macro. After every core reset the surface finder writes
the empty code to all 512 words of ``u_surf``, and every other memory is
written before it is read.

Minimum lengths
---------------

Each reset port must be held low for the time given in the following table, with
the clocks marked as running. The lengths cover the synchronizers and
handshakes that the reset must clear.

================  ====================  ===================  ======================
Reset             ``core_clk``          ``ring_clk``         ``lane_clkN``
================  ====================  ===================  ======================
``core_rst_n``    14 cycles, running    3 cycles, running    may stop
``ring_rst_n``    running               3 cycles, running    not involved
``lane_rst_nN``   5 cycles, running     not involved         5 cycles, may stop
================  ====================  ===================  ======================

The core reset is therefore at least 122 ns long at 115 MHz (120 ns at 125 MHz,
where 3 ring cycles are the longer), the ring reset 120 ns and a
lane reset 50 ns. The ring reset lasts 3 ring cycles so that the request toggle,
cleared at its second edge, reaches the core while the core still sees the ring
in reset. The core reset lasts 3 ring cycles so that the ring sees it before the
core discards a request that was pending. A lane reset lasts 5 core cycles so
that the core sees it and discards every word written before it.

First transfer after a reset
----------------------------

Edges are counted as rising edges of the port's own clock after the reset port
rises. Where the rise falls within the setup or hold window of the first edge,
every count below may be one edge later. The first transfer that each port
accepts after each reset on its own is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Lane ports
     - Ring ports
     - Record port
   * - ``lane_rst_nN``
     - lane N takes words from the third edge, and a marker there starts a
       shot; the other lanes are not affected
     - not affected
     - not affected, held records stay
   * - ``ring_rst_n``
     - not affected
     - a frame whose byte 0 is sampled at the third edge or later is passed and
       performed; bytes sampled earlier leave with ``ring_out_frame`` low
     - not affected
   * - ``core_rst_n``
     - every lane takes words from the third edge, and a marker there starts a
       shot
     - frames pass throughout; a frame whose byte 0 is sampled at the second
       edge or later is performed
     - ``rec_valid`` stays low until the first shot after the reset is finished

During a lane reset the words of that lane are ignored. During a ring reset the
bytes keep passing with ``ring_out_frame`` low, so frames in flight are lost.
During a core reset every frame passes, and a frame addressed to this station
leaves with bit 7 of its command byte set. A write frame whose byte 0 is sampled
at the first edge after a core reset is also performed, and so is a read unless a
request was still outstanding when the core reset began. The frame is issued to
the core some ring edges after its byte 0, so a write frame whose byte 0 is
sampled in the last 5 ring edges of the core reset can also be issued after the
release, and is then performed and reported done. The core has settled by
then at both grades.

All resets together
-------------------

At power-up the core and ring resets must be asserted together, so that the ring
clears its request toggle and the core copies it into its acknowledge, which has
no reset. The lane resets may be asserted with them or left high, because the
core reset holds every lane end. All resets together must meet the longest
length of the minimum-length table, 14 core cycles and 3 ring cycles.

After they are released, each port behaves as after its own reset, counted from
the later of the ports that hold it. Lane N takes words from the third lane edge
after both ``lane_rst_nN`` and ``core_rst_n`` are high. A frame is passed from
the third ring edge after ``ring_rst_n`` rises and performed once the core has
left reset as described above. The surface model is emptied in the first 513
core cycles, well within the receive of the first shot, and the first record
follows that shot.

Requests that meet
==================

Registers and the core
----------------------

A register access reaches the core through the clock crossing, so the core cycle
in which it is performed is not known at the ports. It lies between the issue
edge and ring edge 8 of its frame. The outcome where an access meets an update
by the core is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - read of ``STATUS`` while a drop, a lane error or the end of the clearing
       updates it
     - the value before or after the update, the order is free
   * - write clearing a lane-error bit in the core edge in which that lane
       reports an error
     - the bit stays set
   * - write of a commit bit in the core edge of the matching start
     - not applied at that start, applied at the next one
   * - write of a commit bit while that bit is pending, in the core edge of the
       matching start
     - committed at this start, and the bit stays set, so the next start commits
       again
   * - write of a shadow register in the core edge of its commit
     - the old shadow is committed, the new one waits for the next commit
   * - commit during a shot
     - a shot already in the deconvolution or the depth unit is not affected,
       and the next start of that unit takes the committed values
   * - write of ``THRESHOLD``, ``FIT_WINDOW``, ``MIN_ECHO``, ``INDEX`` or
       ``RANGE_SCALE`` during a shot
     - the running shot keeps the value that its unit took at its start, and
       the next start takes the new value; a write near a start may reach
       either shot, the order is free
   * - write of ``INDEX`` or ``RANGE_SCALE`` performed in the core edge in which
       the depth unit takes them, one cycle after the depth start
     - that shot takes the value from before the write, the next shot the
       written value
   * - write of 1 to ``STATUS`` bit 21 in the core edge of a lane-error update
     - bit 21 is cleared, and the lane-error bits follow their own row above
   * - read of ``CONTROL`` in the core edge of a commit
     - the pending bit as it was before the commit

Shots and buffers
-----------------

The outcome where shots compete for a buffer or a port is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - record FIFO full
     - the finished shot waits in the sequencer, the pipeline stops behind it,
       and no record is lost
   * - shot arriving with no free input buffer set
     - dropped at its markers and counted once (twice in release 1.0); an
       alignment drop of the same shot later adds no count and reports its own
       lanes at fault
   * - lane FIFO above 21 words during a shot
     - the FIFO discards every word it holds, and the shot is dropped with the
       lanes of the drop table at fault
   * - lane FIFO above 21 words between shots
     - the words are discarded, and a marker lost with them drops its shot at
       the end of the window
   * - drop during a shot's receive
     - the buffer set is released for the next shot, no record is given, and
       the drop is counted once
   * - two alignment faults in one core cycle
     - one drop, with the lanes of every fault reported
   * - two words with bit 12 set in one shot, reaching the deskew in different
       core cycles
     - the shot is dropped at the first; the later word opens a window of its
       own, which expires and is counted as a second drop with the other lanes
       at fault, and a later word among the last words of a shot can also cost
       the next shot

Resets in each state
--------------------

The outcome of each reset in each state of the block is given in the following
table. Lane reset means a reset of lane N alone.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - State
     - ``core_rst_n``
     - ``ring_rst_n``
     - ``lane_rst_nN``
   * - between shots
     - lane words and partial shots are discarded up to the next marker after
       the release
     - no effect on the lanes
     - a shot whose lane N marker falls into the reset is dropped at the end
       of its window, with lane N at fault
   * - marker window open
     - the shot is lost and not counted
     - no effect
     - lane N's FIFO is emptied, so the window expires and the shot is dropped
   * - shot being received
     - the shot is lost and not counted
     - no effect
     - the shot is dropped with lane N at fault, counted in the next record
   * - shot in the filter, fit or depth stage
     - the shot is lost, no record, not counted
     - no effect
     - no effect
   * - records waiting in the FIFO
     - the records are lost and ``rec_valid`` falls with the reset
     - no effect
     - no effect
   * - surface model being emptied
     - the emptying starts again after the release
     - no effect
     - no effect
   * - commit pending
     - cleared with every register
     - no effect
     - no effect
   * - ring frame in flight, not for this station
     - passes unchanged
     - lost, its bytes leave with ``ring_out_frame`` low
     - no effect
   * - register request issued, not yet performed
     - not performed; a read is reported not done, a write is reported done
       and the register ends at its reset value
     - performed once or not at all, and the frame is lost
     - no effect
   * - register request performed, acknowledge on its way
     - the register ends at its reset value, and a read is reported either
       done, with the value read before the reset, or not done
     - the access stands, and the frame is lost
     - no effect

A ring reset never changes a register or performs part of an access. After
either reset the first request is performed and acknowledged normally.

Test mode
=========

In shift mode (``test_mode`` and ``scan_en`` high) every register is clocked by
``test_clk`` and every reset follows its port without synchronization. In
capture (``test_mode`` high, ``scan_en`` low) one ``test_clk`` edge loads every
register from its functional input, a gated register only where its gate's
enable is 1, and a memory may make one access (specification, section Scan
capture). The 17
scan chains never cross a clock domain. Chains 0 to 11 hold the core domain,
chains 12 to 15 lanes 0 to 3, and chain 16 the ring domain. Both parts have
the same chains in the same order. The ten ``RANGE_SCALE`` flip-flops whose
reset value differs hold the complement of the other part's bit for the same
register value, so their scan bits differ between the parts (specification,
section The 125 MHz part).
