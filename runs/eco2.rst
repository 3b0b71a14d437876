Functional ECO 1: a refused shot counted once
=============================================

.. sectnum::

Change
------

Release 1.0 counts a shot twice when it meets no free input buffer set at its
markers and the alignment then also drops it: once through ``rx_nobuf`` and
once through ``deskew_drop``. The change (``eco/rtl.patch``) adds
``rx_refused_abort = al_abort && !active`` to the shot writer and counts
``deskew_drop && !rx_refused_abort`` in the sequencer. It adds no register,
so the scan chains are unchanged. The rule and its cases stand in the
interface description, section Drops, and in the specification, section
Shot sequencing.

Release 1.0 has no spare cells, so the ECO adds cells on the base layers and
routes on every layer it needs. It is an all-layer ECO that keeps every start
cell in place, not a metal-only one.

Changed cone
------------

The ECO script (``flow/drop_count_eco.tcl``) reads a copy of release 1.0's
final database and finds the registers ``u_lane_deskew.drop``,
``u_lane_deskew.al_abort`` and ``u_shot_writer.active`` by the names that
synthesis keeps. The drop flag drives three pins. Two of them, a
``sg13g2_nand2_1`` and a ``sg13g2_o21ai_1``, are the half adder of
``rx_nobuf`` and the drop flag, at the head of the drop counters' cone of
82 gates, which ends on the 8 ``drops_since`` and 16 ``drop_total``
registers and nowhere else (the script stops on any other end). The third is
the scan input of the next flop in its chain, and stays on the register.

Two ``sg13g2_nor2b_1`` gates make the change::

    eco1_refused_abort = al_abort & !active     (A = active, B_N = al_abort)
    eco1_drop_counted  = drop & !eco1_refused_abort

and the two adder pins move from the drop flag to ``eco1_drop_counted``. The
82 gates of the cone are left as they are.

Cells and nets
--------------

Each gate is placed in the nearest run of fill wide enough for it, outside
the lane fence, and the fill there is removed. The rest of the fill is
removed too, so that the release's repair and finish stages start from an
unfilled layout as in the release's own flow. The five nets whose pins
changed lose their wires and are routed by the incremental global route and
the detailed router, with no marker and no antenna violation. A database is
saved after the placement (``drop_count_placed.odb``) and after the route
(``routed.odb``). The release's repair at sign-off's corners then found no
violation, and the finish stage filled the layout again and wrote the DEF
and GDS. The whole ECO took about a minute with 8 threads.

The cells and nets that differ between release 1.0's final DEF and the
ECO's, from ``flow/def_changes.py``, are given in the following lines::

    cells added           2 cells,      2 fill
      eco1_drop_counted_gate     sg13g2_nor2b_1   1088.64 um   412.02 um  N
      eco1_refused_abort_gate    sg13g2_nor2b_1   1086.72 um   430.92 um  FS
    cells removed         0 cells,      8 fill
    cells resized         0 cells,      0 fill
    cells moved           0 cells,      0 fill
    nets rerouted         6
      eco1_drop_counted  (new)
      eco1_refused_abort  (new)
      u_lane_deskew.al_abort
      u_lane_deskew.drop
      u_reg_bank.guard\[1\]
      u_shot_writer.active

The gates lie 1.1 um and 6.6 um from the centre of their pins. They are
labelled ``...t_gate`` and ``...d_gate`` near the middle of the picture below,
a window of 40 x 45 um from the ECO's final DEF with the supply grid hidden.

.. image:: ../doc/images/eco1_gates.png
   :width: 450

 The sixth net,
``u_reg_bank.guard[1]``, had no pin changed: the detailed router moved its
wire to make room for the new ones. Its register is static configuration of
the fitter.

Proof and frozen figures
------------------------

The patched RTL was synthesized with the release's synthesis settings
(48,964 cells against release 1.0's 49,149), and sign-off's ``equiv`` check
proved the ECO layout's netlist against that netlist: 74 of 74 outputs, and
8,021 of 8,021 registers' next states, clocks and resets. The ``rtl`` check
proved it against the patched RTL, with the 24 drop counter registers among
the proved points. The 352 points that rest on random runs are the
deconvolution's products, as in release 1.0. The project's equivalence
checker (``make eco1_eq``) gave the same verdict in its two steps, the
patched RTL against the resynthesized netlist and that netlist against the
ECO's final netlist register by register. Given release 1.0's final netlist
in place of the ECO's, its second step fails::

    NOT-EQUIVALENT the designs differ at u_shot_sequencer.drop_total[0]$_DFF_PP0_:data
    in frame 1; suspect cell u_lane_deskew.drop$_DFF_PP0_ (sg13g2_sdfrbpq_1)

Equivalence is what proves the hand edit.

The ``frozen`` check, against release 1.0's final DEF, and the ECO's goals on
its figures are given in the following table. Fill is not counted by the
check.

======================  ==========  ===================================================
Item                    Result      Goal and reason
======================  ==========  ===================================================
ports, pins, pin order  unchanged   kept
outline                 unchanged   kept
placement               unchanged   kept: no start cell moved or removed
clock tree              unchanged   kept: its cells, places and sinks
cells_added             2           at most 2, the two gates
cells_removed           0           at most 0
cells_resized           0           at most 0
cells_moved             0           at most 0
nets_rerouted           6           at most 10, the five nets whose pins changed and
                                    at most one neighbour of each
======================  ==========  ===================================================

The netlist, logic and base layers were left out of the frozen table, since
the change adds two gates and their connections.

Before and after
----------------

The figures of release 1.0 and of the ECO, from sign-off and the project's
own checks in the run record "Release 1.1", are given in the following
table. Slack is the worst over every clock at the corner named.

=================================================  ============  ============
Figure                                             Release 1.0   ECO 1
=================================================  ============  ============
Setup, func, slow corner                           +0.45253 ns   +0.45254 ns
Setup, shift, slow corner                          +2.70051 ns   +2.70051 ns
Hold, func, fast corner                            +0.06435 ns   +0.06435 ns
Hold, shift, fast corner                           +0.08773 ns   +0.08773 ns
core_clk insertion and skew, slow corner with OCV  2.445, 0.559  2.445, 0.559
Lane clocks, worst insertion and skew              1.627, 0.361  1.627, 0.361
Gray bus, slowest bit and widest spread, slow      0.531, 0.130  0.531, 0.130
IR drop, VDD and VSS                               0.034%, 0.061%  0.034%, 0.061%
Power, workload                                    51.811 mW     51.811 mW
Placed cells without fill                          56,967        56,969
Wire length                                        3,059,572 um  3,059,621 um
=================================================  ============  ============

The worst setup and hold slack of each clock and mode, with the insertion
and skew of its tree, are given in the following table. The slack is the
flow's timing on sign-off's extraction (the final reports of both layouts,
which read register paths within 0.002 ns of sign-off), and insertion and
skew come from the clock tree check with OCV. Every figure is the same
before and after to the digit shown, so one column stands for both. The
core clock's setup at the slow corner includes the flow's own Gray pointer
bound of 1.0 ns, where sign-off's 6.0 ns bound gives +0.453 ns.

=========  =====  ======  ==========  =========  ============  =========
Clock      Mode   Corner  Setup ns    Hold ns    Insertion ns  Skew ns
=========  =====  ======  ==========  =========  ============  =========
core_clk   func   slow    +0.152      +0.241     2.445         0.559
core_clk   func   fast    +0.663      +0.065     1.085         0.238
lane_clk0  func   slow    +3.870      +0.310     1.614         0.356
lane_clk0  func   fast    +5.088      +0.093     0.631         0.133
lane_clk1  func   slow    +3.886      +0.246     1.627         0.361
lane_clk1  func   fast    +5.057      +0.092     0.651         0.127
lane_clk2  func   slow    +3.057      +0.253     1.548         0.298
lane_clk2  func   fast    +4.814      +0.093     0.613         0.106
lane_clk3  func   slow    +3.885      +0.284     1.603         0.227
lane_clk3  func   fast    +5.035      +0.108     0.644         0.074
ring_clk   func   slow    +18.748     +0.271     1.351         0.233
ring_clk   func   fast    +20.257     +0.084     0.529         0.094
test_clk   shift  slow    +2.700      +0.246     2.459         0.838
test_clk   shift  fast    +4.826      +0.091     1.085         0.410
=========  =====  ======  ==========  =========  ============  =========

The test clock's skew spans every domain's tree in shift, which has no skew
limit of its own. The drop counters' worst path now starts on
``al_abort`` and passes both new gates (0.47 ns for the two) on its way to
``drop_total[6]``, with 3.00 ns of setup slack at the slow corner, against
3.38 ns for those registers in release 1.0 (the project's timing session on
each final database).

The core clock's guard flag
---------------------------

The core clock's worst setup path starts on the fitter's guard flag
``u_echo_fitter.guard[1]`` (an ``sg13g2_sdfrbpq_2``, the kit's largest scan
flop). Its net carries 160 fF, 148 fF of it wire, to five loads, three of
them about 660 um east. Its clock-to-output delay is 0.73 ns and its
transition 0.52 ns. The release 1.0 record gave 0.73 ns as the time to switch,
which is the delay and not the transition. Repair left the net alone for
these reasons:

- It breaks no limit that repair aims at: 0.52 ns against the 1.0 ns aim of
  the slew margin, 0.16 pF against 0.6 pF, and a fanout of 5 against 8. The
  routed and ECO rounds call the design repair only on a limit violation, and
  there was none.
- Setup never fell below a repair threshold on this path. It read +0.297 ns
  after placement, +0.569 ns after the clock tree, and +0.453 ns on the
  routed extraction. The routed round started on hold alone, and the ECO
  stage found no violation.
- The order of repairs was not the cause: the net kept the same five loads
  from placement to the final layout, with no slew or hold buffer added.

The ECO does not touch this path. Its cone lies in the fitter and its D
input comes from ``u_reg_bank.guard`` and ``u_shot_sequencer.fit_start``,
none of which the ECO changes. The net ``u_reg_bank.guard[1]`` that the
router moved feeds that D input, which keeps its slack. A buffer next to
each guard flop that drives only the far loads was estimated on sign-off's
parasitics with estimated wires on the split nets, to about 0.03 ns: about
0.2 ns on both guard paths and +0.07 ns on the block, where the fitter's
multiplier then limits at +0.52 ns. That design fix is left to a later job.

Tests
-----

With the model and testbench patches on release 1.0's RTL, the testbench
runs that hold the double case fail, for example::

    lanefault: drop field 4, expected 2 (shot 448)
    limits:    shot 1899 drop field 255, expected 254
    ringreset: shot 910 drop field 4, expected 2
    corereset: STATUS 0x0002, expected 0x0001
    drop total testbench: drop_total 65535 after a refused shot dropped at
    word 100, expected 65534

With all three patches every run passes (25.3 s for the twelve runs),
coverage is 99.76% of lines and 99.41% of branches, and 30 of 30 and 19 of 20
mutants are caught, the survivor being release 1.0's in the surface finder.
The drop total testbench passes in 15 s.

Not checked and weak
--------------------

- A shot dropped at word indices 1 to 4, with a later transmit header word
  that has bit 12 set, is still counted twice. It was found by reading the
  change, and a scratch harness of the deskew, writer and sequencer showed
  it. ECO 1 leaves it, and the interface description gives its count.
- A drop followed at once by the refusal of the next shot is driven 3 core
  cycles apart, where the design allows 2, and with a first shot that was
  itself refused. The row in which the first shot holds a set is driven with
  5.6 us between the two.
- ``drop_total`` at 65,535 is reached only by the drop total testbench, so
  sign-off's coverage of the testbench leaves that branch uncovered.
- The kit's extra DRC rules were run on the ECO's GDS apart from sign-off
  and found no marker (run record "Release 1.1"). Metal density was not
  checked.
