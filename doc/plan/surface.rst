Surface finder
==============

The surface finder (``surface_finder``) gives the water surface time of each
shot. It reads the infrared and transmit waveforms of the input buffer set once,
takes the transmit pulse time and the infrared leading edge, and keeps a model of
the surface range by scan angle over the recent scan lines. When the infrared
return drops out, the model gives the surface instead. The unit runs in the filter
stage beside ``deconv``, which takes far longer, so its cycle count never limits
the throughput.

Ports
-----

The ports are listed in the following table. Every output is registered. The
result outputs hold their values from ``done`` until the next shot sets them, a
few cycles before its own ``done``.

====================  =====  ======  ===================================================
Port                  Dir    Width   Function
====================  =====  ======  ===================================================
``start``             in     1       pulse, starts one shot
``set``               in     1       input buffer set to read (``u_irtx_0`` or ``_1``)
``hdr_angle``         in     16      scan angle of the shot (transmit header word 2)
``hdr_range``         in     16      range gate delay in samples (header word 3)
``hdr_flags``         in     16      flags (header word 4), bit 0 is the line start
``cfg_ir_threshold``  in     12      infrared leading-edge threshold
``cfg_tx_threshold``  in     12      transmit leading-edge threshold
``done``              out    1       pulse, results valid
``surface``           out    13      surface time, Q9.4 sample index, 0 when ``none``
``from_model``        out    1       the surface was predicted by the model
``none``              out    1       no surface, the shot is not fitted
``irtx_*``            out    --      read bundle of ``u_irtx_0`` and ``u_irtx_1``
``irtx_q``            in     64      read data, set 1 in bits 63:32, set 0 in 31:0
``surf_*``            out    --      read and write bundle of ``u_surf``
``surf_q``            in     32      read data of ``u_surf``
``clearing``          out    1       the model is being emptied after a core reset
====================  =====  ======  ===================================================

The header ports and both thresholds are registered in the ``start`` cycle, so
a threshold written during a shot applies from the next shot. The header words
stored in the buffer at addresses 0 to 3 are not read. ``start`` is taken only
while the unit is idle and ``clearing`` is low, and the sequencer waits for both.

Time base
---------

All four lanes share one time base. Lane word index w is sampled at time w - 1,
in samples of 1/1.84 GHz (0.5435 ns). The buffer address of a word is its index
less one, so the sample at address a of ``u_irtx_p`` was taken at time a, like
green sample a. The infrared sample is held in bits 11:0 of each word and the
transmit sample in bits 27:16. Addresses 0 to 3 of the transmit half hold the
header, so transmit samples are found at addresses 4 to 255.

Leading edges
-------------

Both pulses are found by the same detector. The edge is the first address a at
which the sample before is below the threshold and the sample at a is at or
above it:

   s(a - 1) < threshold <= s(a)

The search starts at a = 1 for the infrared samples and at a = 5 for the
transmit samples, so that the sample before is always a sample of the waveform.
The time is interpolated linearly between the two samples and truncated to a
sixteenth of a sample:

   t = 16 (a - 1) + floor(16 (threshold - s(a - 1)) / (s(a) - s(a - 1)))

The fraction is found by a restoring division with five quotient bits, so t is an
exact integer from 0 to 4,080 in Q9.4. A threshold of 0 finds no edge. The
infrared time is the ``surface`` output of a shot with an infrared edge. The
suggested reset values of the two thresholds are given in the following table.

====================  ===========  ======================================
Register              Reset value  Reason
====================  ===========  ======================================
``cfg_ir_threshold``  512          one eighth of the 12-bit full scale
``cfg_tx_threshold``  2048         half scale, on the steep rise of the
                                   transmit monitor pulse
====================  ===========  ======================================

Surface model
-------------

The model is held in ``u_surf`` as 128 scan-angle bins by 4 line slots. Each word
holds the surface range of one bin in one line. The surface range is the surface
time less the transmit time plus the range gate delay, in Q.4 samples:

   range = t_ir - t_tx + 16 hdr_range

It does not depend on the range gate, so a range gate change between lines does
not disturb the model. The word at address 128 L + B belongs to line slot L and
bin B. The word format is given in the following table.

=======  ==========================================================
Bits     Content
=======  ==========================================================
31       filled (1) or empty (0)
30:24    zero
23:0     surface range, two's complement, Q.4 samples
=======  ==========================================================

The empty code is 0. The bin is taken from the scan angle, a 16-bit two's
complement binary angle of 2^-16 turn (0.00549 degrees) per LSB, in steps of
128 LSB (0.703 degrees), clamped at the ends:

   B = min(max(floor(hdr_angle / 128) + 64, 0), 127)

Bin 64 starts at nadir, and the scan range of +/-25 degrees takes bins 28 to 99.

A shot whose flags word has bit 0 set is the first shot of a new scan line. The
line slot then advances by one, modulo 4, and the 128 words of the new slot are
written with the empty code before the shot's own search or update. The model
therefore holds the current line and the three lines before it, and nothing
older. Without this expiry an entry could outlive the lines of a long infrared
dropout and give a range measured many lines earlier, before a change of
altitude. The slot is 0 after a core reset, and the first line start moves it
to 1.

A shot with both an infrared and a transmit edge writes its range into its own
bin of the current line, whatever the word held before.

Prediction
----------

A shot without an infrared edge is an infrared dropout. If its transmit edge is
also missing, ``none`` is set. Otherwise the model is read at the candidate
addresses in the following order, and the first filled word is used:

#. Bin B in line slots L, L - 1, L - 2 and L - 3 (modulo 4), newest first.
#. Bins B - 1, B + 1, B - 2, B + 2 and so on up to a distance of 127, in the
   current slot L only. A candidate outside 0 to 127 is skipped without a read
   but keeps its place in the order.

The 258 candidates are numbered from 0 in this order. The predicted surface is
the stored range converted back with this shot's own transmit time and range
gate delay:

   surface = range + t_tx - 16 hdr_range

A prediction from 0 to 8,191 is output with ``from_model`` set. A prediction
outside that span, or a search without a filled word, sets ``none``. A dropout
never writes the model.

Note that a stored range is used as it is, without a correction for the scan
angle of the shot. Over flat water the slant range grows as 1/cos of the
incidence angle, by about 0.6% per bin at 25 degrees and by much less near
nadir, so a prediction from a neighbouring bin, or from a shot at the other
edge of the same bin, carries that error.

Reset and clearing
------------------

``u_surf`` cannot be reset, so its contents are undefined after power-up. After
every release of the core reset, the finder writes the empty code to all 512
words, one word per cycle, with ``clearing`` high from the reset until the last
write. The clearing takes 513 cycles from the first clock edge after the release,
well inside the receive of the first shot (the specification, section Design). A core reset also
ends a shot in progress without ``done``, returns the line slot to 0 and sets
``surface``, ``from_model`` and ``none`` to 0. The first shot may start in the
first cycle in which ``clearing`` is low.

Cycles
------

The finder reads the 256 words of the buffer once, one per cycle. The number of
cycles from the ``start`` cycle to the ``done`` cycle is given in the following
table, where j is the number of the candidate that gave the prediction. A line
start adds 128 cycles to each case.

========================================  =============
Case                                      Cycles
========================================  =============
infrared edge found, or no transmit edge  267
dropout, candidate j filled               270 + j
dropout, no filled candidate              527
========================================  =============

The longest shot, a line start with a dropout and no filled candidate, takes 655
cycles, far fewer than the deconvolution's (section Deconvolution).
