#####################
wfp design review
#####################

The plan was reviewed before design work by working failing cases through it,
as the requirements ask in their paragraph on the design review, and a second
review and the specification of the units found further faults. Every fault is
listed in the following table with its fix, or the reason for none, and the
testbench case, script or run that covers it, and no run of these is recorded
yet.

.. list-table::
   :header-rows: 1
   :widths: 32 9 36 23

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Each fitter sweep fitted the window before the previous bottom, so odd
       and even sweeps formed two chains and the settling test compared them.
       A strong shallow bottom stopped after two sweeps with the echo inside
       the fit, and a weak deep bottom divided by zero.
     - high
     - The sums run a guard distance behind the read and are copied to a
       snapshot whenever the peak moves, so fit k covers the window before the
       bottom of the same pass. A window of fewer than two samples gives no fit
       and no bottom (the plan, section Echo fitter).
     - testbench case ``shapes`` (strong shallow and weak deep bottom)
   * - The deskew popped all four lanes for the whole green shot. The 257-word
       infrared and transmit shots ran dry at word 256, and the green FIFOs
       overflowed, losing about 240 samples of each green waveform.
     - high
     - Each lane has its own shot length. All four lanes are popped for words
       0 to 256 and lanes 0 and 1 alone for words 257 to 512.
     - testbench case ``skew`` (full shots at 8 words of skew)
   * - A lost marker (a reset, a flipped bit, a dead lane) held the other lanes
       at their markers without limit. Their FIFOs filled, and the next shot was
       spliced onto the held words or no record came.
     - high
     - A 16-cycle marker window opens at the first marker. On expiry, overflow,
       a marker inside the shot or a lane in reset the shot is dropped, every
       lane is flushed to its next marker, and the drop and the lanes at fault
       are reported.
     - testbench case ``lanefault``
   * - The surface model SRAM has no reset. A dropout on the first shot after
       a reset read power-up contents, gave a wrong depth flagged as from the
       model, and in four-state simulation carried an unknown to ``rec_valid``.
     - high
     - The surface finder writes the empty code to all 512 words after every
       core reset. A dropout on an empty bin takes the nearest filled bin of the
       line, or else reports no surface and is not fitted.
     - testbench case ``corereset`` (dropout on the first shot after the
       reset); the four-state run is not yet covered
   * - The lane receive needed about 210,000 um² at 52% but its 250 um gap gave
       44,000, and the fitter was planned in the same column.
     - high
     - A 500 um fenced gap holds only the lane FIFOs and synchronizers, and the
       north macro row moves east, flush with the east edge. The flow reports
       every region's fill against its share of the core.
     - region report of the first floorplan, ``flow/regions.tcl``
   * - A 540-cycle sweep left 28 cycles after its 512 reads for a drain of 5
       and a one-bit-per-cycle division of 24 bits, so a six-sweep shot took at
       least 3,316 cycles.
     - high
     - The solve is bounded at 22 cycles, with the cross products on a
       pipelined multiplier and the slope and both means divided at once in
       radix 4. The worst shot is now 3,221 cycles.
     - testbench case ``workload`` (``FIGURE shot_cycles``); an assertion on
       the longest sweep is not yet covered
   * - A 16-word lane FIFO saw 16 to 17 words at 8 words of skew, because the
       returning read pointer lagged, so a write-side full flag lost samples.
     - medium
     - The FIFO holds 24 words, is written on every valid word, and judges
       overflow on the read side above a fill of 21. No read pointer crosses
       back.
     - testbench case ``skew`` (8 words on every lane pair, 20 words dropped
       and counted)
   * - The die estimate left the scan and buffer area out of its own formula,
       and its utilization was not the figure that sign-off reports.
     - medium
     - Utilization is the standard-cell area with scan over the core less macros
       and halos, at the first global placement. The die comes from the first
       synthesis.
     - ``flow/check_floorplan.tcl`` in CI
   * - The core's reset synchronizer took every domain's reset, so a lane
       retrain cleared the kernel and withdrew a held record, and the other
       lanes' read pointers jumped.
     - medium
     - A lane reset clears only its own lane end, and each domain is reset by
       its own port. The interface description gives the groups that each reset
       clears.
     - testbench case ``lanereset`` (kernel loaded and record held through each
       lane reset)
   * - A core reset made the ring pass idle bytes, so frames for stations
       further on were lost, and a frame starting at the release lost bytes.
     - medium
     - The deframer and the 8 pass-through stages take the ring reset alone.
       During a core reset frames pass, and a frame for this station gets its
       not-done bit.
     - testbench cases ``corereset`` and ``xfer``
   * - In shift mode the core chain ends were clocked at about 2.3 ns and the
       ring's at about 0.9 ns, outside the 1.2 ns window of sign-off, and
       crossing exceptions written by clock vanished.
     - medium
     - The lane and ring test clocks are taken from the core tree after its mux,
       and the crossing exceptions are written from and to pins.
     - not yet covered, the flow has no clock-tree stage yet
   * - Deconvolution delayed the waveform by the kernel's main tap, biasing the
       depth by 0.70 m at nadir for a tap of 11.5.
     - medium
     - A reference tap register is committed with the kernel, and output n is
       written at address n minus that tap.
     - testbench cases ``shapes`` (tap 11 gives the identity kernel's bottom
       and depth) and ``rate``
   * - Sweep 1 took the column start as the bottom, so its window was empty and
       no decay was ever fitted.
     - high
     - Sweep 1 only fits, over the first window that ``FIT_WINDOW`` sets, and
       the bottom is searched from sweep 2.
     - testbench case ``shapes`` (column start)
   * - The last deconvolved addresses were never written, but the fitter
       searched them and could take an older shot's samples for the bottom.
     - high
     - Outputs are computed from the reference tap to 511 past it and written
       from address 0, so every shot writes all 512 addresses of both channels.
     - testbench case ``shapes`` with reference tap 11; no case puts an echo in
       the last 23 addresses yet
   * - Surface model entries never expired, so a long infrared dropout used a
       surface measured many lines earlier, before a change of altitude.
     - medium
     - The model keeps four line slots, and each line start empties the next
       slot before it is used, so only the current line and the three before it
       are held.
     - not yet covered, no case has a dropout longer than four lines
   * - A ring or lane reset changed core signals asynchronously while logic
       that read them was still running.
     - high
     - The lane write pointer takes the core reset alone, the request and
       acknowledge toggles and their data have no reset, and each domain blocks
       its end of a crossing when its synchronizer shows the other in reset.
     - testbench cases ``xfer`` (resets in every cycle of both crossings),
       ``lanereset`` and ``ringreset``
   * - Transmit header words carry all 16 bits, so a header word with bit 12 set
       was taken for a marker.
     - medium
     - Header words are never checked for a marker, and a discarded lane 3
       marker takes its four header words with it. A lane 3 marker that is lost
       still leaves its header unguarded.
     - testbench case ``shapes`` (negative scan angles)
   * - A marker arriving just after its window expired opened a new window and
       misaligned the next shot.
     - medium
     - After a window expiry the lanes at fault discard every word for 16 more
       core cycles, about 27 words after the first marker.
     - testbench case ``skew`` (20 words of skew)
   * - A pop at a fill of 21 can meet a word being overwritten, if a pointer
       synchronizer resolves late while one lane has stalled for about 7 words.
     - low
     - None. It needs both rare events in one shot, and a fill of 22 or more is
       never read.
     - not yet covered
   * - Lanes 2 and 3 are not read while lanes 0 and 1 finish their shot, so a
       next marker sent too early overflows them.
     - low
     - None in the block. The next marker must follow at least 560 words after
       the previous one, and the shot rate gives about 2,870.
     - not yet covered
   * - A shot that one lane sends short puts its next marker inside the current
       shot, which costs the following shot as well.
     - low
     - None. The marker inside the shot is taken for a flipped bit.
     - not yet covered
   * - A surface predicted from the model carries no scan-angle correction,
       about 0.6% of the range per bin at 25 degrees.
     - low
     - None. The error is stated in the plan, section Surface finder.
     - not yet covered
   * - A ring read cut short by a frame flag after its issue can return the
       data of a later access.
     - low
     - None. Frames must be sent whole.
     - not yet covered
   * - The request and acknowledge toggles have no reset, so they start unknown
       at power-up.
     - medium
     - The core and ring resets are asserted together at power-up. The ring
       clears its toggle and the core copies it.
     - testbench case ``random`` (random start state, every reset together)
   * - A core reset can overtake a write that the ring then reports done.
     - low
     - None. The register ends at its reset value, as though the write had come
       before the reset.
     - testbench case ``xfer``
