# wfp waveform separator

`wfp` is the waveform separator of a green and infrared airborne bathymetric
lidar ASIC. It takes four asynchronous digitizer lanes on its south edge,
deconvolves the two green waveforms, finds the water surface from the infrared
leading edge, fits and removes the water-column decay, locates the bottom echo,
and sends one 64-bit depth record per shot to the point-record formatter on its
north edge. It is a flat block in IHP SG13G2 with nine single-port SRAM macros
and a 115 MHz core clock, loaded over a 25 MHz register ring.

![Routed layout of the block](doc/images/layout_small.png)

The block is **signed off**: the third full run of `make signoff` from a clean
checkout gave SIGNOFF PASS, and the project's own clock-tree, Gray-bus, lane
latency, TopMetal2, scan shift and four-state checks all passed
(runs/signoff3.rst). The RTL and the outline (3,048.96 x 771.12 um) are frozen.
The block is larger than planned (58,163 placed cells against about 33,000),
which stands in `signoff/pending`. The table below gives each target of the
specification against the figure measured and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Shot rate (mean core cycles between records, six-sweep shots) | <= 3,300 | 3,178 | bench `test=workload`, runs/signoff3.rst |
| Setup slack, func and shift, slow corner with OCV | >= 0 | +0.899 ns, +2.211 ns | runs/signoff3.rst |
| Hold slack, func and shift, fast corner | >= 0 | +0.115 ns, +0.123 ns | runs/signoff3.rst |
| core_clk insertion and skew, slow corner with OCV | <= 2.7 ns, <= 0.6 ns | 2.575 ns, 0.453 ns | checks/clock_tree.tcl, runs/signoff3.rst |
| Lane clock insertion and skew, slow corner with OCV | <= 2.7 ns, <= 0.5 ns | 1.838 ns, 0.272 ns (worst of four) | checks/clock_tree.tcl, runs/signoff3.rst |
| Gray-bus bit delay and spread | <= 6.0 ns, <= 1.0 ns | 0.482 ns, 0.087 ns | checks/gray_bus.tcl, runs/signoff3.rst |
| Lane latency, last marker word to aligned word | <= 10 core cycles | 4 to 5 (final netlist) | tests/lane_latency.py, runs/signoff3.rst |
| Static IR drop per rail | <= 3% | 0.07% (0.84 mV) | runs/signoff3.rst |
| DRC and LVS | no fault | 0 markers, LVS clean | runs/signoff3.rst |
| Placed instances | about 33,000 planned | 58,163 | runs/signoff3.rst, signoff/pending |

The DRC run leaves out the kit's extra rules, as a release of a block of this
size does; they passed on an earlier layout of the same RTL. The IR drop is
taken at ideal sources where the chip's TopMetal2 straps are assumed to cross
the block's straps (see the integration notes), so the chip grid's own drop
comes on top.

The design is flat, so the sign-off command's own timing is the flat timing of
the block; no hierarchy needs a separate flat run.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the sign-off command's source checks (`signoff run signoff/wfp.toml
--only lock,design,bench`), synthesis, the layout through placement with the
floorplan check, the equivalence proof of the placed netlist against the RTL,
and `signoff run --early` on the placed layout. `make signoff` rebuilds everything
from a clean checkout to the GDS, runs the whole sign-off and then the project's
own checks (`make own_checks`), and `make handoff` builds the views for chip
integration (GDS, LEF, Liberty, netlist, SPEF and SDC).

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: units, formats, budgets, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | What is seen at the ports and registers, with the outcome of every conflict |
| [doc/integration.rst](doc/integration.rst) | What the chip must provide and what it receives |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, with their fixes and covering tests |
| [runs/](runs/) | The table of runs and a record of each run that decided something |
| [signoff/pending](signoff/pending), [tb/pending](tb/pending) | Every open item with its figure |
