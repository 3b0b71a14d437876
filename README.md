# wfp waveform separator

`wfp` is the waveform separator of a green and infrared airborne bathymetric
lidar ASIC. It takes four asynchronous digitizer lanes on its south edge,
deconvolves the two green waveforms, finds the water surface from the infrared
leading edge, fits and removes the water-column decay, locates the bottom echo,
and sends one 64-bit depth record per shot to the point-record formatter on its
north edge. It is a flat block in IHP SG13G2 with nine single-port SRAM macros
and a 115 MHz core clock, loaded over a 25 MHz register ring.

![Placement of the block](doc/images/placement.png)

The block is **not signed off**. The table below gives each target of the
specification against the figure measured so far and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Shot rate (mean core cycles between records, six-sweep shots) | <= 3,300 | 3,178 | bench, `test=workload` |
| core_clk setup slack at placement, slow corner, ideal clock | >= -0.43 ns (5% of the period) | +0.43 ns | placement, runs/ |
| Lane latency, last marker word to aligned word | <= 10 core cycles | 5 (by derivation) | specification, lane receive |
| core_clk insertion and skew | <= 2.7 ns, <= 0.6 ns | not yet measured | |
| Lane clock insertion and skew | <= 2.7 ns, <= 0.5 ns | not yet measured | |
| Gray-bus bit delay and spread | <= 6.0 ns, <= 1.0 ns | not yet measured on a routed layout | |
| Setup and hold in both modes, slow and fast | >= 0 ns | not yet measured after routing | |
| Static IR drop per rail | <= 3% | not yet measured | |

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the sign-off command's source checks (`signoff run signoff/wfp.toml
--only lock,design,bench`), synthesis, the layout through placement with the
floorplan check, the equivalence proof of the placed netlist against the RTL,
and `signoff run --early` on the placed layout.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: units, formats, budgets, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | What is seen at the ports and registers, with the outcome of every conflict |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, with their fixes and covering tests |
| [runs/](runs/) | The table of runs and a record of each run that decided something |
| [signoff/pending](signoff/pending), [tb/pending](tb/pending) | Every open item with its figure |
