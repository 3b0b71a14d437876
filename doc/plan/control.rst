Control
=======

Four units control the block. The shot sequencer (``shot_sequencer``) owns the
buffer sets, starts the stages, counts the dropped shots and carries each shot's
descriptor from receive to its record. The record FIFO (``record_out``) holds
the finished records for the north port. The ring station (``ring_station``, on
the ring clock) passes the register ring through the block and turns the frames
addressed to it into register accesses, which the register bank (``reg_bank``,
on the core clock) performs.

Shot sequencing
---------------

Ports
~~~~~

The sequencer's ports are grouped by the stage that they serve in the following
table. Every ``*_start`` output and every set index is registered. The
descriptor outputs (``srf_angle``, ``srf_range``, ``srf_flags``, ``fit_surface``,
``fit_skip``, ``dep_*``) come from registers through a set multiplexer at most.

=======  ==================================================  ==================================================
Group    Inputs                                              Outputs
=======  ==================================================  ==================================================
receive  ``rx_claim``, ``rx_nobuf``, ``rx_done``,            ``rx_set_ready``, ``rx_set``
         ``rx_abort``, ``rx_refused_abort`` (release 1.1),
         ``deskew_drop``, ``hdr_shot``, ``hdr_angle``,
         ``hdr_range``, ``hdr_flags``
filter   ``dcv_done``, ``srf_done``, ``srf_surface``,        ``dcv_start``, ``dcv_in_set``, ``dcv_out_set``,
         ``srf_from_model``, ``srf_none``, ``srf_clearing``  ``srf_start``, ``srf_set``, ``srf_angle``,
                                                             ``srf_range``, ``srf_flags``
fit      ``fit_done``, ``fit_bottom``, ``fit_channel``,      ``fit_start``, ``fit_set``, ``fit_surface``,
         ``fit_found``, ``fit_settled``, ``fit_sweeps``      ``fit_skip``
depth    ``dep_done``, ``dep_depth``, ``dep_offset``         ``dep_start``, ``dep_surface``, ``dep_bottom``,
                                                             ``dep_angle``
record   ``rec_full``                                        ``rec_push``, ``rec_word``
status   --                                                  ``drop_total``, drops since the core reset
=======  ==================================================  ==================================================

The shot header (``hdr_*``) is valid at ``rx_done``.

``srf_clearing`` is the surface finder's ``clearing`` output. It is an input
beyond the unit list of the plan, added so that the filter stage never starts
while the surface model is being emptied.

Buffer sets
~~~~~~~~~~~

A shot passes through two pairs of buffer sets. The input set p is the raw pair
``u_raw_g0_p`` and ``u_raw_g1_p`` with ``u_irtx_p``. The deconvolved set q is
``u_dcv_q``. Each set is in one of four states, and the owner of its memories in
each state is given in the following table.

================  ===============  ==============================  ==================================
Set               State            Owner of the memories           Left when
================  ===============  ==============================  ==================================
input p           free             none                            ``rx_claim`` for set p
input p           receiving        ``shot_writer``                 ``rx_done`` (to full) or
                                                                   ``rx_abort`` (to free)
input p           full             none                            filter start on set p
input p           filtering        ``deconv``, ``surface_finder``  both ``dcv_done`` and ``srf_done``
deconvolved q     free             none                            filter start into set q
deconvolved q     writing          ``deconv``                      both ``dcv_done`` and ``srf_done``
deconvolved q     ready            none                            ``fit_start`` on set q
deconvolved q     fitting          ``echo_fitter``                 ``fit_done``
================  ===============  ==============================  ==================================

Shots keep their order. Each pair of sets is used in turn through pointers that
move on after each use. The claim pointer moves at ``rx_claim`` and the done
pointer at ``rx_done``, so a shot can be claimed before the previous shot has
reported done. ``rx_abort`` frees the set claimed last and moves the claim
pointer back, so the next shot reuses that set. The filter pointer and the
deconvolved write pointer move at each filter start, and the fit pointer at each
``fit_start``. ``rx_set_ready`` is high while the set at the claim pointer is
free, and ``rx_set`` is that pointer. In the cycle of ``rx_abort``, whose
update of the set states and the pointer takes effect only at the end of that
cycle, ``rx_set_ready`` is high and ``rx_set`` names the set being freed, so a
shot aligned in that cycle claims the freed set, and the claim that follows
marks the same set receiving. Release 2.0 offered the other set in that cycle,
and the writer and the sequencer then named different sets.

Stage starts
~~~~~~~~~~~~

Each stage is started by a one-cycle ``*_start`` pulse in the cycle after its
condition is met. The conditions are given in the following table. Every set
index and descriptor output holds its value from the start until the stage's
done pulse.

============================  ==============================================  ============================
Start                         Condition                                       Commit in the same edge
============================  ==============================================  ============================
``dcv_start``, ``srf_start``  input set at the filter pointer full,           kernel and reference tap
                              deconvolved set at the write pointer free,
                              ``deconv`` and ``surface_finder`` idle,
                              ``srf_clearing`` low
``fit_start``                 deconvolved set at the fit pointer ready,       none
                              fitter idle, fit slot empty or emptying
``dep_start``                 fit slot full with a bottom found,              roll and pitch
                              depth slot empty
record push                   depth slot done, ``rec_full`` low               none
============================  ==============================================  ============================

The deconvolution and the surface finder start together on the same input set,
and the set is released when both have finished. The surface finder's results
(``srf_surface``, ``srf_from_model``, ``srf_none``) are stored with the shot at
``srf_done``. The fitter's results are stored at ``fit_done`` in the fit slot,
which also releases the deconvolved set. A shot in the fit slot moves to the
depth slot at once if the depth slot is empty. With a bottom found it moves with
``dep_start`` and the depth slot becomes done at ``dep_done``. Otherwise it moves
straight to done with depth and offset 0, without ``dep_start``.

A shot without a surface (``srf_none``) is still fitted with ``fit_skip`` high,
which makes the fitter return at once, and still gives a record. Its record has
the no-surface flag, and channel, bottom found, bottom settled, sweeps, depth and
offset are all 0.

Every ``*_done`` input must be a single-cycle pulse, given once for each start
and at least one cycle after it. The ``rx_claim``, ``rx_nobuf``, ``rx_done``,
``rx_abort``, ``rx_refused_abort`` and ``deskew_drop`` inputs are single-cycle
pulses as well.

Back-pressure
~~~~~~~~~~~~~

A record leaves the depth slot only when ``rec_full`` is low. While it waits, the
next shot stays in the fit slot, so the fitter is not started, the deconvolved
sets fill and the filter stage stops. Then the input sets fill and new shots are
dropped at receive and counted. No record is lost.

Drops
~~~~~

Every lost shot is counted once. A pulse of ``rx_nobuf`` (no free input set at
the shot's marker) counts a refused shot. A pulse of ``deskew_drop`` counts a
shot that the alignment drops, unless ``rx_refused_abort`` is high in the same
cycle. The shot writer raises ``rx_refused_abort`` with ``al_abort`` when it
holds no set for the shot, which is the alignment drop of a shot already counted
at its refusal. An aborted shot that holds a set is counted through its
``deskew_drop`` pulse, so ``rx_abort`` only releases the set. Release 1.0 has no
``rx_refused_abort`` and counts a refused shot that the alignment then drops
twice. The cases are given in the interface description, section Drops.

A refusal and the alignment drop of the same shot fall in one cycle when the
fault comes in the first cycle after the markers, and only the refusal is then
counted. A refusal and the alignment drop of the shot before are at least two
cycles apart, so in release 1.1 at most one counted event falls in a cycle. The
counters' adders still take two, as in release 1.0, which counts both events of
that first cycle. Two counters are kept, as given in the following table.

=================  ======  =================================================================
Counter            Width   Behaviour
=================  ======  =================================================================
since last shot    8       copied into the shot's descriptor at ``rx_done`` and cleared in
                           the same edge, saturates at 255
``drop_total``     16      all drops since the core reset, saturates at 65,535
=================  ======  =================================================================

A drop pulse in the cycle of ``rx_done`` is counted for the next shot. A record
therefore carries the shots dropped between the end of the previous accepted
shot's receive and the end of its own, which are the shots dropped since the
previous record.

Throughput
~~~~~~~~~~

The fit stage sets the throughput. ``fit_done`` fills the fit slot in its own
edge, the slot empties in the next edge while the next fit is decided, and
``fit_start`` is high 2 cycles after ``fit_done``. With the fitter's longest
shot (section Echo fitter) a shot takes at most 3,223 cycles, against the 3,300
of the specification. The filter stage of the next shot starts as soon as the previous
fit starts, because that frees the deconvolved set of the shot before, so it ends
within the fit. The receive of a shot overlaps the filter and fit of the
previous ones, and a shot is dropped only when both input sets are taken.

Record
------

The record is the 64-bit word pushed into the record FIFO, with the fields given
in the following table.

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
63:48    shot number, transmit header word 1 (lane 3 index 1), taken whole
47:32    depth, unsigned, 2^-10 m, 0 when no bottom is found
31:16    horizontal offset, signed, 2^-10 m, 0 when no bottom is found
15:8     shots dropped since the previous record, saturating at 255
7        channel used (0 green shallow, 1 green deep)
6        surface from the model
5        no surface
4        bottom found
3        bottom settled
2:0      sweeps done, 0 to 6
=======  ==========================================================================

The record FIFO holds four records in flip-flops. ``rec_valid`` is high while
the FIFO is not empty, and a record leaves on each clock edge at which both
``rec_valid`` and ``rec_ready`` are high. ``rec_data`` shows the oldest record.
``full`` is high while four records are held. A push while full is not allowed
and the sequencer never makes one. A push into the empty FIFO is shown on the
port in the next cycle.

Register ring station
---------------------

Ports
~~~~~

The ring station's ports are given in the following table. It runs on the ring
clock, and only ``ring_rst_n`` resets it.

=====================  =====  ======  ========================================================
Port                   Dir    Width   Function
=====================  =====  ======  ========================================================
``ring_clk``           in     1       ring clock, 25 MHz
``ring_rst_n``         in     1       ring reset from its ``reset_sync``
``scan_en``            in     1       test enable of the two clock gates
``ring_in_data``       in     8       ring byte from the west
``ring_in_frame``      in     1       high with the first byte of a frame
``ring_out_data``      out    8       ring byte to the east, from a flip-flop
``ring_out_frame``     out    1       frame flag to the east, from a flip-flop
``core_in_reset``      in     1       core reset port, synchronized, 1 while in reset
``req_toggle``         out    1       changes once for each request
``req_write``          out    1       1 for a write
``req_addr``           out    16      register address
``req_wdata``          out    32      write data
``ack_toggle_sync``    in     1       ``ack_toggle``, synchronized
``ack_rdata``          in     32      read data, held by the register bank
=====================  =====  ======  ========================================================

``scan_en`` is an input beyond the unit list of the plan. The ``STATION``
parameter (8 bits) is the station number.

Frames
~~~~~~

The ring carries frames of 8 bytes. ``ring_in_frame`` is high with the first
byte and low with the other seven. The bytes are given in the following table.

======  ==============================================================
Byte    Content
======  ==============================================================
0       station number
1       command
2       register address, bits 15:8
3       register address, bits 7:0
4       data, bits 31:24
5       data, bits 23:16
6       data, bits 15:8
7       data, bits 7:0
======  ==============================================================

The bits of the command byte are given in the following table.

======  ==============================================================
Bit     Meaning
======  ==============================================================
0       1 write, 0 read
6:1     reserved, sent as 0 and passed unchanged
7       not done, sent as 0 and set by the addressed station
======  ==============================================================

Every byte, with its frame flag, leaves on ``ring_out_data`` and
``ring_out_frame`` exactly 8 ring cycles after it was on the inputs. A frame
for another station passes unchanged. A frame whose station byte equals the
``STATION`` parameter is performed on the register bank and passes with two
changes: bit 7 of the command byte is set if the access was not performed, and a
performed read carries the register's value in bytes 4 to 7. A write carries its
data on unchanged. Bytes outside a frame pass unchanged, and the bytes in the
8 stages are not reset, so ``ring_out_data`` is defined from the eighth ring
cycle after the clock starts.

Station timing
~~~~~~~~~~~~~~

The timing of a frame addressed to this station is given in the following table,
in ring cycles from the cycle in which byte 0 is on the inputs (cycle 0). An edge
is named by the cycle that it ends.

====================================  =======  ===========================================
Event                                 Edge     Condition
====================================  =======  ===========================================
read request issued                   3        byte 3 taken from the input
write request issued                  7        byte 7 taken from the input
not-done decided, read data taken     8        command byte enters the output stage
command byte on ``ring_out_data``     9        --
read data on ``ring_out_data``        12-15    --
====================================  =======  ===========================================

A request is issued only when no earlier request is outstanding and
``core_in_reset`` is low. A write is done if it was issued. A read is done if it
was issued, its acknowledge has arrived by edge 8, and ``core_in_reset`` was not
seen high since the issue. Otherwise the command byte leaves with bit 7 set, and a
read leaves with its data bytes unchanged.

The core completes a request within 5 core cycles of the request toggle: two
synchronizer stages, one capture and one access. The acknowledge reaches the ring
through two synchronizer stages, so it is seen at the latest at the fourth edge
after the issue, provided 5 core periods and the flip-flop timing fit into 2 ring
periods less the ring's setup time. This needs a core clock above about 65 MHz,
and holds with one cycle to spare for a read (edge 7 against edge 8). The write
of a frame is seen acknowledged by edge 11, which is edge 3 of the next frame, so
frames to this station can follow each other without a gap. In ``test_mode``
both clocks come from the test clock and a read is reported not done.

A frame flag inside a frame starts a new frame. A write cut short is not issued,
and its command byte leaves with bit 7 set. A read cut short after its issue may
return the data of a later access, so frames must be 8 bytes long.

Core reset seen from the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deframer and the 8 pass-through stages are reset by ``ring_rst_n`` alone, so
a core reset never cuts the ring. While ``core_in_reset`` is high, every frame
passes unchanged and a frame addressed to this station is not performed and leaves
with bit 7 of its command byte set. ``core_in_reset`` follows the core reset port
with 2 to 3 ring cycles of delay on both edges, so frames in the first ring cycles
after the release are still reported not done. A frame whose request issue falls
after ``core_in_reset`` has fallen is performed normally.

Register crossing
-----------------

Signals
~~~~~~~

The ring side holds a request in ``req_write``, ``req_addr`` and ``req_wdata``
and announces it by changing ``req_toggle``. The core side performs it, holds the
read data in ``ack_rdata`` and answers by changing ``ack_toggle``. The handshake
is idle when the two toggles are equal. Each toggle reaches the other side through
a ``sync_2ff`` that the top level resets with the receiving domain's reset, and
so do ``core_in_reset`` and ``ring_in_reset``. Each synchronizer therefore reads
0 while its own domain is in reset and for two cycles after.

The request registers and ``req_toggle`` are loaded together by one gated clock
(``clock_gate``, enabled for one cycle at the issue), so the data and the toggle
change in the same edge or not at all. The data are taken from the pass-through
stages and the input port, which no reset clears. ``req_toggle``, ``req_*``,
``ack_toggle`` and ``ack_rdata`` have no reset.

Normal operation
~~~~~~~~~~~~~~~~

The ring issues a request only when ``req_toggle`` equals ``ack_toggle_sync``.
The core sees ``req_toggle_sync`` differ from ``ack_toggle``, captures address,
data and write flag in the next edge, and in the edge after that writes the
register, or loads ``ack_rdata`` for a read, and copies the captured toggle into
``ack_toggle``. The ring takes ``ack_rdata`` only after it has seen the
acknowledge, at least two ring cycles after ``ack_rdata`` last changed.

Resets
~~~~~~

The two sides keep the handshake consistent by these rules:

- A ring reset leaves ``req_toggle`` and the request registers as they are in the
  first ring edge of the reset. From the second edge on, ``req_toggle`` is cleared
  to 0. By then the core has blocked the crossing, because ``ring_in_reset`` rises
  within 3 core cycles, less than one ring cycle.
- While ``ring_in_reset`` is high, the core captures no request. An access that
  was already captured is finished and acknowledged, and otherwise ``ack_toggle``
  follows ``req_toggle_sync``.
- A core reset changes no signal that the ring reads. ``ack_toggle`` keeps its
  value during the reset. Three core cycles after the release, when the
  synchronizers have refilled, the core copies ``req_toggle_sync`` into
  ``ack_toggle`` once, without performing the request, and only then captures
  requests again.
- The ring issues nothing while ``core_in_reset`` is high. It reports a read not
  done if ``core_in_reset`` was seen after its issue, so the acknowledge that the
  core gives when it discards the request is never taken as read data.

The outcome of each reset in each state of the handshake is given in the
following table.

=====================  ======================================  ======================================
Handshake state        Ring reset                              Core reset
=====================  ======================================  ======================================
idle                   toggles stay equal, or the ring         toggles stay equal
                       clears its toggle and the core follows
issued, not captured   the core either captures it before it   discarded after the release and not
                       blocks and performs it once, or          performed, and a read is reported
                       follows without performing it            not done
captured               performed once and acknowledged, then   capture cleared, as issued
                       the core follows
acknowledged, not yet  the ring clears its toggle and the      toggles stay equal
seen by the ring       core follows
=====================  ======================================  ======================================

A ring reset therefore never changes a register or performs a partial access, and
after either reset the first request is performed and acknowledged normally. At
power-up both resets must be asserted together, so that the ring clears its toggle
and the core copies it.

A write is reported done when it is issued, so a core reset can still overtake
it. A write issued before the core reset port rises is never performed after the
reset. It is either performed before the reset and cleared by it, or discarded,
and in both cases the register holds its reset value, as though the write had come
before the reset. The core's realignment takes the request toggle as it stands
two core cycles after the port rises, and the ring issues nothing until it has
seen ``core_in_reset`` fall, so no request of the reset window survives it.

Register bank
-------------

Ports
~~~~~

The register bank's ports are given in the following table. Every output is
registered except ``ref_tap``, which shows the reference tap shadow in a cycle
in which the kernel is committed.

=====================  =====  ======  ========================================================
Port                   Dir    Width   Function
=====================  =====  ======  ========================================================
``ring_in_reset``      in     1       ring reset port, synchronized, 1 while in reset
``req_toggle_sync``    in     1       ``req_toggle``, synchronized
``req_write``          in     1       request from the ring station, held
``req_addr``           in     16      request from the ring station, held
``req_wdata``          in     32      request from the ring station, held
``ack_toggle``         out    1       copies the request toggle when a request is finished
``ack_rdata``          out    32      read data, held until the next read
``dcv_start``          in     1       commit point of the kernel and reference tap
``dep_start``          in     1       commit point of roll and pitch
``kernel``             out    384     committed kernel, tap k in bits 16k + 15 to 16k
``ref_tap``            out    5       committed reference tap
``roll``, ``pitch``    out    16      committed attitude
``index`` and the      out    --      registers that take effect at once, widths as in
other ``cfg_*``                       the register map
``drop_total``         in     16      shown in ``STATUS``
``lane_error``         in     4       pulses, set the sticky bits in ``STATUS``
``clearing``           in     1       shown in ``STATUS``
=====================  =====  ======  ========================================================

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at word addresses. Unused bits read 0, addresses not
listed read 0 and ignore writes, and an access to them is still reported done.
The registers are given in the following table.

=============  ================  ======  ==========  ====================  =================================
Address        Name              Bits    Access      Reset value           Content
=============  ================  ======  ==========  ====================  =================================
0x0000         ``CONTROL``       0       W1S         0                     kernel commit pending
                                 1       W1S         0                     attitude commit pending
0x0001         ``STATUS``        15:0    RO          0                     ``drop_total``
                                 19:16   W1C         0                     lane error, sticky, lanes 3 to 0
                                 20      RO          1                     surface model clearing
                                 21      W1C         1                     core reset seen
0x0002         ``REF_TAP``       4:0     RW shadow   0                     kernel reference tap, 0 to 23
0x0003         ``ROLL``          15:0    RW shadow   0                     roll, binary angle
0x0004         ``PITCH``         15:0    RW shadow   0                     pitch, binary angle
0x0005         ``INDEX``         15:0    RW          0xAAA0                refractive index, unsigned Q1.15
0x0006         ``THRESHOLD``     11:0    RW          512                   infrared leading-edge threshold
                                 27:16   RW          2048                  transmit leading-edge threshold
0x0007         ``FIT_WINDOW``    8:0     RW          10                    first-sweep window start, samples
                                 24:16   RW          100                   first-sweep window length, samples
                                 31:28   RW          4                     guard distance, samples
0x0008         ``MIN_ECHO``      15:0    RW          50                    smallest residual peak accepted
0x0009         ``RANGE_SCALE``   16:0    RW          85,423 (78,589 on     range of one sample, Q3.14
                                                     the 125 MHz part)
0x0020 + k     ``KERNEL_k``      15:0    RW shadow   0x4000 at k = 0,      kernel tap k, signed Q2.14,
                                                     0 otherwise           k = 0 to 23
=============  ================  ======  ==========  ====================  =================================

A read of a shadow register returns the shadow. The committed values drive the
units and cannot be read. ``REF_TAP`` values above 23 must not be written.
``STATUS`` bit 21 is set asynchronously by the core reset and cleared by a
write with bit 21 set, so a host can see that its configuration was lost.

Commit rules
~~~~~~~~~~~~

Writing 1 to ``CONTROL`` bit 0 sets the kernel commit pending, and writing 0 has
no effect. On each clock edge at which ``dcv_start`` is high and the kernel commit
is pending, the 24 kernel shadows and the reference tap shadow are copied to the
committed kernel and reference tap, and the pending bit is cleared. ``CONTROL``
bit 1 does the same for roll and pitch at ``dep_start``. ``INDEX``, ``THRESHOLD``,
``FIT_WINDOW``, ``MIN_ECHO`` and ``RANGE_SCALE`` take effect in the edge of their
write.

Where a write meets a start in one edge, the outcome is as follows:

- A commit request written in the edge of a start is not applied in that edge,
  because the bit was not yet set. It is applied at the next start.
- A shadow written in the edge of a commit is committed with its old value. The
  new value waits for the next commit.
- A lane error in the edge of a write that clears the same bit leaves the bit set.
- ``INDEX`` or ``RANGE_SCALE`` written in the edge in which the depth unit takes
  it, one cycle after ``dep_start``, reaches the next shot.

The committed kernel and reference tap change only in the edge that ends a
``dcv_start`` cycle, so a shot in the deconvolution never sees a change. The
deconvolution loads its first read address from the reference tap at that edge,
so ``ref_tap`` passes the shadow through in the commit cycle. Otherwise the
first shot after a commit would filter channel 0 with the old tap and channel 1
with the new one. Roll and
pitch change only in the edge that ends a ``dep_start`` cycle, and the depth unit
takes them one cycle later.

Resets
------

The effect of each reset on these units is given in the following table.

===============  ==================  ================================================================
Reset            Unit                Effect
===============  ==================  ================================================================
``ring_rst_n``   ``ring_station``    deframer idle and the frame flags of the 8 stages cleared, so
                                     frames in flight are lost
``ring_rst_n``   ``ring_station``    request toggle cleared from the second edge of the reset
``ring_rst_n``   ``ring_station``    request registers, read data and pass-through bytes kept
``ring_rst_n``   ``reg_bank``        none, the crossing is blocked while ``ring_in_reset`` is high
``core_rst_n``   ``shot_sequencer``  every set free, every stage idle, both drop counters at 0
``core_rst_n``   ``record_out``      empty, ``rec_valid`` low
``core_rst_n``   ``reg_bank``        every register at its reset value and no commit pending,
                                     ``ack_toggle`` and ``ack_rdata`` kept
``core_rst_n``   ``ring_station``    none, frames pass and those for this station are not done
``lane_rst_nN``  all four            none, the deskew reports the dropped shots
===============  ==================  ================================================================

The least time that each reset port must be held low, with both clocks running,
is given in the following table.

===============  =========================  =====================================================
Reset            Minimum length             Reason
===============  =========================  =====================================================
``ring_rst_n``   3 ring cycles (120 ns)     the toggle cleared in the second edge reaches the core
                                            while ``ring_in_reset`` is still high there
``core_rst_n``   3 ring cycles (120 ns),    ``core_in_reset`` rises in the ring before the core
                 14 core cycles             discards a pending request, 5 core cycles after the
                                            release at the earliest
===============  =========================  =====================================================

The ring station leaves reset at the second ``ring_clk`` edge after
``ring_rst_n`` rises, through its reset synchronizer. Bytes sampled at the first
two edges pass without their frame flag, so a frame that starts there is neither
marked nor performed. A frame whose byte 0 is sampled at the third edge or later
is passed and performed normally, and that edge is the first in which the ring
port accepts a frame after a ring reset. The first frame after the
release of ``core_rst_n`` is performed normally once ``core_in_reset`` has fallen,
2 to 3 ring cycles after the port rises, and is reported not done before that.
