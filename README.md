# wfp waveform separator

`wfp` is the waveform separator of a green and infrared airborne bathymetric
lidar ASIC. It takes four asynchronous digitizer lanes on its south edge,
deconvolves the two green waveforms, finds the water surface from the infrared
leading edge, fits and removes the water-column decay, locates the bottom echo,
and sends one 64-bit depth record per shot to the point-record formatter on its
north edge. It is a flat block in IHP SG13G2 with nine single-port SRAM macros,
loaded over a 25 MHz register ring. One layout serves two speed grades: a
125 MHz core clock for a 2.0 GS/s digitizer and a 115 MHz one for a 1.84 GS/s
digitizer.

![Routed layout of the block](doc/images/layout_small.png)

**Release 2.7.** Release 2.7 is the block of release 2.6, at its function,
RTL, outline, pins, floorplan and power grid, with every output port driven
by an `sg13g2_buf_4` or a stronger buffer. The layout's ECO stage resizes a
weaker output driver before its repair rounds and keeps it through them. On
this layout it resized 21: the `sg13g2_buf_2` of `ring_out_data[6]`,
`ring_out_data[7]` and `ring_out_frame`, and the `sg13g2_buf_1` of
`rec_valid` and the 17 `scan_out` ports. It moved 17 of them by up to
5.7 um and no other cell, and routed their nets again; the layout up to
routing is release 2.6's. The timing view of every output then agrees with
flat timing within the view check's tolerance at the check's three points,
the largest at the last load of its tables, 1.2 pF, at every corner and in
every mode (integration notes, section Timing views). The block is supplied as two parts that
share every base-layer mask: the 115 MHz part, signed off under both
grades, and the 125 MHz part, made from it in metal so that `RANGE_SCALE`
resets to 78,589 (specification, section The 125 MHz part). Every step ran from a
clean checkout of commit `b52b625` (run record
[Release 2.7](runs/release2_7.rst)): `make signoff` gave SIGNOFF PASS for
the 115 MHz part under both grades and for the 125 MHz part, with every
project check passing; `signoff run --release` gave SIGNOFF PASS with
nothing open for all three; `make handoff` and `make part_handoff` passed
with every check of the views, the abstract and the feed; the kit's extra
DRC rules (862) found no marker on either part's GDS; and `make ci` passed on clean clones of `39715ef` (753 s) and
`a986248` (737 s), the release record's commit.

The figures of release 2.7 at 8.0 ns, from the sign-off records and the
project's checks, are given in the following table.

| Figure | 115 MHz part | 125 MHz part |
|---|---|---|
| Setup slack, func, shift and capture, slow corner | +0.119, +1.923, +22.568 ns | +0.119, +1.923, +22.568 ns |
| Hold slack, func, shift and capture, fast corner | +0.062, +0.074, +0.074 ns | +0.062, +0.074, +0.074 ns |
| Setup slack, func, slow corner, at 8.695 ns | +0.814 ns | |
| core_clk insertion and skew, slow corner | 2.570 ns, 0.428 ns | the same |
| test_clk insertion and spread, slow and fast corners | 2.830 / 0.671 ns, 1.191 / 0.239 ns | the same |
| Output port drivers | every one `sg13g2_buf_4` or stronger, 21 resized by the ECO stage | the same cells |
| View check, every view against flat timing | 10,224 comparisons, none failing, worst 7.4 ps | the same |
| Lane latency from the marker at its port | 5 to 6 core cycles at 8.0 and 8.695 ns | 5 to 6 core cycles at 8.0 ns |
| Power, workload, 125 MHz and 115 MHz | 35.087 mW, 32.342 mW | 35.087 mW at 125 MHz |
| Static IR drop, worst rail | 0.054% (VSS) | 0.054% (VSS) |
| Cells synthesized, placed, cell area | 45,819, 55,847, 968,817 um2 | 45,771 (part's RTL), the same placed |
| 125 MHz part's metal change | | 0 cells changed, 40 nets rerouted (bound 60), bits 1, 6, 12, 13 and 14 on spare inverters |

The worst difference of each kind of arc, view less flat timing, at each
corner is given in ps in the following table, over every pin, mode, clock
and point (10,224 comparisons on each part, 144 reset holds excepted, none
failing).

| Arc | 115 MHz slow | 115 MHz typical | 115 MHz fast | 125 MHz slow | 125 MHz typical | 125 MHz fast |
|---|---|---|---|---|---|---|
| Setup | +4.9 | +4.9 | +4.3 | +5.0 | +4.9 | +4.3 |
| Hold | +0.3 | -0.1 | -0.1 | +0.3 | -0.1 | -0.1 |
| Clock-to-output, late | +7.4 | +2.8 | +1.9 | +7.4 | +2.8 | +1.9 |
| Clock-to-output, early | +1.7 | +0.7 | -0.6 | +1.7 | +0.7 | -0.6 |
| Insertion, early | -0.2 | -0.1 | -0.1 | -0.2 | -0.1 | -0.1 |
| Insertion, late | -0.2 | -0.1 | -0.1 | -0.2 | -0.1 | -0.1 |

The pin access and feed checks are given in the following table, the same
on both parts.

| Check | Result |
|---|---|
| Signal pins routed from the test die's edge | 201 of 201 (59 on Metal3, 142 on Metal4), 0 open, 0 router markers, no test wire inside the outline off a pin |
| Openings in the abstract | none needed; an abstract with openings of the pin grown by 0.21 um is made and checked (no other net's shape within an opening grown by the spacing) and routes as well |
| Abstract against the final DEF | 201 signal and 2 power pins equal, layer by layer; the 125 MHz part's abstract is the 115 MHz part's, byte for byte |
| Chip TopMetal2 straps on the power pins | 304 of 304 VDD and 266 of 266 VSS crossings joined, none extra; straps 44 um apart against TM2.bR's 5.0 um |
| Bad inputs | a pin 5 um inside the die, a wire of another net in an opening, openings grown too far and straps 30 um off all fail; the view check fails on an arc moved 50 ps each way, another corner's view and a fast view from parasitics at the slow scale |

The table below gives each target of the specification against the figure
measured in the release 2.7 run for the 115 MHz part's layout, at 125 MHz
and, where it differs, at 115 MHz. The 125 MHz part's figures are the same
but where the table above gives them.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Shot rate (mean core cycles between records, six-sweep shots) | <= 3,300 | 3,178 (39.3 kHz at 125 MHz, 36.2 kHz at 115 MHz) | bench `test=workload` |
| Setup slack, func, slow corner with OCV | >= 0 | +0.119 ns at 8.0 ns, +0.814 ns at 8.695 ns | sign-off `slack` |
| Setup slack, shift and capture, slow corner | >= 0 | +1.923 ns, +22.568 ns | sign-off `slack` |
| Hold slack, func, shift and capture, fast corner | >= 0 | +0.062 ns, +0.074 ns, +0.074 ns | sign-off `slack` |
| Capture setup and hold slack, slow and fast corners | >= 0 | setup +22.568 ns slow, +26.606 ns fast; hold +0.260 ns slow, +0.074 ns fast (typical +0.158 ns) | sign-off `slack`, mode `capture` |
| Scan capture on the final netlists | every flip-flop its RTL next state | 64 patterns, 8,013 of 8,214 flip-flops compared in every pattern, 185 SRAM read data and 16 coefficient bits masked where unknown, on both parts | `make scan_capture` |
| test_clk insertion and spread, shift and capture | reported | 2.830 ns and 0.671 ns slow, 1.191 ns and 0.239 ns fast | checks/clock_tree.tcl |
| core_clk insertion and skew, slow corner with OCV | <= 2.7 ns, <= 0.6 ns | 2.570 ns, 0.428 ns | checks/clock_tree.tcl |
| Lane clock insertion and skew, slow corner with OCV | <= 2.7 ns, <= 0.5 ns | 1.990 ns, 0.313 ns (worst of four) | checks/clock_tree.tcl |
| Gray-bus bit delay and spread, slow corner | <= 6.0 ns, <= 1.0 ns | 0.637 ns, 0.244 ns | checks/gray_bus.tcl |
| Lane latency, last marker word at its port to aligned word | <= 10 core cycles | 5 to 6 at both periods (final netlist) | tests/lane_latency.py |
| Every lost shot counted once | once | once, drops in the transmit header and a corrupted sample at lane 3 index 253 to 256 included | bench `test=lanefault`, `test=limits`, drop total testbench |
| Depth and offset at both grades' range scale | the model, bit for bit | equal at 85,423, 78,589, 0 and 131,071 | bench `test=limits`, `test=corereset` |
| Static IR drop per rail | <= 3% | 0.029% VDD, 0.054% VSS (0.65 mV) | sign-off `ir` |
| Power, workload (goal) | <= 42.0 mW at 125 MHz, <= 39.0 mW at 115 MHz | 35.1 mW at 125 MHz, 32.3 mW at 115 MHz (release 2.1: 58.1 and 53.5) | sign-off `power`, `goals` |
| Function against release 2.1 with the lane deskew mend | equal | each gated unit and the final netlist proved equal, register by register, by the equivalence checker; sign-off's `rtl` passes and its `equiv` leaves 69 MAC products open (tool row) | `make unit_eq`, `make since21` |
| DRC and LVS | no fault | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| Die area | 2,351,114 um2 (outline goal) | 2,351,114 um2, pin table equal to release 1.1's | sign-off `goals`, `make pin_check` |
| Cells | <= 66,000 synthesized | 45,819 synthesized, 55,847 placed (580 spare cells and 174 ties among them) | sign-off `size` |

The releases and how each is rebuilt are given in the following table.

| Release | Commit | Core clock | Rebuilt by | Run record |
|---|---|---|---|---|
| 1.0 | `839df44` (signed off again at `b5784d3`) | 115 MHz | `make release1_1` | [Release 1.0](runs/release1.rst) |
| 1.1 | `b5784d3`, functional ECO 1 on release 1.0's database | 115 MHz | `make release1_1` | [Release 1.1](runs/release1_1.rst) |
| 2.0 | `ca65c8f` | 125 MHz, also signed off at 115 MHz | `make release2_0` | [Release 2.0](runs/release2.rst) |
| 2.1 | `307a8f5`, release 2.0's outline and pins with the corrected function and spare cells | 125 MHz, also signed off at 115 MHz | `make release2_1` | [Release 2.1](runs/release2_1.rst) |
| 2.2 | `90d6a19`, release 2.1 with clock gating; the 115 MHz part | 125 MHz, also signed off at 115 MHz | `make release2_3` | [Release 2.2](runs/release2_2.rst) |
| 2.3 | `0768235`, the 125 MHz part: release 2.2's base layers with `RANGE_SCALE`'s reset changed in metal | 125 MHz | `make release2_3` (release 2.2, then the part on a copy of its final database) | [Release 2.3](runs/release2_3.rst) |
| 2.4 | `f142243`, scan capture constrained, timed, simulated and handed over; the ring's test clock balanced; both parts | 115 MHz part at 125 and 115 MHz, 125 MHz part at 125 MHz | `make signoff` of `4faca48` (release 2.5) rebuilds both of its final DEFs byte for byte | [Release 2.4](runs/release2_4.rst) |
| 2.5 | `4faca48`, release 2.4's layout; views of every mode checked against flat timing, pin access and chip feed checked, for both parts | as 2.4 | `make signoff` of `4faca48`, then `make handoff` and `make part_handoff` | [Release 2.5](runs/release2_5.rst) |
| 2.6 | `1cbc8dc`, the lane deskew mended and a new layout of both parts; lane latency counted from the port | as 2.4 | `make signoff`, then `make handoff` and `make part_handoff` | [Release 2.6](runs/release2_6.rst) |
| 2.7 | `b52b625`, release 2.6 with every output port driven by `sg13g2_buf_4` or stronger, so that every output's view agrees with flat timing at the view check's largest load; both parts | as 2.4 | `make signoff`, then `make handoff` and `make part_handoff` | [Release 2.7](runs/release2_7.rst) |

`make release1_1` rebuilt both earlier releases byte for byte from their
commit (run record [Releases 1.0 and 1.1 rebuilt](runs/release1_rebuild.rst)).
`make release2_0` checks out `ca65c8f` in a clone at `build/release2_0/src`
and runs its own `make signoff`; it signed off both grades again with every
figure equal to release 2.0's (run record
[Release 2.0 rebuilt](runs/release2_rebuild.rst)). `make release2_1` does
the same for `307a8f5` and compares the final DEF with the SHA-256 prefix of
the release 2.1 record; it signed off both grades again with release 2.1's
DEF (run record [Release 2.1 rebuilt](runs/release2_1_rebuild.rst)).
The tree holds release 2.1's function with release 2.6's lane deskew mend;
ECO 1's RTL, model and testbench changes of release 1.1 are part of `rtl/`,
`model/`, `tb/` and `tests/`.

The block is about 56,000 placed instances, where the first estimate before
the RTL was about 33,000. The RTL synthesizes to about 46,000 cells rather
than the budget's 31,300: the fitter runs two complete least-squares solvers,
each with a multiplier and three radix-4 dividers, the register bank keeps the
24-tap kernel twice in flip-flops, and the depth unit needs a CORDIC with
barrel shifters, a multiplier and a square root. The layout then adds about
10,000 repair, tie, clock-tree, hold and port cells, and release 2.1 adds 754
spare and tie cells. The specification's Size section gives the count by unit
for release 1.0.

Timing after routing is read on sign-off's own extraction and cell library,
and the project's correlation check holds the 20 worst endpoints of every
clock within 2% of the period of sign-off at both grades (run record
[Flow timing against sign-off](runs/correlation1.rst)). An ECO stage on the
routed database resizes every output port driver weaker than
`sg13g2_buf_4` to that cell, repairs any violation left at sign-off's
corners, routes the 125 MHz part's nets below Metal5, and otherwise leaves
the layout as it is (run record
[ECO stage on a planted hold violation](runs/eco1.rst)).

## What is open

- The ECO stage resizes a weak output driver where it stands, so the nine
  ring outputs keep their long nets, 0.26 to 0.35 pF of wire at the slow
  corner from the last buffer to the pin, and their view differences at the largest load, up to
  7.4 ps, are the largest of the views. The rule is applied only in the ECO
  stage, so the stages before it time the weaker drivers, and an output
  driven by a cell that is not a buffer stops the stage (none is on this
  layout). Inputs have no such rule; their views are within 5 ps.
- The lane deskew cannot tell a true lane 3 marker inside a shot, from a
  transmit shot sent short, from a corrupted sample, and discards it
  alone. The next shot's four header words are then unguarded, as after a
  lost marker, so a header word with bit 12 set can open a window that
  expires and is counted (interface description, section Drops). A second
  bit-12 word in a shot that is flushed after its drop still opens a window
  of its own and can cost the next shot. No test sends a marker on lane 2
  or 3 beyond its shot while lanes 0 and 1 still send theirs, bit 12 at lane
  2's last indices, a true lane 3 marker inside a shot or filler with a
  dropped shot (run record
  [Lane deskew: words beyond a shot and bit 12 at lane 3's end](runs/deskew26.rst)).
- The lane latency check takes the port register's sampling edge as the
  first lane edge after the testbench drives the marker, in a simulation
  without delays, and reads the end from the deskew's `al_first` by its
  name in the netlist; the run of the hand-over folder keeps its own copy
  of the check's recipe.
- The chip must derate the block instance's delay arcs, the clock tree arcs
  included, by exactly 0.95 early and 1.05 late and leave its checks
  without derate, since the view writer puts the derate into the setup and hold
  arcs alone. On release 2.5's views, the last on which this was measured, a chip that
  does not reads the outputs up to 0.33 ns early at the slow corner (integration notes, section Derate). The check's fixed
  10 ps of tolerance rests on the differences measured at the tables'
  points on the longest port nets (7.4 ps at most on release 2.7's views,
  7.7 ps on release 2.4's), not on a model of the writer, and the views were
  compared at three points of transition and load alone. The check's flat
  insertion is the timer's spread over register clock pins, and the SRAM
  clock pins were read on their own only for `core_clk` at the slow corner,
  where they lie inside it.
- Pin access was judged with the project's router alone, which takes a wire
  onto a pin that the abstract's own obstruction covers. The abstract with
  an opening at each pin is made and checked in every hand-over run but not
  handed over, and handing it over in place was tried only by hand. TM2.bR
  was measured on the test straps by the check's own code, not the kit's
  deck, and the chip straps outside the block's outline are not drawn.
- No pattern generator was run and no fault coverage was measured. The
  capture check's 64 pseudo-random patterns left 2,322 of the 8,098
  flip-flops paired with the RTL at one value in every pattern on release
  2.4's layout, a count not taken again (most of the
  register bank, the solvers and the depth unit), so their data logic is not
  exercised by it; a swap of two such flip-flops is caught only by the
  check's comparison of the chain list with the traced chains. Its register
  pairing is synthesis's record, which the equivalence checker takes as its
  hints, not a pairing that a proof established. The RTL reference runs
  with its assertions off, since a random state need not be reachable, and
  the simulation has no delays, so capture hold is left to sign-off's
  timing.
- The deconvolution's coefficient select reads past the kernel when
  `step_d2` holds 24 to 30, a state that the function never reaches, and the
  RTL then gives the 16 coefficient flip-flops no value. The capture check
  masks them against the RTL in such patterns (7 of 64), and a pattern
  generator that works from the netlist is not affected (design review).
- Release 2.7's layout differs from release 2.6's in the 21 port drivers
  and their nets, so the chip must take its views, netlist, SPEF and GDS;
  its outline and pin table are release 1.1's (pin table check).
- The equivalence checker's own pairing of a register with its complement
  needs plain clock and reset controls, which the block's test-mode
  multiplexers do not meet, so the proof of the 125 MHz part against the
  115 MHz part turns the ten flip-flops in its copy of the part's netlist. Its next-state
  proof is certified; its reset-state run must fail on exactly the ten
  flip-flops' clear and preset points, and that diagnosis is not certified
  (tools/README.rst).
- Five of the part's ten bits (1, 6, 12, 13 and 14) have no inverter of
  their own on release 2.7's layout and take two spare inverters each,
  146 to 240 um from their flip-flop, which uses both inverters of five
  spare groups on the part (hand-over spare list). Which bits need spares
  follows synthesis, so `PART_SPARE_BITS` is set by hand after the change
  stops on a bit, and the ECO stage keeps only the nets at the ten
  flip-flops and their own inverters below Metal5, not the spare groups'
  tie nets, which the change also reroutes. `make part_spare_trial` also
  moves bits 4 and 11 onto spares, and the equivalence checker proves its
  layout to be the part. The touched paths' slack comes from the change's
  own timer on sign-off's extraction; sign-off times the whole layout.
- The part's testbench judges the reset value of `RANGE_SCALE` in two reads,
  one after the power-up reset and one after the core reset in mid-traffic,
  and skips a read within 16 ring cycles of a write. A case without the
  part's word counts as the 115 MHz part, so that release 2.2's cases stay
  valid. Scan patterns for the part must be made from its own netlist, since
  the ten flip-flops hold the complement of the 115 MHz part's bits
  (integration notes).
- Sign-off's `equiv` of the release layout against release 2.1's
  synthesized netlist with the lane deskew mend (`signoff/wfp_since21.toml`)
  leaves 69 registers undecided on the layouts of releases 2.6 and 2.7, all products of
  three MAC columns whose unchanged RTL synthesis built otherwise than in
  release 2.1 (115 of five columns on the layouts of releases 2.2 to 2.5);
  it proves every other register, the gated ones among them, and every
  output, clock, reset and macro input, and `rtl` against release 2.1's RTL
  with the mend passes. This stays open in `signoff/pending` as a `tool:`
  row, and the equivalence checker's proof of the final netlist against the
  same netlist, register by register with the gates as enables, stands in
  (`make since21`). Building release 2.2's operators like release 2.1's and
  eight times the patience left 92. The mend is applied to release 2.1's
  RTL as a patch (`eco/release21_deskew.patch`), which the unit proof of
  `lane_deskew` shows to be the tree's change, since it fails without it.
- Two mutants of the control draw survive and cannot change the ports: the
  attitude commit condition in the pitch's data path (its gate opens without
  a commit only in the first edge after a core reset, when pitch and its
  shadow are both reset) and `irtx_addr` cleared in every CLEAR_LINE cycle,
  where it is already 0 (design review). Sign-off's mutant check passes with
  18 of 20 control mutants caught by `make signoff` at 125 MHz, whose extra
  benches catch the deconvolution's `raw_en` mutant (kernel edge case), and
  with 16 of 20 at `--release` and at 115 MHz, where no extra bench counts.
  The part's configuration gives the same figures with the same two
  survivors.
- The surface finder's `tx_found` mutant of earlier releases and the cases
  that no testbench run covers (a lane 3 reset during the header skip, a
  frame sampled in the last 5 ring edges of a core reset, a write of
  `RANGE_SCALE` or `INDEX` in the exact edge of its capture) stand as in
  release 2.1 (design review).
- The spare gates are not listed as constant outputs under sign-off's
  structure allowances, as the plan had it: their outputs are open, the check
  finds no constant output among them, and an allowance that matches nothing
  fails it (specification, section Floorplan).
- Registers with an asynchronous reset behind a gate keep their load
  multiplexer, and their gates open from a core reset to the first edge after
  it, because the testbench's simulator resets such a register only at an
  edge of its own clock. This costs area, not power.
- The main DRC run leaves out the kit's extra rules, as a release of a block
  of this size does. They ran on their own on the GDS of both parts of
  release 2.7 and found no marker (862 rules, 104 and 71 minutes with 4
  jobs, run record "Release 2.7"). Metal density is not checked.
- The IR drop is taken at ideal sources where the chip's TopMetal2 straps are
  assumed to cross the block's straps (see the integration notes), so the chip
  grid's own drop comes on top.
- The thinnest margins are hold at the fast corner, +0.062 ns in func (a
  scan input into a MAC product flip-flop's scan data pin) and +0.074 ns in
  shift and capture, setup at 8.0 ns, +0.119 ns (the surface memory's read
  data into the surface finder), and the core clock's insertion, 0.130 ns
  under its limit of 2.7 ns. Release 2.2's first placement filled 50.1% of
  the fixed outline, under the plan's 52%, since the gates removed hold
  multiplexers.
- Routing at the lane fence's edges uses up to 90% of the horizontal tracks,
  which is why each lane end has its own spare group inside the fence
  (run record [Routing headroom at the lane fence](runs/fence1.rst)).
- Weaknesses that the design keeps, with their reasons, are listed in the
  design review; those that the chip can see are in the integration notes.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the sign-off command's source checks of both grades (`signoff run
signoff/wfp125.toml --only lock,design,bench,coverage,mutants`, with the
throughput testbench and the kernel edge case, and `signoff run
signoff/wfp.toml --only lock,design,bench`), so that the testbench runs at
8.0 and 8.695 ns, the proof of each clock-gated unit against release 2.1's,
with the lane deskew's mend applied to release 2.1's RTL
(`eco/release21_deskew.patch`, `make unit_eq`), the count of flip-flops behind each clock gate (`make
gate_table`, at least 8 each), the lane FIFO testbench, the drop total testbench, which takes `drop_total`
to its saturation at 65,535, synthesis, the layout through placement at
8.0 ns with the floorplan check, the pin table check, the Gray-bus check and
the lane latency probe (core cycles from the last marker's sampling edge at
its lane port to the aligned word), two patterns of the scan capture check on the placed
netlist (`make scan_capture_ci`), the equivalence proof of the placed netlist
against the RTL, `signoff run signoff/wfp125.toml --early` on the placed layout, and
the 125 MHz part's testbench at 8.0 ns on the patched copy (`make
part_bench`: `signoff run signoff/wfp125_part.toml --only
lock,design,bench`).

`make signoff` builds the layout of the tree from a clean checkout to the GDS
in `build/layout` at the 125 MHz grade (`GRADE=125`, the default), ECO stage
included, and signs it off under both grades: `signoff/wfp125.toml` and the
own checks (`make own_checks`) at 8.0 ns, then `signoff/wfp.toml` and the own
checks at 8.695 ns. The own checks are the clock tree (the test clock in
shift and capture included), the Gray bus, TopMetal2, scan shift through
every chain, scan capture (`make scan_capture`: 64 pseudo-random states
loaded through the chains, one capture pulse and an unload, every flip-flop
held against the RTL's next state from the same state, with
`make scan_capture_bad` showing it fail on a flip-flop left on its
functional clock and on two exchanged chain bits), the four-state check on
the RTL
and the final netlist, the lane latency on the final netlist at the grade's
core period (`make lane_latency_bad` shows that check failing on ports
delayed by six lane cycles, a garbled figure and a cut log), the correlation of the flow's timing with sign-off's, and the
pin table against release 1.1's. `make handoff HANDOFF_RUN=...` builds the
hand-over folder for chip integration (database, DEF, GDS, LEF, Liberty
views of func, shift and capture at three corners, netlist, SPEF, the
functional constraints of each grade and the shift and capture constraints,
with the crossing, lane latency and pin reports and the list of spare cells)
and checks it against both grades' sign-off records. It also runs the view
check (`flow/view_check.py`: every view against flat timing on sign-off's
parasitics, the reset pins' exception table and four bad inputs) and the
pin access and feed check of the abstract (`make abstract_access` and
`make abstract_access_bad`, `flow/abstract.mk`), and fails on a miss. `make budget_report`, `make
clock_spread` and `make placement_report` print the worst slack by path
class, the core clock's arrivals by trunk tap, and the placement of the read
and record registers and of the spare cells by region; `make capture_paths`
groups the capture paths under a slack by launch and capture domain and
endpoint kind.

`make signoff` then makes and signs off the 125 MHz part: `make part_copy`
applies the patches in `eco/` to a copy of the tree in `build/part125/src`
and generates the part's cases there, `make part_synth` synthesizes the
patched RTL, `make part_layout` copies the 115 MHz part's final database,
runs the metal change (`flow/part_metal.tcl`), writes the GDS and compares
the DEF with the 115 MHz part's, failing on any cell change or any change to
a held layer or a pin, and `make part_signoff` runs
`signoff/wfp125_part.toml`, the own checks on the part's layout at 8.0 ns
with the part's RTL, testbench and cases (the scan capture check with the
ten complemented bits), the equivalence checker's proof against the 115 MHz
part's final netlist (`make part_eq`) with its stand-in and bad inputs (`make part_eq_bad`), and the
metal change on its own result, which must stop (`make part_layout_bad`).
`make part_handoff HANDOFF_RUN=...` builds the part's hand-over folder, with
its abstract and pin table checked equal to the 115 MHz part's and the
layer-by-layer comparison of its GDS with the 115 MHz part's
(`gds_layers.rpt`).
`make part_image` draws the touched nets.

`make since21` proves the final layout against release 2.1 with the lane
deskew's mend applied to its RTL (`eco/release21_deskew.patch`): sign-off's
`equiv` against the netlist synthesized from that RTL and `rtl` against it (`signoff/wfp_since21.toml`), and the equivalence
checker's proof of the final netlist against that netlist, register by
register with the clock gates as enables. `make power_estimate` gives the
workload power of a layout stage (`ESTIMATE_DB`, the tree stage by default)
from the clock gates' duty on the RTL workload run, and
`flow/power_by_unit.py` splits a sign-off power table by unit and class.

`make release1_1` rebuilds releases 1.0 and 1.1: it checks out commit
`b5784d3` in a clone of the repository at `build/release1_1/src` and runs that
commit's own `make signoff` there with 8 threads, which builds release 1.0, signs it off,
runs functional ECO 1 on a copy of its final database and signs that off
too. Its log is `build/release1_1/signoff.log`; the release 1.1 hand-over
folder then comes from `make eco1_handoff` in the same folder.

`make release2_3` rebuilds releases 2.2 and 2.3 in the same way: it checks
out commit `0768235` in a clone at `build/release2_3/src`, runs its own
`make signoff` with 8 threads, and checks both final DEFs byte for byte
against release 2.3's record (release 2.2's `4f168447...` and the 125 MHz
part's `c5bbba7a...`).

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools described in
[Tools](tools/README.rst), with the IHP SG13G2 PDK in `$PDK_ROOT`
and the OpenROAD flow's platform in `$FLOW_HOME`.

## Documents

| Document | Content |
|---|---|
| [Specification](doc/plan.rst) | The specification: units, formats, budgets, size, floorplan and clocking |
| [Interface description](doc/interface.rst) | What is seen at the ports and registers, with the outcome of every conflict |
| [Integration notes](doc/integration.rst) | What the chip must provide and what it receives |
| [Design review](doc/design_review.rst) | Faults found in the plan and later, with their fixes and covering tests |
| [Run records](runs/) | The table of runs and a record of each run that decided something |
| [Pending list](signoff/pending) | Open sign-off items with their figures (empty at the release) |
| [Tools](tools/README.rst) | Versions of the tools and which one runs each step |
