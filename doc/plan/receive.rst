Lane receive
============

Lane receive takes the four digitizer lanes into the core clock, aligns them on
the per-shot marker and writes each shot into a free input buffer set. Each lane
has its own ``lane_fifo``, written on its lane clock and read on the core clock.
One ``lane_deskew`` reads the four FIFO heads, and one ``shot_writer`` writes the
aligned words into the raw and infrared-transmit memories.

The lanes have no flow control. A FIFO is written on every valid word and never
stalls its lane, so every error on a lane (a late, missing or extra marker, a gap,
a reset) is resolved on the read side by dropping the shot.

Lane words and shots
--------------------

A lane word has the fields given in the following table.

=====  ===========  ===================================================
Bits   Field        Use
=====  ===========  ===================================================
11:0   sample       12-bit unsigned sample
12     marker       1 on the first word of a shot, 0 on every other word
15:13  flags        carried to the memory on lane 3 only
=====  ===========  ===================================================

A shot starts with a marker word, whose sample bits are not stored. The word
index counts from 0 at the marker. The shot of each lane is given in the
following table.

====  ==============  ======  ==================================================
Lane  Content         Words   Words after the marker
====  ==============  ======  ==================================================
0     green shallow   513     samples 0 to 511
1     green deep      513     samples 0 to 511
2     infrared        257     samples 0 to 255
3     transmit        257     header (shot number, scan angle, range gate delay,
                              flags) at indices 1 to 4, samples at 5 to 256
====  ==============  ======  ==================================================

The words of a shot normally follow without gaps. The next marker of a lane must
not arrive sooner than 560 words after its previous marker. A marker that lane 2
or 3 sends early waits at the head of its FIFO until lanes 0 and 1 have finished
their shot and the next shot is aligned, and the words behind it fill the FIFO,
which overflows at a fill of 22 (section Overflow threshold). At one shot per
3,300 core cycles a lane sees about 2,870 words from marker to marker.

Lane FIFO
---------

Storage and write side
~~~~~~~~~~~~~~~~~~~~~~

Each FIFO holds 24 words of 16 bits in flip-flops. Its lane end registers
``lane_data`` and ``lane_valid`` in an input register on every lane clock edge,
and writes a registered valid word into storage on the next edge. Each storage
word has its own ``clock_gate``, enabled for the word under the write pointer
when the input register holds a valid word, with ``scan_en`` on its test enable.
There is no write-side full flag, so a FIFO that is not read overwrites its
oldest words.

The write pointer is held only as a 6-bit Gray code, and the storage address is
decoded from it. The pointer counts through the binary values 8 to 55 and each
value is sent as its reflected Gray code, so the bus takes 48 codes and wraps from
55 (101100) to 8 (001100) with a change of bit 5 alone. The 48 codes are two
passes over the 24 storage words, which lets the read side tell a full FIFO from
an empty one. The storage address of the binary value c is c - 8 below 32 and
c - 32 from 32 on.

Read side
~~~~~~~~~

Each bit of the Gray bus passes its own ``sync_2ff`` into the core clock. The read
side converts the synchronized code to binary and keeps its own read count
(8 to 55) and a one-hot read position over the 24 words. No read pointer crosses
back to the lane clock. The synchronizers are reset to zero, which is not one of the 48 codes (a
code is valid when bit 3 or bit 4 is set). While the code is not valid, during
the first two cycles after a core reset, the read side takes the write count to
equal its read count.

The outputs of the read side are registered and are given in the following table.

==============  =====  =====================================================
Output          Bits   Meaning
==============  =====  =====================================================
``head``        16     word at the read position
``head_valid``  1      fill is not zero
``fill``        5      write count less read count, modulo 48
``overflow``    1      one-cycle pulse when the fill exceeds 21
==============  =====  =====================================================

The reader must pop only while ``head_valid`` is high. The fill after a pop is ready
in the next cycle, so the deskew can pop on every cycle. In the cycle after
``overflow`` the FIFO has discarded every word it held, by setting its read count
to the synchronized write count. A FIFO fills past 21 only while its lane waits
for another lane, and every word that it then discards belongs to a shot that
is dropped.

The head register is loaded in every cycle from the next read position, at the
same edge as ``head_valid`` and ``fill``, so the crossing from storage ends in a
core-clock register and adds no cycle.

Overflow threshold
~~~~~~~~~~~~~~~~~~

At 8 words of skew the early lane holds at most 14 words when the shot starts.
A larger fill is reached only while a lane waits for another one, and the
threshold is set to the largest fill at which the head can still be read.

Word n is overwritten by the write of word n + 24. The head loaded at a core edge
E with a fill of f is word n, and the fill counts words n to n + f - 1, which the
synchronized pointer shows at E. The words written after those and not yet shown
come from lane edges in a span that ends at E. It starts at the edge two core
cycles before E, at which the first synchronizer stage sampled the code that E
uses, less the setup window in which that stage can resolve late to the old
code. The delay of the Gray bits and the clock skew at both ends move its start
earlier. A word launched at E itself is counted, and it reaches the head register
later than the register's hold time. The terms of the span at the specification's
limits are given in the following table.

===================================================  ==========
Term                                                 Value (ns)
===================================================  ==========
Two core periods, first stage sample to E            17.390
Setup window, late resolution of the first stage     0.25
Gray bit, pointer flip-flop to first stage           6.0
Core clock skew, first stage to head register        0.6
Lane clock skew, pointer to storage word             0.5
Span                                                 24.74
Three periods of the fastest lane clock              29.994
===================================================  ==========

The span is shorter than three lane periods, so it holds at most 3 lane edges,
and at most 3 words beyond the fill have been written when the head is loaded.
The head is intact while f + 3 is at most 24, so the largest fill that the core
can read before a true overwrite is 21. At a fill of 22 word n + 24 may already
be written, and the head may hold it. The latency of section Latency also counts
a wait of up to one cycle for the sampling edge. That wait delays each word but
does not widen the span, so it adds no word here.

``overflow`` is loaded at the same edge as the head and ``fill`` and is high from
a fill of 22 on. The deskew takes a word from the head at the edge after the one
that loaded it, and in a shot it drops the shot instead whenever ``overflow`` is
high. Every head that can hold an overwritten word therefore comes with
``overflow``, and the threshold flags every overwrite before a word that is read
is overwritten. At the specification's limits the threshold has no word of margin.
In time the margin is 5.25 ns, so the result holds for any core period up to
11.3 ns. In the signed-off layout (Gray bit 0.531 ns, core skew 0.559 ns, lane
skew 0.361 ns, run record Release 1.0) the span is 19.09 ns, which holds at
most 2 lane edges and leaves one word of margin.

Deskew
------

Alignment
~~~~~~~~~

Between shots the deskew discards words until a marker is at a FIFO head. The
first cycle in which a marker is at any head opens a marker window of 16 core
cycles, numbered 0 to 15. In the window the lanes that show a marker wait, and the
others go on discarding words that are not markers. In the first window cycle in
which all four markers are at their heads, the deskew pops the four lanes together
and sends word 0 with ``al_first``. A window that opens with all four markers
already at their heads aligns in cycle 0.

In the shot the deskew pops the four lanes together for words 1 to 256, and
lanes 0 and 1 for words 257 to 512. A word is popped in the first cycle in which
each lane it needs has ``head_valid``, so a gap on any lane only delays the pops.
Word 512 carries ``al_last`` and ends the shot. While words 257 to 512 are due,
lanes 2 and 3 discard every word that is not a marker, as between shots, in every
cycle whether or not a word is delivered in it, and a marker stays at the head
for the next shot. Words that a lane sends beyond the length of its shot are thus
discarded before the next marker.

The aligned stream to the shot writer is registered and is given in the
following table.

==============  =====  ======================================================
Output          Bits   Meaning
==============  =====  ======================================================
``al_valid``    1      a word is delivered in this cycle (word 0 included)
``al_first``    1      word 0, the four markers
``al_index``    10     word index, 0 to 512
``al_data``     64     lane 3 in 63:48 down to lane 0 in 15:0, lanes 2 and 3
                       valid up to index 256
``al_last``     1      word 512
``al_abort``    1      the shot that began with the last ``al_first`` is dropped
``drop``        1      one pulse for each dropped shot
``lane_error``  4      with ``drop``, the lanes at fault
==============  =====  ======================================================

The transmit header words carry all 16 bits, so bit 12 may be set in them. They
are never checked for a marker inside the shot, and whenever the deskew discards
a lane 3 marker outside a shot (at a window expiry, or in the discard cycles
after one) it also discards the four words after it, whatever their bit 12.
A header skip count holds the number of lane 3 words still to be discarded in
this way, and no lane 3 word is taken for a marker while it is above 0. A drop
of a shot whose next lane 3 word due is header word k (k = 1 to 4) loads the
count with 5 - k, the header words of the dropped shot still in the FIFO or
still to come, and no other drop inside a shot loads it. A lane 3 word with
bit 12 set at index 5 to 256 is a corrupted sample, which drops the shot and is
discarded without the words after it. The count is cleared when lane 3 is
flushed, by an overflow or by its lane reset, because the words it counts are
then discarded anyway.

A lane skew is absorbed when the last marker reaches its head at most 15 core
cycles (130.4 ns) after the first. The synchronizers add up to one core cycle of
difference between lanes, so a skew of up to 12 words is always absorbed and a
skew of 14 words or more is always dropped.

Drops
~~~~~

A shot is dropped for each of the causes given in the following table. The drop
is decided in one cycle, in which ``drop`` and ``lane_error`` are given (and
``al_abort`` after ``al_first``). The lanes at fault are those of every cause
present in that cycle.

=========================  ==================  ====================================
Cause                      When                Lanes at fault
=========================  ==================  ====================================
window expires             window cycle 15     lanes without a marker at the head
marker inside the shot     words 1 to 512      lanes needed for the word whose head
                                               is a marker
overflow                   words 1 to 512      needed lanes with an empty FIFO, or
                                               the lanes that overflowed if none is
                                               empty
lane in reset              words 1 to 512      lanes in reset
=========================  ==================  ====================================

A lane that goes into reset, or overflows, while the window is open loses its
FIFO contents, so its marker is missing when the window expires and the shot is
dropped then.

After a drop every lane is flushed to its next marker, as follows:

- In the drop cycle a marker at the head of a needed lane is popped, because it
  belongs to the dropped shot (window expiry) or is taken to be a corrupted flag
  bit (marker inside the shot).
- After a window expiry, the lanes at fault discard every word, markers included,
  for 16 more core cycles, so that a marker arriving up to about 27 words after
  the first one is discarded with its shot.
- Every lane then discards words until a marker is at its head, as between shots.

A missing marker or a dead lane therefore costs one shot, and the following shot
is received. A shot that a lane sends short, so that its next marker falls inside
the current shot, also costs the following shot on that lane. A lane 3 marker
that never reaches the deskew (a corrupted bit, or a FIFO emptied by a reset or
an overflow), or that falls inside the current shot at index 5 to 256 and is
taken for a corrupted sample, leaves its header words unprotected, and a header
word with bit 12 set is then taken for a marker. The shot is then aligned with its transmit words
shifted, which is only detected if the shift leaves lane 3 short of words.

Latency
~~~~~~~

The lane latency is counted from the lane clock edge at which the last lane's
port register samples its marker word to the core clock edge after which
``al_first`` is high. The steps are given in the following table.

==============================================  ===============================
Step                                            Core cycles
==============================================  ===============================
Port register to FIFO write and pointer          one lane cycle (1.15 at
                                                 115 MHz, 1.25 at 125 MHz)
Gray bus to the first synchronizer stage         up to 1
Metastable first stage, resolved late            up to 1
Second synchronizer stage                        1
FIFO ``fill``, ``head_valid`` and ``head``       1
Deskew decision, ``al_first`` registered         1
Total                                            one lane cycle and 3 to 5
==============================================  ===============================

The latency is at most one lane cycle and 5 core cycles (53.5 ns at 115 MHz,
50.0 ns at 125 MHz) against the specification's 10 core cycles, and one lane
cycle and 4 core cycles when the first stage resolves at once.

Shot writer
-----------

The shot writer claims an input buffer set when ``al_first`` arrives and
``rx_set_ready`` is high, taking the set from ``rx_set``, and pulses ``rx_claim``.
When ``rx_set_ready`` is low it pulses ``rx_nobuf`` and ignores the shot. Every
write is presented one cycle after the aligned word, with the addresses and data
given in the following table.

===========  ===============  ===============  ==================================
Memory       Word indices     Address          Data
===========  ===============  ===============  ==================================
raw g0       1 to 512         index - 1        lane 0 bits 11:0, bits 15:12 zero
raw g1       1 to 512         index - 1        lane 1 bits 11:0, bits 15:12 zero
irtx         1 to 256         index - 1        lane 2 bits 11:0 in 11:0, bits
                                               15:12 zero, lane 3 whole in 31:16
===========  ===============  ===============  ==================================

The transmit words at indices 1 to 4 are also captured as ``hdr_shot``,
``hdr_angle``, ``hdr_range`` and ``hdr_flags``, which hold until the next claimed
shot. One cycle after the write of word 512, ``rx_done`` is pulsed. If
``al_abort`` arrives for a claimed shot, the writer stops and pulses
``rx_abort``, which releases the set. In release 1.1, ``al_abort`` for a shot
that was refused gives ``rx_refused_abort`` in the same cycle, so that the
sequencer does not count that shot again. Every bundle output is zero when its
enable is low.

Resets
------

Each FIFO has three resets, and the deskew and the shot writer have the core
reset alone. The flip-flops that each reset clears are given in the following
table.

=====================  ============  =====================  ===============================================
Reset                  Clock         Ports                  Clears
=====================  ============  =====================  ===============================================
``rst_lane_n``         lane clock    ``lane_rst_nN`` or     input valid flag (the input data has no reset)
                                     ``core_rst_n``
``rst_lane_wptr_n``    lane clock    ``core_rst_n``         Gray write pointer
``rst_core_n``         core clock    ``core_rst_n``         read count and position, fill, ``head_valid``,
                                                            overflow, Gray synchronizers, deskew, writer
                                                            (the head register has no reset)
=====================  ============  =====================  ===============================================

Lane reset on its own
~~~~~~~~~~~~~~~~~~~~~

A low level on ``lane_rst_nN`` clears the input valid flag of lane N at once,
through its ``reset_sync``, so no word is accepted while the lane end is in reset.
The write pointer, the storage and everything in the core clock keep their state,
so the Gray bus never changes because of a lane reset. The write pointer is kept
only in Gray form, so the one asynchronous change, the valid flag falling near a
lane edge, can disturb at most the single pointer bit that was about to toggle,
which settles to its old or new value.

The core learns of the reset through ``lane_in_reset``, 2 to 3 core cycles after
the port falls. In every cycle in which ``lane_in_reset`` is high, the FIFO
ignores pops and sets its read count to the synchronized write count, so from the
next cycle on it shows no word, and any word written around the start of the
reset is discarded. A shot that is past
``al_first`` is dropped with the lane at fault. The other lanes, the register bank
and the rest of the core are not affected.

The port must stay low for at least 5 lane cycles (50 ns), which covers 5 core
cycles (43.5 ns). The last word written before the reset is seen by the core
within 3 core cycles of the port falling, and ``lane_in_reset`` stays high for at
least 1 core cycle after the port rises, so a low level of 3 core cycles and 1 ns
is enough to discard every earlier word. The lane clock need not run during the
reset.

Words are accepted again from the third rising lane clock edge after the port
rises, or the fourth when the rise falls into the setup window of the first edge.
The word at the port at that edge is registered and written into storage on the
following edge. ``lane_in_reset`` has fallen at most 3 core cycles (26.1 ns) after
the port rose, while the first new word reaches the core at least 38.7 ns after
it, so a marker sent in the first accepted lane cycle is kept and starts a shot.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

The failure rate of the synchronizers is estimated as
MTBF = exp(t_r / tau) / (T_0 x f_clk x f_data). The resolution time t_r is the
core period less the clock uncertainty (0.26 ns), 5% derate (0.43 ns), and the
clock-to-output and setup of the flip-flops (0.45 and 0.25 ns), so 7.3 ns. The
data rate is one pointer change per lane word on each bus, 400 MHz over the four
buses, at f_clk = 115 MHz. The flip-flop constants tau and T_0 of the kit are not
characterized, so two assumed values are given in the following table.

======================  ========  ========  ===============================
Case                    tau       T_0       MTBF of the four buses
======================  ========  ========  ===============================
typical estimate        50 ps     200 ps    about 10^49 years
pessimistic             150 ps    200 ps    about 4.7 million years
======================  ========  ========  ===============================

The ``lane_in_reset`` synchronizers change once per lane reset and add nothing
measurable.
