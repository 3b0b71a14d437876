#####################
wfp design review
#####################

The plan was reviewed before design work by working failing cases through it,
as the requirements ask in their paragraph on the design review, and a second
review, the specification of the units and the first runs of the testbench,
sign-off and the layout found further faults. Every fault is listed in the
following table with its fix, or the reason for none, and what covers it: a
run of the top-level testbench (named by its ``+test`` value), the lane FIFO
testbench, one of the project's own checks, the floorplan check, a check of
the sign-off command or a run record. Every testbench run named here passes
on the frozen RTL. A row that nothing covers says so. Later rows belong to
functional ECO 1, whose cases were worked through the change by reading, cycle
by cycle, before its RTL patch was committed, and whose patches are now part
of the tree (release 1.1). The last rows belong to the 125 MHz speed grade
(release 2.0), whose budgets, cycle counts and RTL change were worked through
by reading in the same way. The rows after them belong to release 2.1: its
plan review, and a review of its specification and RTL by reading. The last
rows belong to release 2.2's clock gating: its plan review, the faults met
while the units were gated, and a review by reading of the specification's
section Clock gating and the RTL, by a reviewer who wrote neither. That
review worked every unit's loads on other units' strobes, the kernel and
attitude commits, the first cycle of a shot, a core reset and the first
access after it, lane and ring resets alone, scan shift and capture,
start-up unknowns and the crossings, and found no register whose value
differs from release 2.1's; its findings are the rows marked review. The
rows after them belong to release 2.3, the 125 MHz part. The first of them is
a fault found in the review of an earlier metal-only plan, which was
withdrawn before any run. The next three are the findings of the part's plan
review, which worked cases through the specification's section The 125 MHz
part against release 2.2's RTL, final netlist and routed layout, its
committed cases and the sign-off command's rules, by reading. The others
were found in a review of the part's section and metal-change script, and by
trying the change's path for a bit without its own inverter. The rows after
them belong to release 2.4, scan capture. The first is the finding of its
plan review, which worked cases through the plan's capture mode against
release 2.3's RTL, constraints, flow scripts and run records and the sign-off
command's timing rules, by reading. The next two were found by timing release
2.2's layout in capture and by writing the capture check. The last four are
the findings of a review by reading of the specification's section Scan
capture and the integration notes' capture section, by a reviewer who wrote
neither, which worked a ring request crossing, a Gray pointer bit, a gated
register with its enable low, an SRAM read and write, the 125 MHz part's
complemented bits and shift to capture to shift through them against the
RTL, the constraints and the tree scripts. The next five rows belong to
release 2.5, the hand-off views. They are the findings of its plan review,
which worked a lane input behind the lane clock mux, an output's early
clock-to-output at the fast corner, the insertion arcs, a reset port's
bound, the test modes' views, pin openings on Metal3 and Metal4, TopMetal2
straps as IR sources and the 125 MHz part's views against release 2.4's
hand-over scripts, constraints and integration notes and the sign-off
command's power, IR and hierarchy rules, by reading. The last four rows
belong to release 2.6: two faults of the lane deskew that lost shots which the
interface description says are received, found at the block's ports, the
125 MHz part's metal change on the layout of the mended RTL, and the view
check on that layout, whose fix is release 2.7's.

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
       and no bottom (the specification, section Echo fitter).
     - testbench run ``shapes`` (shots 701 to 703, strong shallow and weak deep
       bottom, checked against the worked cases)
   * - The deskew popped all four lanes for the whole green shot. The 257-word
       infrared and transmit shots ran dry at word 256, and the green FIFOs
       overflowed, losing about 240 samples of each green waveform.
     - high
     - Each lane has its own shot length. All four lanes are popped for words
       0 to 256 and lanes 0 and 1 alone for words 257 to 512.
     - testbench run ``skew`` (whole shots at 8 words of skew between every
       pair of lanes)
   * - A lost marker (a reset, a flipped bit, a dead lane) held the other lanes
       at their markers without limit. Their FIFOs filled, and the next shot was
       spliced onto the held words or no record came.
     - high
     - A 16-cycle marker window opens at the first marker. On expiry, overflow,
       a marker inside the shot or a lane in reset the shot is dropped, every
       lane is flushed to its next marker, and the drop and the lanes at fault
       are reported.
     - testbench run ``lanefault`` (a missing marker on each lane, a dead
       infrared lane for two shots)
   * - The surface model SRAM has no reset. A dropout on the first shot after
       a reset read power-up contents, gave a wrong depth flagged as from the
       model, and in four-state simulation carried an unknown to ``rec_valid``.
     - high
     - The surface finder writes the empty code to all 512 words after every
       core reset. A dropout on an empty bin takes the nearest filled bin of the
       line, or else reports no surface and is not fitted.
     - testbench run ``corereset`` (dropout on the first shot after the
       reset), and the four-state run of ``tests/xcheck_tb.sv`` (``make
       xcheck``), which watches ``rec_valid`` for unknowns after core resets
   * - The lane receive needed about 210,000 um² at 52% but its 250 um gap gave
       44,000, and the fitter was planned in the same column.
     - high
     - A 500 um fenced gap holds only the lane FIFOs and synchronizers, and the
       north macro row moves east, flush with the east edge. The flow reports
       every region's fill against its share of the core.
     - floorplan check, ``flow/check_floorplan.tcl`` (every lane FIFO,
       synchronizer and lane clock cell inside the fence, no other cell in it)
   * - A 540-cycle sweep left 28 cycles after its 512 reads for a drain of 5
       and a one-bit-per-cycle division of 24 bits, so a six-sweep shot took at
       least 3,316 cycles.
     - high
     - The solve is bounded at 22 cycles, with the cross products on a
       pipelined multiplier and the slope and both means divided at once in
       radix 4. The worst shot is now 3,221 cycles (the specification,
       section Echo fitter).
     - testbench runs ``workload`` (``FIGURE shot_cycles`` against 3,300) and
       ``rate`` (six-sweep shots at 34.8 kHz, none dropped); the length of a
       single sweep is not checked
   * - A 16-word lane FIFO saw 16 to 17 words at 8 words of skew, because the
       returning read pointer lagged, so a write-side full flag lost samples.
     - medium
     - The FIFO holds 24 words, is written on every valid word, and judges
       overflow on the read side above a fill of 21. No read pointer crosses
       back.
     - testbench run ``skew`` (8 words on every lane pair received, 20 words
       dropped and counted in ``STATUS``)
   * - The die estimate left the scan and buffer area out of its own formula,
       and its utilization was not the figure that sign-off reports.
     - medium
     - Utilization is the standard-cell area with scan over the core less macros
       and halos, at the first global placement. The die comes from the first
       synthesis.
     - floorplan check, ``flow/check_floorplan.tcl`` (utilization at the
       first placement)
   * - The core's reset synchronizer took every domain's reset, so a lane
       retrain cleared the kernel and withdrew a held record, and the other
       lanes' read pointers jumped.
     - medium
     - A lane reset clears only its own lane end, and each domain is reset by
       its own port. The interface description gives the groups that each reset
       clears.
     - testbench run ``lanereset`` (kernel read back and record held through
       each lane reset)
   * - A core reset made the ring pass idle bytes, so frames for stations
       further on were lost, and a frame starting at the release lost bytes.
     - medium
     - The deframer and the 8 pass-through stages take the ring reset alone.
       During a core reset frames pass, and a frame for this station gets its
       not-done bit.
     - testbench runs ``corereset`` (frames for this and another station
       around a core reset) and ``xfer``
   * - In shift mode the core chain ends were clocked at about 2.3 ns and the
       ring's at about 0.9 ns, outside the 1.2 ns window of sign-off, and
       crossing exceptions written by clock vanished.
     - medium
     - The lane and ring test clocks are taken from the core tree after its mux,
       and the crossing exceptions are written from and to pins.
     - sign-off's ``clocks`` check, which holds the registers on port paths
       near their clock's mean arrival in both modes, and the clock tree
       check, ``checks/clock_tree.tcl``, which reports that window for every
       clock in shift; both passed in the run record Third full sign-off:
       SIGNOFF PASS. The run record Balanced slices and test clocks gave
       every domain within 0.44 ns of the test clock's mean on an earlier
       placement.
   * - Deconvolution delayed the waveform by the kernel's main tap, biasing the
       depth by 0.70 m at nadir for a tap of 11.5.
     - medium
     - A reference tap register is committed with the kernel, and output n is
       written at address n minus that tap.
     - testbench runs ``shapes`` (shot 704 with tap 11 gives the depth of shot
       700 with the identity kernel) and ``rate`` (a kernel committed during
       shots)
   * - Sweep 1 took the column start as the bottom, so its window was empty and
       no decay was ever fitted.
     - high
     - Sweep 1 only fits, over the first window that ``FIT_WINDOW`` sets, and
       the bottom is searched from sweep 2.
     - testbench run ``shapes`` (shot 700, bottom 300 settled after three
       sweeps)
   * - The last deconvolved addresses were never written, but the fitter
       searched them and could take an older shot's samples for the bottom.
     - high
     - Outputs are computed from the reference tap to 511 past it and written
       from address 0, so every shot writes all 512 addresses of both channels.
     - testbench run ``shapes`` with reference tap 11; no case puts an echo in
       the last 23 addresses
   * - Surface model entries never expired, so a long infrared dropout used a
       surface measured many lines earlier, before a change of altitude.
     - medium
     - The model keeps four line slots, and each line start empties the next
       slot before it is used, so only the current line and the three before it
       are held.
     - testbench run ``limits`` (a dropout after four line starts finds its
       bin empty)
   * - A ring or lane reset changed core signals asynchronously while logic
       that read them was still running.
     - high
     - The lane write pointer takes the core reset alone, the request and
       acknowledge toggles and their data have no reset, and each domain blocks
       its end of a crossing when its synchronizer shows the other in reset.
     - testbench runs ``xfer`` (resets in every cycle of both crossings),
       ``lanereset`` and ``ringreset``
   * - Transmit header words carry all 16 bits, so a header word with bit 12 set
       was taken for a marker.
     - medium
     - Header words are never checked for a marker, and a discarded lane 3
       marker takes its four header words with it. A lane 3 marker that is lost
       still leaves its header unguarded.
     - testbench runs ``shapes`` (negative scan angles) and ``lanefault``
       (negative scan angles through every lane fault)
   * - A marker arriving just after its window expired opened a new window and
       misaligned the next shot.
     - medium
     - After a window expiry the lanes at fault discard every word for 16 more
       core cycles, about 27 words after the first marker.
     - testbench run ``skew`` (20 words of skew)
   * - A pop at a fill of 21 can meet a word being overwritten, if a pointer
       synchronizer resolves late while one lane has stalled for about 7 words.
     - low
     - No fault. With a late resolution, the Gray bit delay and both clock
       skews at their limits, at most 3 words beyond the fill are written
       when the head is loaded, so a head read at a fill of 21 is intact. The
       first head that can hold an overwritten word has a fill of 22 and
       comes with ``overflow`` (the specification, section Overflow
       threshold).
     - lane FIFO testbench, ``tests/lane_fifo_tb.sv`` (``make -f
       tests/lane_fifo.mk``), with the pointer at its worst lag: heads read
       at a fill of 21 with 24 words written, and 60 overflows, 22 of them
       with the head word overwritten and flagged in the same cycle. It fails
       with the threshold raised to 22.
   * - A next marker that lane 2 or 3 sends too early waits at the head of its
       FIFO until lanes 0 and 1 have finished their shot, so the words behind
       it overflow the FIFO.
     - low
     - None in the block. The next marker must follow at least 560 words after
       the previous one, and the shot rate gives about 2,870.
     - not covered
   * - A shot that one lane sends short puts its next marker inside the current
       shot, which costs the following shot as well.
     - low
     - None. The marker inside the shot is taken for a flipped bit.
     - not covered
   * - A surface predicted from the model carries no scan-angle correction,
       about 0.6% of the range per bin at 25 degrees.
     - low
     - None. The error is stated in the specification, section Surface
       finder.
     - not covered
   * - A ring read cut short by a frame flag after its issue can return the
       data of a later access.
     - low
     - None. Frames must be sent whole.
     - not covered
   * - The request and acknowledge toggles have no reset, so they start unknown
       at power-up.
     - medium
     - The core and ring resets are asserted together at power-up. The ring
       clears its toggle and the core copies it.
     - testbench run ``random`` (random start state, every reset together)
   * - A core reset can overtake a write that the ring then reports done.
     - low
     - None. The register ends at its reset value, as though the write had come
       before the reset.
     - testbench run ``xfer`` (a core reset in every core cycle of a write)
   * - The first shot after a kernel commit was filtered with the old
       reference tap. The deconvolution loads its first read address in its
       start cycle, which is the commit edge, so channel 0 took the old tap and
       channel 1 the new one (bottom 311 instead of 300).
     - high
     - The register bank passes the committing reference tap through to the
       deconvolution in the commit cycle.
     - testbench runs ``shapes`` (shot 704) and ``rate``
   * - The specification let the ring port accept a frame at the first ring
       edge after a ring reset, but the station's reset synchronizer releases
       it only at the second edge, so bytes sampled at the first two edges
       leave without their frame flag.
     - medium
     - The specification gives the third ring edge after ``ring_rst_n`` rises
       as the first that accepts a frame, and the testbench follows it.
     - testbench runs ``ringreset`` (a write at the first edge neither marked
       nor performed, one at the third edge performed) and ``xfer``
   * - A lane reset inside the marker window was covered only where the
       deskew's drop also discarded the lane's words, so a lane FIFO without
       its own flush on ``lane_in_reset`` passed every case.
     - medium
     - Each lane is reset inside the window with its marker and one word
       stored, and the other lanes arrive after the core has seen the reset
       end. Without the flush the stale marker aligns and a record spliced
       across the reset appears.
     - testbench run ``lanefault`` (every lane)
   * - Sign-off's RTL check paired 30 to 32 registers of the fitter's guard
       delay line wrongly, because it names the elements of an ascending
       one-bit array by their place in the range.
     - low
     - The delay line is declared with the descending range
       ``[LINE_LENGTH-2:0]``, which the check pairs correctly.
     - sign-off's ``rtl`` check, which passed on the committed RTL in the run
       record Third full sign-off: SIGNOFF PASS, and the trials of each range
       in the run record Sign-off's RTL check on the placed netlist
   * - The testbench run ``corereset`` hung on the placed netlist in
       sign-off's simulation without delays, and passed on the RTL, on the
       synthesized netlist and on the placed netlist in the four-state
       simulator.
     - low
     - None needed in the design. The bench built for that run read case
       files that were rewritten for a new ring agent while it ran, and held
       ``core_rst_n`` low for 65,539 ring cycles instead of 3. With matching
       files the RTL and every netlist pass, and with the mixed files the RTL
       and both netlists hang alike. Sign-off runs from a clean clone of one
       commit.
     - run record "Gate-level corereset hang located", and sign-off's
       ``gatesim`` check, which passed on the committed RTL in the run record
       "Third full sign-off: SIGNOFF PASS"
   * - From the all-ones start state of sign-off's netlist simulation, the
       testbench's watchdog read its limit before the main block had loaded
       it and waited 2^32-1 us, so a hang from that start was never caught.
     - low
     - The watchdog reads its limit 1 ns after the clocks start. With the
       limit of ``corereset`` cut to 50 us in a scratch copy, the former bench
       ran to its end at 443 us from all ones, and the bench now stops at
       50 us from all ones and from a random start.
     - sign-off's ``gatesim`` check (every run from all ones), in the run
       record "Release 1.0"
   * - A shot that met no free input buffer set and that the alignment then
       dropped (a word with bit 12 set inside it, a lane FIFO overflow or a
       lane reset) was counted twice, once at its markers and once at the
       drop, and twice in one cycle when the fault came in the first cycle
       after the markers (release 1.0).
     - medium
     - Functional ECO 1. The shot writer marks an alignment drop of a shot
       that holds no input set (``rx_refused_abort``), and the sequencer does
       not count that drop. No register is added, and only the drop counters
       change.
     - testbench runs ``lanefault`` (refused shots dropped in the cycle of
       their refusal, at word 100, at word 512, by a lane FIFO overflow and by
       a lane 1 reset), ``limits`` (253 drops and then a double case, read as
       254), ``ringreset`` and ``corereset`` of the patched copy, and the drop
       total testbench (65,533 drops, then two double cases, read as 65,534
       and 65,535). Each fails on release 1.0's RTL.
   * - A shot dropped at word indices 1 to 4 (a word with bit 12 set on lanes
       0 to 2, a lane reset or an overflow of another lane) leaves the rest of
       the transmit header in lane 3's FIFO unguarded. A header word with bit
       12 set (shot 0x1007, scan angle 0xFF00) then opens a window that
       expires, so one lost shot is counted twice with lanes 0 to 2 at fault,
       or it aligns a shot that was never sent.
     - medium
     - None in ECO 1, which changes the counting rule alone. Release 2.1 loads
       the deskew's header skip count with the 5 - k header words still due
       at a drop at header word k and clears it when lane 3 is flushed
       (specification, section Deskew; interface description, section Drops).
     - testbench run ``lanefault`` (drops at header words 1 to 4 by a word
       with bit 12 set, by lane 1, 2 and 3 resets and by an overflow while
       lane 3 pauses, with shot 0x1007 and scan angle 0xFF00, each counted
       once); it fails on release 2.0's RTL with "shot 4104 drop field 2,
       expected 1"
   * - A shot whose markers stand at every FIFO head in the cycle after a shot
       drop reads ``rx_set_ready`` and ``rx_set`` before ``rx_abort`` moves
       the claim pointer back. With the other set free, the writer fills that
       set while the sequencer marks the freed one as receiving, so the shot's
       record comes from a stale set (release 1.0 and 1.1).
     - low
     - None in ECO 1. In release 2.1 ``rx_set_ready`` is high and ``rx_set``
       names the freed set in the cycle of ``rx_abort`` (specification,
       section Buffer sets), with an assertion that every write goes to a set
       in the receiving state.
     - testbench run ``skew`` (16 shots whose markers follow a drop at once,
       10 with the other set free and 6 with it held); it fails on release
       2.0's RTL with "shot 1501 got 05dd2e71036c019b expected
       05dd35c103f6019b". The bad input ``rx_set_stale.sed`` restores release
       2.0's offer and makes the assertion fire.
   * - In release 1.1 a refusal and a counted alignment drop never fall in
       one cycle, so the drop counters' path for two events in one cycle
       cannot be driven, and mutants of it change no output.
     - low
     - None in the RTL. The plan states that at most one counted event falls
       in a cycle.
     - sign-off's mutant check on the patched copy (30 of 30 and 19 of 20
       caught, the one survivor in the surface finder)
   * - At 8.0 ns the shared tap of the fitter's two channels was the core
       clock's slowest path (+0.068 ns), and a first fix that registered the
       tap one cycle late summed a stale delay-line sample when a shot started
       right after the last one ended.
     - high
     - Each channel takes the tap from a register of its own, loaded on the
       events that load the sweep counter and the guard, with an assertion
       that each copy equals the tap whenever the fitter is not idle
       (specification, section Echo fitter; run record "Fitter channel tap").
     - every testbench run at 8.0 and 8.695 ns, with the assertion; the bad
       input ``channel_tap_stale.sed`` makes it fire in all 12 runs, and it
       fired on the first fix in ``limits`` and ``backpressure``
   * - The 125 MHz grade serves a 2.0 GS/s digitizer, whose sample period is
       0.5 ns, but the depth unit converts samples to metres with the range
       scale of 1.84 GS/s (85,423 in Q3.14). Depth and offset then read 8.7%
       too large at that grade (surface 40.3 and bottom 260 samples at nadir:
       13.426 m for 12.352 m).
     - high
     - None in release 2.0, which kept release 1.1's function. Release 2.1
       makes the range scale the ``RANGE_SCALE`` register (0x0009, reset
       85,423), which a 125 MHz chip writes with 78,589 (interface
       description, section Registers).
     - testbench run ``limits`` (depths and offsets at 85,423 and 78,589
       against the model bit for bit); it fails on release 2.0's RTL with
       "shot 2104 got 0838477c070a009b expected 083841c4067a009b"
   * - The budget of the core clock tree at 8.0 ns gave 0.45 ns of skew while
       the first layouts at 8.0 ns measured 0.49 to 0.52 ns, because the
       macros' clock pins came before every register and the gated read-data
       capture registers came last.
     - medium
     - The tree delays each macro's clock pin by whole buffers up to the
       earliest register, and the budget counts the gated branches (run
       record "Core tree at 8.0 ns", specification, section Speed grades).
     - own clock tree check on the release layout, and the run record
   * - The record output and ``rec_ready`` budgets at 8.0 ns were counted from
       a zero clock, where the constraints count port budgets from the core
       clock's mean arrival, and they named output flip-flops at the north
       pins that the record FIFO does not have (``rec_data`` is a 4:1
       multiplexer of the FIFO entries).
     - low
     - The budgets are stated from the mean arrival, as the constraints take
       them, and the multiplexer is named (specification, section Speed
       grades). The paths meet by +0.79 and +1.61 ns in the first layouts at
       8.0 ns.
     - sign-off's ``slack`` and ``clocks`` checks of both grades
   * - Figures that change with the core period were missing at 8.0 ns: the
       receive stage (about 641 cycles), the flush after a window expiry
       (about 25 words, so a marker 26 words late costs two drops at 8.0 ns
       and one at 8.695 ns) and the bench's shortest core reset (14 core
       cycles, 112 ns at 8.0 ns against the stated 3 ring cycles).
     - low
     - The specification's section Speed grades gives each at both periods.
       In release 2.1 the testbench's shortest core reset is 16 core cycles
       and at least 3 ring cycles at both periods (119.98 ns at 8.0 ns with
       the bench's 39.995 ns ring clock), and the interface description
       gives a late marker's outcome at each grade.
     - testbench run ``skew``, which sends markers 26 words late on lanes 3
       and 1 and expects one count each at 8.695 ns and two at 8.0 ns. Release
       2.0 already behaves so, and the run passes on its RTL.
   * - Spare cells with tied inputs and spare flip-flops outside the chains,
       spread evenly (plan review of release 2.1): a plain spare flip-flop
       fails the scan-swap check, a spare scan flip-flop outside a chain fails
       chain cover, those in the lane fence belong to no fence group, and tied
       clock pins are sinks that no clock reaches.
     - high
     - Spare flip-flops are scan flip-flops with data and reset tied, on a
       leaf of their domain's tree and in its chain, and each lane end's
       group is a member of the fence group. Spare gates are allowed as
       constant outputs (specification, section Floorplan).
     - floorplan, scan-chain and clock tree checks and sign-off's structure
       check on the release 2.1 layout
   * - A marker window counted in core cycles makes a late marker's outcome
       depend on the grade: 12 words late is received at 8.695 ns and can be
       dropped at 8.0 ns, and 26 words late costs one count at 8.695 ns and
       two at 8.0 ns (plan review of release 2.1). A flush counted in lane
       words instead would never end on a dead lane.
     - medium
     - The window and the discard stay in core cycles, both outcomes lie
       beyond the 8 words that the block must absorb, and the interface
       description gives the outcome of 11 to 28 words at each grade.
     - testbench run ``skew`` at 8.0 and 8.695 ns (26 words late)
   * - A core reset returns ``RANGE_SCALE`` to 85,423 unseen, so a 125 MHz
       chip that resets the core alone reads every later record 8.7% long
       (surface 40.3 and bottom 260 at nadir: 13.426 m for 12.352 m) (plan
       review of release 2.1).
     - medium
     - ``STATUS`` bit 21 is set by a core reset and cleared by a write of 1,
       and the integration notes list what to write after a core reset. A
       review of the change by reading found that clearing the bit after the
       writes could hide a second core reset between them, so the notes clear
       it first and read it again after the writes.
     - testbench run ``corereset`` at 8.0 ns (RANGE_SCALE at 78,589, a core
       reset in mid-traffic, bit 21 read as 1 and not cleared by a write of
       0, RANGE_SCALE read as 85,423 and written again, then checked depths);
       it fails on release 2.0's RTL with "frame 27 ... left as
       0100000100000000, expected 0100000100200000"
   * - ``RANGE_SCALE`` at 131,071 with ``INDEX`` at 1.0 gives a scale product
       of 131,072, one past the 18-bit signed range, which would wrap and
       give 0.125 m for 31 m (plan review of release 2.1).
     - low
     - The product is held at 131,071, the exact scale at an index of 1.0,
       so every value of the field is legal (specification, section Depth
       unit).
     - testbench run ``limits`` (0 and 131,071 with ``INDEX`` at 0x8000
       against the model bit for bit); it fails on release 2.0's RTL with
       "shot 2200 got 0898477c070a009b expected 089800000000009b"
   * - A lane 3 reset during the header skip, after a gap in lane 3, ends the
       skip while header words of the dropped shot are still to come, so one
       of them with bit 12 set opens a window that expires (found by reading
       the release 2.1 change).
     - low
     - None in the RTL. A reset during a gap already leaves the words after
       it unguarded, as a lost lane 3 marker does; the interface description
       states it.
     - not covered by a testbench run; seen in a scratch harness of the
       deskew that is not kept
   * - A frame for this station whose byte 0 is sampled in the last 5 ring
       edges of a core reset is issued after the release, and a write is then
       performed and reported done, where the interface description said that
       every frame during a core reset leaves with bit 7 set (found by reading
       the release 2.1 change).
     - low
     - None in the RTL, since the core has settled by then at both grades.
       The interface description states the boundary.
     - not covered by a testbench run
   * - Two mutants survived release 2.0's testbench: the fitter's extra sweep,
       caught only by an extra bench, and the surface finder's ``tx_found``
       stuck at 0 in the search branch.
     - low
     - The testbench's sustained workload now fails above the specification's
       3,300 core cycles a shot, which catches the extra sweep. The
       ``tx_found`` mutant only starts the surface-model search at candidate
       0 instead of 1, one cycle later, and the search always ends long before
       the deconvolution of the same shot, so no port shows it.
     - sign-off's mutant check; ``tx_found`` stays a listed survivor
   * - The sign-off configurations compare the layout with release 2.2's own
       netlist and RTL, so a wrong clock gate enable sits on both sides and
       passes. An enable of ``drop_events != 0`` on ``drops_since`` misses its
       clear at ``rx_done`` when no shot was dropped, and a record that
       reports 2 earlier drops is followed by another reporting 2 instead of
       0 (plan review of section Clock gating).
     - high
     - Each gated unit is proved equal to release 2.1's unit register by
       register, the gates taken as enables, and ``signoff/wfp_since21.toml``
       runs sign-off's ``equiv`` on the layout against the netlist
       synthesized from release 2.1's commit, and ``rtl`` against that
       commit's RTL.
     - ``make unit_eq`` (the sequencer's proof fails on that enable);
       ``make since21`` on the release layout
   * - An enable built from the unit's own state alone misses loads on
       another unit's strobe. The depth unit loads ``delta`` and
       ``scan_angle`` on ``start && !busy``, where its own state is idle, so
       every record would take the previous shot's travel time. The record
       output's entry enable ``write_pointer == i`` overwrites the head while
       the FIFO is full (plan review).
     - high
     - Every enable is exactly the register's release 2.1 load condition,
       from the unit's own registers and the core-clock strobes that it
       receives, never from another clock domain (specification, section
       Clock gating).
     - ``make unit_eq`` (the depth unit's proof fails on an own-state
       enable); ``make since21``; the locked testbench
   * - The fitter's pipelines (logarithm, delay line, terms, exponent,
       residual, both multipliers, search and tap counters) load in every
       cycle and have no hold path, yet the plan gated them by pipeline
       stage. Gated by ``solving``, the multipliers would hold ``snap_t²``
       through idle time where release 2.1 computes in every cycle, and the
       proof against release 2.1 fails on them (plan review).
     - medium
     - A register with no hold path keeps its free-running clock, and the
       power budget counts it as ungated.
     - ``make unit_eq``; ``make since21``
   * - A register with an asynchronous reset behind a gate that is shut
       through the reset is never reset in the testbench's simulator when the
       core reset is low from the first instant, since it applies the reset
       only at an edge of the register's clock; the register bank's
       configuration registers read 0 and 11 of 12 runs failed, and a random
       start left the surface finder's ``line`` and ``bin`` at their start
       values (found while gating the units).
     - high
     - Such gates also open while ``core_starting`` (the register bank's
       ``!settle[0]``) is high, from a core reset to the first edge after
       it, and the registers keep their load condition; the surface finder
       uses its own ``clearing``; the CORDIC's and square root's counts keep
       the free clock (specification, section Clock gating).
     - the locked testbench, ``random`` run; sign-off's gate-level runs from
       random and all-ones starts
   * - The transmit flags gate served one flip-flop in the synthesized
       netlist, since only bit 0 of the word is read, against the rule of at
       least 8 (review of the specification and RTL).
     - low
     - The flags word keeps the free clock.
     - ``make gate_table`` (fails on the netlist of ``24c92ad``)
   * - The specification's flip-flop counts were those of each unit
       synthesized alone, which keeps registers that nothing reads (transmit
       flags, lane flag bits), so 57 gated flip-flops did not exist in the
       layout (review).
     - low
     - The counts are those of the synthesized netlist, generated by
       ``make gate_table``.
     - ``make gate_table``
   * - The specification said that the chains keep their order; they are
       stitched by placement, and 33 of 8,214 flip-flops kept their position
       (review).
     - low
     - Only the chain count and lengths are claimed.
     - the project's scan shift check (17 chains, each of its length)
   * - Several enables open where no register of the group loads (the
       surface finder's address, model data and read gates in SETUP, DECIDE
       and CLEAR_LINE), against the rule that an enable is exactly the load
       condition (review).
     - low
     - The rule allows a wider enable where each register keeps its load
       condition in its data path, and names the gates that use it.
     - ``make unit_eq``; ``make since21``
   * - The fitter's read, word, cycle and sum gates are open in 68% of the
       workload's cycles, where the plan keeps a group that loads in most
       cycles on the free clock (review).
     - low
     - Kept gated: they hold in a third of the cycles and save about 0.3 mW
       at 125 MHz. The specification states the rule that they follow.
     - ``make power_estimate`` (gate duty on the RTL workload)
   * - ``core_starting`` was used in the top level's port lists before its
       declaration, which a strict simulator refuses (review).
     - low
     - Declared with the reset signals.
     - synthesis log without SV-003
   * - The deconvolution's ``raw_en`` stuck at 1 survived the testbench:
       reads past the waveform wrap to its first samples, and an idle
       deconvolution keeps its address and enable on the input set that it
       read last, which the shot writer may be filling behind a stalled
       filter; no testbench case used a reference tap that reaches past
       sample 511 together with a full record port (the mutant check of the
       gated RTL).
     - low
     - None in the RTL, which is right; the case was missing. A case with
       the reference tap at 23 and a tap-0 coefficient, then shots behind a
       record port held low, shows both.
     - extra bench of ``signoff/wfp125.toml``, ``+test=kerneledge``
       (``tests/gen_kernel_edge.py``); fails on the mutant at shots 1300 and
       1311
   * - Four mutants of the gated RTL survive and cannot change the ports:
       bit 14 of a raw read register (only bits 11 to 0 are read), the
       attitude commit condition in the pitch's data path (the gate opens
       without a commit only in the first edge after a reset, when pitch and
       its shadow are both reset), FINISH dropped from the surface finder's
       result gate (it loads only ``candidate <= 0`` there, and ``candidate``
       is set before it is read), and ``irtx_addr`` cleared in every
       CLEAR_LINE cycle (it is already 0 there).
     - low
     - None; listed survivors. At the release run sign-off's mutant check
       proved the first and third equivalent, and the other two survive.
     - port traces of the tree and of each mutated copy equal in 30 runs
       (15 scenarios at both core periods), not kept
   * - The sequencer's buffer sets and the record FIFO had a gate for each
       element, so each array was written on several clocks; sign-off's
       ``rtl`` check keeps an array read at a run-time index as a memory,
       could not map it to flip-flops and failed to read the RTL (found by
       the first release run's sign-off).
     - medium
     - Each such array has one gate, enabled by any of its writes, and is
       written by index on one clock, as in release 2.1.
     - sign-off's ``rtl`` check at the release run; ``make unit_eq``
   * - Listing the layers of a metal-only change under ``[frozen] layers``
       fails sign-off's frozen check, since that setting names the layers
       that must stay unchanged. A change routed on Metal2 and Metal3 fails on
       its own new wires, and Metal5 and the top metals, which should be
       held, are never compared. Such a configuration also cannot include
       ``signoff/wfp_common.toml``, which sets the design's files (review of
       an earlier metal-only plan).
     - medium
     - ``[frozen] layers`` lists the held layers (Metal5, Via4, TopMetal1,
       TopVia1, TopMetal2, TopVia2), and the other nets on Metal1 to Metal4
       are held by the ``nets_rerouted`` target. ``signoff/wfp125_part.toml``
       includes the 125 MHz grade's locked limits, the power settings and
       the common file, which no longer sets the files since release 2.2
       (specification, section The 125 MHz part).
     - sign-off's ``frozen`` check of ``signoff/wfp125_part.toml`` on the
       part's layout (``make part_signoff``), 12 of 12 items passed in the
       release 2.3 run
   * - The planned inversions sat on the wrong side of the flip-flops. A bit
       that resets to 1 is stored inverted. ``range_scale[1]`` takes its D
       pin straight from an ``a22oi`` (``_41681_``), whose inversion cannot
       be bypassed in metal, and one ``inv_1`` after Q (``_40361_``) feeds
       its three readers. A bit that resets to 0, such as ``range_scale[4]``,
       has its ``inv_1`` (``_41686_``) between the ``a22oi`` and D. A spare
       inverter before D, as planned, inverted the five 0-to-1 bits twice
       and needed 15 spare inverters, from only two spare groups within
       150 um (g02, g19) (plan review of release 2.3).
     - medium
     - Each bit's own inverter, 1.4 to 19.7 um from its flip-flop, moves
       across the flip-flop in metal, and the depth unit's copy, the
       read-back gate and the hold input take the true value. No spare cell
       is used, 30 nets change, and at most 60 nets may be rerouted
       (specification, section The 125 MHz part).
     - sign-off's ``frozen`` check of ``signoff/wfp125_part.toml`` with no
       cell added, removed, moved or resized and at most 60 nets rerouted
       (``make part_signoff``), passed with 0 cells changed and 30 nets
       rerouted in the release 2.3 run; ``make part_bench`` (the patched
       testbench)
   * - The planned proof of the part against release 2.2's final netlist
       could not pass. Both netlists reset the ten flip-flops to 0, and the
       part stores the complement of release 2.2's value. Paired at the same
       polarity, 30 registers differ (the ten, the depth unit's copies and
       ``ack_rdata``), and paired as complements the next states agree but
       the ten reset states differ, so the equivalence checker fails either
       way (plan review of release 2.3).
     - medium
     - The ten are paired as complements, and the proof's script passes only
       when the points that differ are exactly those ten reset states. A bad
       input that changes an eleventh register must fail it. The checker's
       own complement pairing needs plain clock and reset controls, which
       the test-mode multiplexers do not meet, so the script turns the ten
       flip-flops in its copy of the part's netlist and runs a certified
       next-state proof and a reset-state run.
     - ``make part_eq`` on the part's final netlist, passed in the release
       2.3 run; its bad inputs ``make part_eq_bad`` (an eleventh bit, nine
       bits, release 2.2's netlist, a reader left behind), each failed
   * - Release 2.2's committed cases fail on the part. They were generated
       by the model at the reset ``RANGE_SCALE`` of 85,423, and the bench
       compares every record bit. The runs ``workload``, ``rate``, ``skew``,
       ``lanefault``, ``lanereset``, ``ringreset``, ``xfer``,
       ``backpressure``, ``shapes`` and ``random`` never write the register,
       so on the part every depth and offset reads 0.920 times the expected
       value, and ``limits`` and ``corereset`` expect a read of 85,423 after
       a reset (plan review of release 2.3).
     - low
     - The part's cases are generated by the patched model at 78,589, which
       changes every depth and offset taken before a ``RANGE_SCALE`` write
       and every read of the register after a reset.
     - ``make part_bench`` (the patched testbench at 8.0 ns on the part's
       cases), which fails in all 12 runs on release 2.2's RTL and passes
       on the part's with 3,178 cycles a shot
   * - ``make part_signoff`` was listed as a phony target before it had a
       rule, so make reported nothing to do and passed (review of the
       part's section and metal-change script).
     - medium
     - The target has its rule, which runs sign-off, the own checks and the
       proofs, and fails on any of them.
     - ``make signoff`` (release 2.3 run)
   * - The part's configuration left out the 125 MHz grade's extra benches
       (the workload held to 3,300 cycles a shot, and the kernel edge case),
       although the patch gives the kernel edge case's generator the part
       (review of the part's section and metal-change script).
     - medium
     - ``signoff/wfp125_part.toml`` runs both extra benches from the patched
       copy, with the kernel edge case generated for the part.
     - sign-off's ``mutants`` and ``coverage`` under ``wfp125_part``
   * - The metal-change report printed its cell counts as constants, and
       the placement was compared only before the route, so nothing in
       ``make part_layout`` measured the cells after routing (review of the
       part's section and metal-change script).
     - low
     - The script takes the placement again after the route, reports the
       counts measured and stops on any change, and the DEF comparison with
       ``--held`` fails on any cell added, removed, resized or moved.
     - ``make part_layout``
   * - The change's timing report followed ``GRADE``, so
       ``make GRADE=115 part_layout`` would have timed the part at 8.695 ns
       (review of the part's section and metal-change script).
     - low
     - The part's stage reads the 125 MHz grade's constraints by name.
     - ``make part_layout``
   * - Nothing checked that the start database was release 2.2's. A changed
       rebuild of release 2.2 would have been changed in metal, and its
       frozen check would compare it with itself (review of the part's
       section and metal-change script).
     - low
     - The start is copied only when release 2.2's final DEF has the SHA-256
       of release 2.2's run (``4f168447...``).
     - ``make part_layout``
   * - The specification said that the script finds the inverters and gates
       by name, where only the flip-flops are found by name, and its table
       of targets left out ``part_layout_bad`` and ``part_eq_bad`` (review
       of the part's section and metal-change script).
     - low
     - The section says that the inverters, gates and readers are found
       through their connections, and lists both targets.
     - reading
   * - The metal change's path for a bit without its own inverter stopped
       at its first reconnection, because the spare gates and their tie nets
       are dont_touch, and that mark also bars reconnecting a pin. The path
       had never run, since every bit of the part has its own inverter
       (found by trying the path after the release run).
     - low
     - The stage lifts the mark of each cell and net that a move touches
       and sets it again after the move. The part's final DEF is unchanged
       byte for byte.
     - ``make part_spare_trial`` (bits 4 and 11 on spare inverters, proved
       to be the part by the equivalence checker)
   * - The edges of ``scan_en`` into and out of capture were timed in no
       mode. The functional constraints hold it at 0 and the shift
       constraints at 1, and a capture mode arranged like shift's would hold
       it at 0 too. Nothing then timed its fall before the capture edge or its
       rise before the first unload edge, at the scan enables of 8,214
       flip-flops, the test enables of 227 clock gates (a late fall lets a
       gate's latch pass the capture edge to registers whose functional
       enable is 0) and ``A_MEN = en & ~scan_en`` of the nine SRAM wrappers (a
       late rise gives a macro a second access on the first unload edge)
       (plan review of release 2.4).
     - medium
     - The capture constraints hold only ``test_mode`` by case analysis, and
       ``scan_en`` takes the test ports' input delay of 0 to 10 ns against
       the test clock's mean arrival, so that capture times both edges at
       every scan enable, clock gate test enable and SRAM enable, with the
       gates' latch checks. The integration notes give the window in which
       the tester may move it (specification, section Scan capture).
     - sign-off's ``slack`` and ``constrained`` checks in the ``capture``
       mode of ``signoff/wfp125.toml``, ``signoff/wfp.toml`` and
       ``signoff/wfp125_part.toml`` (``make signoff``), with the paths of
       ``scan_en`` in the capture timing report
   * - Timed in capture, release 2.2's layout missed hold at the fast corner
       on 50 paths from the ring's request registers (``req_addr``,
       ``req_wdata``, ``req_write``, ``req_toggle``) into the register bank
       and its request synchronizer, by up to 0.078 ns. Each is a direct
       wire, and the ring's 182-flop tree took the test clock 0.23 ns before
       the bank's at the fast corner, from the same trunk net as the deeper
       lane trees (found by timing release 2.2 in capture).
     - medium
     - The tree stage puts four balance buffers ahead of the ring mux's test
       tap, which brings the ring within 0.10 ns of the bank, and hold repair
       sees the capture mode beside func and shift. Capture hold is then
       +0.044 ns at the fast corner.
     - sign-off's ``slack`` check in the ``capture`` mode (``make
       signoff``); run record "Scan capture timing and closure"
   * - ``kernel[16*tap_index +: 16]`` in the deconvolution reads past the
       384-bit kernel when ``step_d2`` holds 24 to 30, and the RTL then gives
       ``u_deconv.coefficient`` no value, where the netlist gives a defined
       one. The function never reaches these states, but a random scan load
       does (found by writing the capture check).
     - low
     - None in the RTL, since no reachable state is affected and the frozen
       RTL stays release 2.2's. The capture check masks the 16 flip-flops in
       a pattern only where the RTL gives them no value, and the
       specification lists them among the registers to mask against the RTL.
     - ``make scan_capture`` (the 16 flip-flops masked in 7 of 64 patterns)
   * - The integration notes told the tester to move ``scan_en`` from M to
       M + 10 ns after an edge but gave no value of M, which depends on the
       corner, and still gave release 2.2's test clock insertion and skew
       (review of the capture sections).
     - medium
     - The notes give the window at both corners, 2.22 to 10.99 ns after the
       edge at the pin, and include the test clock's table (insertion, mean
       and spread in shift and capture at both corners) generated from the
       release run's clock tree check.
     - the clock tree check of the release run; run record "Release 2.4"
   * - The specification's register table said that both stages of a
       ``reset_sync`` capture 1, where the second captures the loaded first,
       and that every ``sync_2ff`` first stage captures the other domain's
       flip-flop, where six take an inverted reset port and capture 0 (review
       of the capture sections).
     - low
     - The table gives each stage and the six port-fed synchronizers
       separately.
     - ``make scan_capture`` (every flip-flop compared against the RTL)
   * - The sections said that an SRAM read data register captures the
       macro's output after its last access, where a write leaves the output
       unchanged, so a pattern generator carrying the contents would predict
       a written word wrongly (review of the capture sections).
     - low
     - The sections say last read, and that a write leaves the output
       unchanged.
     - none beyond the review; the kit's SRAM model was read
   * - The sections said that a clock gate's enable in capture comes from the
       loaded registers, where the ring's request gate also reads
       ``ring_in_frame`` (review of the capture sections).
     - low
     - The sections say the loaded registers and the applied inputs.
     - none beyond the review
   * - A comparison frame without on-chip variation shows no fault in the
       derate. ``lane_data0[0]`` is captured behind the lane clock mux with
       about 1.1 ns of data path against 1.5 to 1.8 ns of lane clock
       insertion, and ``rec_valid`` has about 3.2 ns of clock-to-output at
       the slow corner. A chip's derate scales a view's delay arcs but not
       its setup and hold. A view without the 5% derate is optimistic on
       the checks, and one with it is counted twice on the outputs by a chip
       that derates the instance (plan review of release 2.5).
     - high
     - The frame carries the derate. Flat timing has the block's 5% derate,
       and the view is timed as the integration notes tell the chip to time
       it. The views hold the derate in their setup and hold arcs and not in
       their delay arcs, so the notes tell the chip to derate the instance's
       delay arcs, the clock tree arcs included, by exactly 0.95 early and
       1.05 late, and not its checks. Timed so, every arc is within the
       tolerance; timed without the instance's derate, release 2.4's views
       are up to 0.33 ns optimistic on the outputs.
     - view check at the three corners (``make handoff``, ``make
       part_handoff``); run record "Hand-off views against flat timing"
   * - A one-sided pass rule cannot fail its own bad input. One arc moved by
       50 ps the pessimistic way passes a rule that bounds optimism alone,
       and moved the optimistic way it could be listed. The insertion arcs,
       which only the chip's tree builder reads, have no optimistic side
       (plan review of release 2.5).
     - high
     - The tolerance is two-sided. A pin beyond it on the optimistic side
       fails until the view is corrected, one beyond it on the pessimistic
       side fails unless a committed list holds it with its figure and
       reason, and an insertion arc fails beyond it either way. The bad
       inputs move ``rec_valid``'s clock-to-output arc by 50 ps each way.
     - view check and its bad inputs (``view_check_bad.rpt`` in both
       hand-over folders)
   * - Pin openings judged against the abstract alone let a short through.
       A pin 5 um inside the die lies under the obstruction, and an opening
       deep enough to reach it goes 1.2 um into the core, since the die
       edge lies 3.78 um from the core. The router then connects with no
       marker and no stub crosses the block, but another net's Metal4 wire
       under the opening would short in the chip (plan review of release
       2.5).
     - high
     - An opening reaches no further than its pin and the layer's spacing,
       and is checked against the final DEF: no shape of another net on that
       layer within the opening grown by the spacing. No test wire may lie
       inside the block's outline except on a pin.
     - pin access test of the abstract, with a pin 5 um inside the die and
       an opening that uncovers another net's wire as bad inputs
   * - The flat reference would read the view's own SPEF. The views are
       written from the hand-over SPEF, so a fault there (a fast SPEF at the
       slow scale, 1.12 for 0.88) moves both sides alike, and the chip checks
       hold at the formatter with an output that is too late (plan review of
       release 2.5).
     - medium
     - Flat timing takes sign-off's own parasitics of the corner, with the
       hand-over netlist's port-net renames applied, and the hand-over SPEF
       only reaches the views.
     - view check, with a fast view written from parasitics at the slow
       corner's scale as a bad input
   * - The plan's first step for IR drop assumed that sign-off fed each
       supply along the whole length of its TopMetal1 pins. Sign-off's
       power configuration already holds 304 VDD and 266 VSS crossings of an
       assumed chip TopMetal2 grid, from ``flow/power_sources.py``, which
       give the 0.49 mV of the notes, and a test floorplan with strap
       figures of its own could connect other points than those judged (plan
       review of release 2.5).
     - low
     - The premise is corrected. The test floorplan drops straps onto the
       abstract's power pins from the same definition as sign-off's feed
       points, and the chip grid's own drop stays the chip's.
     - feed test of the abstract, and sign-off's ``ir`` on the same points
   * - In words 257 to 512 the deskew read lanes 0 and 1 alone, so words that
       lanes 2 and 3 sent beyond their shot stayed in their FIFOs. About 25
       or more such words overflowed a FIFO and dropped the shot, and a lane
       that held ``lane_validN`` high with filler words between shots lost
       every shot.
     - high
     - While words 257 to 512 are due, lanes 2 and 3 discard every word that
       is not a marker in every cycle, whether or not a word is delivered, as
       between shots, and a marker stays at the head for the next shot
       (specification, section Deskew).
     - testbench run ``rate`` (``make bench``), shots 212 to 218: 40 words
       beyond the shot on lane 2, lane 3 and both, then filler on every lane
       between shots with a pause of lanes 0 and 1
   * - A shot dropped for a lane 3 word with bit 12 set at index 5 to 256
       took that word for a discarded transmit marker and skipped the four
       lane 3 words after it. At index 253 to 256 the skip reached the next
       shot's marker, whose window then expired, so one corrupted sample cost
       two shots, each counted with lane 3 at fault.
     - medium
     - A drop inside a shot loads the header skip only by the rule of the
       header (5 - k words at header word k), so a corrupted sample is
       discarded alone. A true lane 3 marker inside a shot, from a shot sent
       short, is then discarded alone too and leaves its header unguarded,
       like a lost marker (specification, section Deskew).
     - testbench run ``lanefault`` (``make bench``), shots 400 to 407: bit 12
       at lane 3 index 253, 254, 255 and 256, each followed by a clean shot
   * - On the layout of the mended RTL, synthesis gave five of the ten
       ``RANGE_SCALE`` bits of the 125 MHz part no inverter of their own, so
       the metal change stopped on them, and with spare inverters it
       rerouted bit 6's output net, which the router had taken onto Metal5,
       a layer that the part holds.
     - medium
     - The five bits take two spare inverters each (``PART_SPARE_BITS``),
       and the layout's ECO stage routes every net at the ten flip-flops
       that the router took above Metal4 again below Metal5, so the part
       changes Metal1 to Metal4 alone (specification, section The 125 MHz
       part).
     - ``make part_layout`` (held layers and cells against the 115 MHz
       part's DEF) and sign-off's ``frozen`` and ``goals`` of the part
   * - On release 2.6's layout the timing views of ``ring_out_data[6]``,
       ``ring_out_data[7]`` and ``ring_out_frame`` read the outputs later
       than flat timing at their largest table load of 0.6 pF, by up to
       37 ps on the late arc and 29 ps on the early arc at the slow corner,
       beyond the view check's tolerance of about 10 ps; within it at the
       nominal and smallest points. The three are driven by
       ``sg13g2_buf_2`` port buffers, whose tables end at 0.6 pF, where the
       layout's repair gave the other ring outputs ``sg13g2_buf_4``.
     - medium
     - The layout's ECO stage drives every output port by the port buffer
       cell, ``sg13g2_buf_4``, or a stronger buffer: it resizes a weaker
       driver before its repair rounds and keeps it through them. On
       release 2.7's layout it resized 21 drivers, the three above, and
       ``rec_valid``'s and the 17 ``scan_out`` ports' ``sg13g2_buf_1``.
     - view check (``make handoff``, ``make part_handoff``): fails on
       release 2.6's views, 22 comparisons of each part; passes on release
       2.7's, 10,224 comparisons of each part
