# wfp waveform separator

`wfp` is the waveform separator of a green and infrared airborne bathymetric
lidar ASIC. It takes four asynchronous digitizer lanes on its south edge,
deconvolves the two green waveforms, finds the water surface from the infrared
leading edge, fits and removes the water-column decay, locates the bottom echo,
and sends one 64-bit depth record per shot to the point-record formatter on its
north edge. It is a flat block in IHP SG13G2 with nine single-port SRAM macros
and a 115 MHz core clock, loaded over a 25 MHz register ring.

![Routed layout of the block](doc/images/layout_small.png)

**Release 1.1.** Release 1.1 is release 1.0 with one functional change, made
as an ECO on release 1.0's routed database: a shot that meets no free input
buffer set and is then also dropped by the alignment is counted once in the
record's drop field and in `drop_total`, where release 1.0 counts it twice
(interface description, section Drops). Two gates were added next to the drop
counters, no start cell moved, and six nets were routed again (run record
[Functional ECO 1](runs/eco2.rst)). The figures below come from `make signoff`
run from a clean checkout of commit `b5784d3` (run record
[Release 1.1](runs/release1_1.rst)), which rebuilt release 1.0, signed it off,
ran the ECO on its database and signed that off too. Both gave SIGNOFF PASS,
every project check passed on both layouts, `signoff run
signoff/wfp_eco1.toml --release` gave SIGNOFF PASS with nothing open, and the
ECO's hand-over folder was built and checked, with the pin table unchanged.

The tree now holds release 1.1's function as its own sources: the ECO's RTL,
model and testbench changes are part of `rtl/`, `model/`, `tb/` and `tests/`,
and the ECO's own scripts have left the tree (their records stay in `runs/`).
Layouts built from the tree are new layouts of that RTL, not the released
ones. Releases 1.0 and 1.1 are rebuilt from their commit by `make release1_1`
(see Building and testing).

The table below gives each target of the specification against the figure
measured in that run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Shot rate (mean core cycles between records, six-sweep shots) | <= 3,300 | 3,178 | bench `test=workload` |
| Setup slack, func and shift, slow corner with OCV | >= 0 | +0.453 ns, +2.701 ns | sign-off `slack` |
| Hold slack, func and shift, fast corner | >= 0 | +0.064 ns, +0.088 ns | sign-off `slack` |
| core_clk insertion and skew, slow corner with OCV | <= 2.7 ns, <= 0.6 ns | 2.445 ns, 0.559 ns | checks/clock_tree.tcl |
| Lane clock insertion and skew, slow corner with OCV | <= 2.7 ns, <= 0.5 ns | 1.627 ns, 0.361 ns (worst of four) | checks/clock_tree.tcl |
| Gray-bus bit delay and spread, slow corner | <= 6.0 ns, <= 1.0 ns | 0.531 ns, 0.130 ns | checks/gray_bus.tcl |
| Lane latency, last marker word to aligned word | <= 10 core cycles | 4 to 5 (final netlist) | tests/lane_latency.py |
| Drops, refused shot also dropped by the alignment | counted once | once (twice in release 1.0) | bench `test=lanefault`, `test=limits`, drop total testbench |
| Bounded crossings, worst arrival, slow corner | <= 6.0 ns | 2.952 ns (lane 0 FIFO words) | checks/crossing_report.tcl |
| Static IR drop per rail | <= 3% | 0.061% (0.73 mV, VSS) | sign-off `ir` |
| DRC and LVS | no fault | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| Die area | 2,351,114 um2 (outline goal) | 2,351,114 um2 | sign-off `goals` |
| Cells | <= 66,000 synthesized | 48,964 synthesized (the ECO's proof netlist; 49,149 in release 1.0), 56,969 placed | sign-off `size` |

The block is about 57,000 placed instances, where the first estimate before
the RTL was about 33,000. The frozen RTL synthesizes to about 49,000 cells
rather than the budget's 31,300: the fitter runs two complete least-squares
solvers, each with a multiplier and three radix-4 dividers, the register bank
keeps the 24-tap kernel twice in flip-flops, and the depth unit needs a CORDIC
with barrel shifters, a multiplier and a square root. The layout then adds
about 9,500 repair, tie, clock-tree, hold and port cells. The specification's
Size section gives the count by unit.

Timing after routing is read on sign-off's own extraction and cell library,
and reads every register path within 0.002 ns of sign-off (run record
[Flow timing against sign-off](runs/correlation1.rst)). An ECO stage on the routed
database repairs any violation left at sign-off's corners and leaves a clean
layout as it is (run record
[ECO stage on a planted hold violation](runs/eco1.rst)).

## What is open

- The main DRC run leaves out the kit's extra rules, as a release of a block
  of this size does. They were run once on their own on release 1.0's
  geometry and found no marker (862 rules, release 1.0 record), and again on
  the ECO's GDS with no marker (release 1.1 record).
- The IR drop is taken at ideal sources where the chip's TopMetal2 straps are
  assumed to cross the block's straps (see the integration notes), so the chip
  grid's own drop comes on top. Metal density was not checked.
- The thinnest margins are the core clock's skew (0.041 ns under its limit),
  hold into the raw-sample SRAMs (+0.064 ns) and setup on the fitter's
  multiplier (+0.453 ns). The release record says what limits each.
- Routing at the lane fence's edges uses up to 90% of the horizontal tracks,
  which an ECO in the lane end must route around
  (run record [Routing headroom at the lane fence](runs/fence1.rst)).
- A shot dropped inside its transmit header (word indices 1 to 4) can still
  be counted twice, when a later header word has bit 12 set. Reading the ECO's
  cases found it; release 1.0 has it too, and ECO 1 leaves it, so the
  interface description gives that count. The same reading found a stale
  buffer set after a drop that repeated bit-12 words can reach. Both stand
  in the design review for a later change.
- The core clock's worst setup path starts on the fitter's guard flag, whose
  net repair never had cause to touch; a buffer on its far loads would gain
  about 0.07 ns for the block (run record "Functional ECO 1").
- Weaknesses that the design keeps, with their reasons, are listed in the
  design review; those that the chip can see are in the integration notes.
  One mutant of the surface finder (timing only) survives.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the sign-off command's source checks (`signoff run signoff/wfp.toml
--only lock,design,bench,coverage,mutants`), the lane FIFO testbench, the drop
total testbench, which takes `drop_total` to its saturation at 65,535,
synthesis, the layout through placement with the floorplan check, the Gray-bus
check and the lane latency probe, the equivalence proof of the placed netlist
against the RTL, and `signoff run --early` on the placed layout.

`make signoff` builds the layout of the tree from a clean checkout to the GDS
in `build/layout`, ECO stage included, and signs it off: `signoff/wfp.toml`
and the own checks (`make own_checks`). `make handoff` builds the hand-over
folder for chip integration (database, DEF, GDS, LEF, Liberty, netlist, SPEF
and SDC, with the crossing, latency and pin reports).

`make release1_1` rebuilds releases 1.0 and 1.1: it checks out commit
`b5784d3` in a clone of the repository at `build/release1_1/src` and runs that
commit's own `make signoff` there with 8 threads, which builds release 1.0, signs it off,
runs functional ECO 1 on a copy of its final database and signs that off
too. Its log is `build/release1_1/signoff.log`; the release 1.1 hand-over
folder then comes from `make eco1_handoff` in the same folder.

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
