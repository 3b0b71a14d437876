Release 1.0
===========

.. sectnum::

Run
---

Every step ran from a clean clone of commit ``839df44``, with 8 threads, in
this order: ``.ci/run`` (which runs ``make ci``), ``make signoff``,
``signoff run signoff/wfp.toml --release`` on the same build with an output
folder of its own, and ``make handoff``. The layout of this commit is the one
of the current flow: the cell Liberty and the extraction that sign-off uses,
the repair after routing on that timing, and the ECO stage, which found
nothing to repair. ``make signoff`` took 27 minutes, of which the layout took
3; ``make ci`` took 416 s.

Results
-------

The results of each step are given in the following table.

=====================================  =================================================
Step                                   Result
=====================================  =================================================
``make ci``                            passed in 416 s
``make signoff``, sign-off             SIGNOFF PASS, 29 passed; not applicable: frozen,
                                       rebuilt, levels, faults, record
``make signoff``, own checks           every one passed (clock tree, Gray bus, TopMetal2,
                                       scan shift, four-state, lane latency, correlation)
``signoff run --release``              SIGNOFF PASS, 30 passed (the record too); not
                                       applicable: frozen, rebuilt, levels, faults
``make handoff``                       every view and report checked and passed
DRC with the kit's extra rules         passed, 862 rules and no marker, 82 minutes
=====================================  =================================================

The sign-off command's summary and the own checks printed::

   SIGNOFF PASS wfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clock_tree: 14 clocks by mode and corner, core_clk 2.445 ns insertion and 0.559 ns skew at the slow corner
   PASS gray_bus: 4 buses, slowest bit 0.531 ns (limit 6.0), widest spread 0.130 ns (limit 1.0) at the slow corner, 0.211 ns and 0.051 ns at the fast corner
   PASS top_metal2: 0 shapes on TopMetal2 or TopVia2, 0 TM2.bR violations in wfp.gds
   PASS scan_shift: 17 of 17 chains shift 33 or more bits out after exactly their length (180 to 536 flops)
   BENCH PASS
   lane latency: PASS, 5 core cycles at most, 4 at least, over 24 shots, limit 10
   PASS correlation: the 20 worst endpoints of every clock within 2.0% of the period of sign-off

The kit's extra DRC rules ran once on their own, with
``signoff run --only drc`` and its own output folder, on a scratch copy of the
configuration with ``extra_rules = true``. The GDS was that of a clean build of
``478b596``, whose DEF is byte for byte the release run's and whose GDS differs
from it only in the dates of its library and cell records. All 862 rules ran
with no marker in 4,927 s. The same run on the GDS of the third full sign-off
also found no marker.

The locked goal on the die area passed (2,351,114.04 um² against 2,351,114 to
2,351,115), with 49,149 synthesized cells and 56,967 placed instances. The
recorded figures are in ``runs/signoff.csv``.

Targets
-------

The targets of the specification against the figures of this run are given
in the following table.

===============================================  ======================  =======================================
Target                                           Limit                   Measured
===============================================  ======================  =======================================
Shot rate, mean core cycles between records      3,300 at most           3,178
Setup slack, func and shift, slow corner, OCV    0 at least              +0.453 ns, +2.701 ns
Hold slack, func and shift, fast corner          0 at least              +0.064 ns, +0.088 ns
core_clk insertion and skew, slow corner, OCV    2.7 ns, 0.6 ns          2.445 ns, 0.559 ns
Lane clock insertion and skew, worst of four     2.7 ns, 0.5 ns          1.627 ns, 0.361 ns (lane_clk1)
Gray-bus bit delay and spread, slow corner       6.0 ns, 1.0 ns          0.531 ns, 0.130 ns (lane 1)
Gray-bus bit delay and spread, fast corner       6.0 ns, 1.0 ns          0.211 ns, 0.051 ns
Lane latency on the final netlist                10 core cycles          4 to 5 on every lane, 24 shots
Worst bounded crossing, slow corner              6.0 ns                  2.952 ns
Static IR drop per rail                          3%                      0.034% VDD, 0.061% VSS (0.73 mV)
Power of the workload, typical corner            none                    51.8 mW
DRC and LVS                                      no fault                0 markers, LVS clean
===============================================  ======================  =======================================

Worst paths
-----------

The worst setup path at the slow corner and the worst hold path at the fast
corner of each clock are given in the following table, from sign-off's
reports of this run. The lane and ring clocks' worst setup paths are port and
scan paths with 3.8 ns or more to spare, and their worst hold paths lie inside
the lane FIFOs and the ring station.

=========  =====  =====  ============================================================  =======
Clock      Mode   Check  Start and end                                                 Slack
=========  =====  =====  ============================================================  =======
core_clk   func   setup  ``u_echo_fitter.guard[1]`` to channel 0 ``term_product[20]``  +0.453
core_clk   func   hold   ``u_shot_writer.raw_din_g1[15]`` to ``u_raw_g1_1`` A_DIN[15]  +0.064
lane_clk0  func   setup  ``write_gray[4]`` to the clock gate of word 13                +3.868
lane_clk0  func   hold   word 23 to word 20 of the lane 0 FIFO                         +0.091
lane_clk1  func   setup  ``scan_in[13]`` to ``write_gray[3]``                          +3.962
lane_clk1  func   hold   ``in_data[2]`` to word 0 of the lane 1 FIFO                   +0.092
lane_clk2  func   setup  ``scan_in[14]`` to word 21 of the lane 2 FIFO                 +3.968
lane_clk2  func   hold   the lane 2 pointer reset synchronizer to word 13              +0.093
lane_clk3  func   setup  word 15 of the lane 3 FIFO to ``scan_out[15]``                +3.989
lane_clk3  func   hold   ``in_valid`` to word 7 of the lane 3 FIFO                     +0.108
ring_clk   func   setup  ``ring_in_frame`` to the request clock gate                   +18.593
ring_clk   func   hold   ``stage_data[4][3]`` to ``req_wdata[27]``                     +0.091
test_clk   shift  setup  lane 0 FIFO word 5 to ``head[9]`` (6.0 ns bound)              +2.701
test_clk   shift  hold   ``lane_data3[12]`` to ``in_data[12]`` of lane 3               +0.088
=========  =====  =====  ============================================================  =======

The core clock's setup path starts on the fitter's guard flag, whose flop
drives 160 fF and takes 0.73 ns to switch, and then runs through the first
solver's time-and-logarithm product::

   0.0820  0.0018  2.3094 ^ u_echo_fitter.guard[1]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
   0.5247  0.7338  3.0432 ^ u_echo_fitter.guard[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
   0.4532  0.5022  4.9209 v _049301_/Y (sg13g2_nand4_1)
                   9.7294   data arrival time
          -0.3414 10.1819   library setup time
                   0.4525   slack (MET)

The core clock's hold path ends on a data input of a raw-sample SRAM, which
needs 0.262 ns of hold and whose clock pin is reached 0.02 ns before the flop
that launches::

   0.0354  0.0014  0.9108 ^ u_shot_writer.raw_din_g1[15]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.0486  0.0037  1.2123 ^ u_raw_g1_1.u_mem/A_DIN[15] (RM_IHPSG13_1P_512x16_c2_bm_bist)
   0.0259  0.0005  0.8919 ^ u_raw_g1_1.u_mem/A_CLK (RM_IHPSG13_1P_512x16_c2_bm_bist)
           0.2624  1.1479   library hold time
                   0.0644   slack (MET)

The bounded crossings of the crossing report are all well inside their bound
of 6.0 ns. The worst are the FIFO words of each lane into its head register,
at 2.952, 2.850, 1.964 and 2.839 ns for lanes 0 to 3, and then the core reset
into the lane domains, at 2.712 ns at most. The Gray pointer bits arrive
within 0.531 ns, the ring toggles within 0.422 ns and the ring request data
within 0.673 ns.

Margins
-------

The core clock's late insertion is 2.445 ns, 0.255 ns under its limit. Its
latest branch ends on the lane 1 pointer synchronizer
(``g_lane[1].u_lane_fifo.g_sync[0].u_sync.stage2``) inside the lane fence, and
its earliest on the clock pin of the deconvolution SRAM ``u_dcv_1``, which
together give the skew of 0.559 ns, 0.041 ns under its limit. The thinnest
margins and what limits each are the following.

- Core clock skew (0.041 ns). It lies between the pointer synchronizers in the
  fence, the latest sinks, and the clock pins of the north row's SRAMs, the
  earliest.
  The next step would be a balance buffer ahead of the SRAMs' clock pins of the
  north row, or a tap of its own for the fence's core registers.
- Hold into the raw-sample SRAMs (+0.064 ns). It is set by the SRAM's hold time
  and its early clock pin. Raising the repair's hold aim at SRAM data pins
  alone from 0.03 to 0.1 ns would cost a few dozen buffers.
- Setup on the core clock (+0.453 ns). It is set by the fitter's guard flag,
  whose one flop drives both channels. Buffering or duplicating that net by a
  tighter slew aim in the repair would be tried first.
- Hold on the lane and ring clocks (+0.09 ns) lies 0.06 ns over the repair's
  aim of 0.03 ns, which the correlation of the flow with sign-off justifies.

Left out
--------

- The kit's extra DRC rules are left out of the main run, as the release bar
  does for a block of over 10,000 cells, and were run on their own on this
  layout's geometry, as given above. Metal density was not checked.
- The IR drop is taken at the assumed crossings of the chip's TopMetal2 straps
  as ideal sources, so the chip grid's drop is not in it.
- Sign-off's netlist simulation reads the SRAMs as the kit's models, and its
  LVS takes the SRAMs as black boxes.
- A dry run of ``make signoff`` from a clean checkout of ``478b596``, with the
  same layout, gave SIGNOFF FAIL on ``lvs`` alone: Magic stopped with signal 11
  while reading the GDS. The same check passed when run again on that build
  (12 of 12), and in the release run. The crash was not reproduced.
- The hand-over folder's net names follow the database where the netlist, SPEF
  and SDC rename nets named after ports that they do not reach, as its file
  list says.
