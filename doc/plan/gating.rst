Clock gating
============

Release 2.2 clocks every register group that holds its value between loads
through a clock gate, so that it is clocked only in the cycles in which it
loads. Release 2.1's registers and their values are kept exactly: each gate
replaces the hold multiplexer of its group, and its enable is the group's load
condition in release 2.1. In release 2.1 the flip-flops took 32.5 mW of the
58.1 mW of workload power at 125 MHz, almost all of it at their clock pins,
and the clock-tree cells 12.9 mW, while only the deconvolution, the lane
FIFOs, the ring station and the SRAM read registers had gates (run record
"Release 2.1's workload power by unit and class").

Rules
-----

Every gate is the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, a latch
that is open while the clock is low, an AND gate, and a test enable.
``scan_en`` opens every gate, so the layout has release 2.1's 17 chains with
their lengths. The chains are stitched by placement, so their order is new. A gate is named ``u_<group>_gate`` and its clock
``<group>_clk``.

- The enable of a gate is true in every cycle in which a register of its
  group loads in release 2.1, synchronous clears included. Where it is exactly
  that load condition, the register has no hold path left. An enable may be
  wider only where each register keeps its own load condition in its data
  path, so that it holds in the extra cycles. The sequencer's control gate,
  the fitter's decision gate, the surface finder's read, address, model data
  and result gates, and every gate that opens with start are of this kind.
- The enable is built from the unit's own registers and from the core-clock
  strobes that the unit receives from other units (their registers, or ANDs
  of registers), never from a signal of another clock domain or ahead of a
  synchronizer.
- No register is added to build an enable, so every register pairs one to
  one with release 2.1's.
- An array that is read at a run-time index (the sequencer's buffer sets,
  the record FIFO) has one gate for all its elements and is written by
  index on one clock, as in release 2.1, with the index in its data path.
  Elements on gates of their own would be written on several clocks, which
  a synthesis that keeps the array as a memory cannot map to flip-flops.
- A register that loads in every cycle (a pipeline or a free-running count)
  has no hold path and keeps the free-running clock, and so does a group
  under 8 flip-flops, whose gate would cost about as much as it saves. A
  group that loads in most cycles is gated where it still holds in a third
  of them: the fitter's read, word, cycle and sum registers load in 68% of
  the workload's cycles, and their gates save about 0.3 mW at 125 MHz by
  the duty that the RTL workload run measures (``make power_estimate``).
- A gate whose registers have an asynchronous reset also opens while
  ``core_starting`` is high, from a core reset to the first core clock edge
  after its release (the register bank's ``settle[0]`` low), and those
  registers keep their load condition in their data path. A simulation whose
  core reset is low from its first instant applies an asynchronous reset only
  at an edge of the register's own clock, and gate-level runs start from
  random states, so a gate that is shut through the reset would leave such a
  register at its start value. In silicon the reset acts without a clock.
  The surface finder opens its gates while its own ``clearing`` register is
  high, which it is from the reset on.

The flip-flops of each unit in the synthesized netlist, where each gate drives
its flip-flops directly, are given in the following table (``make
gate_table``). Synthesis removes the registers that nothing reads, such as the
transmit flags above bit 0 and the flag bits of lanes 0 to 2. The gates of the
deconvolution, lane FIFOs, ring station and SRAM read registers are those of
release 2.1, and no gate serves fewer than 8 flip-flops.

.. include:: gating_counts.rst

Register groups
---------------

The groups of each unit, the load condition that is their gate's enable, and
the count of flip-flops behind each gate are given in the following tables.
"With start" marks a gate that also opens while ``core_starting`` is high.

The register bank's groups are given in the following table. The ring-side
request registers reach only the data pins of the bus capture registers.

===============================================  =====================================  ===========
Registers                                        Load condition (gate)                  Flip-flops
===============================================  =====================================  ===========
``bus_toggle``, ``bus_write``, ``bus_addr``,     ``capture`` (``u_bus_gate``)           50
``bus_wdata``
``kernel_shadow[t]``, one gate per tap           write to 0x0020 + t, with start        24 x 16
``kernel``, ``ref_tap_active``                   ``dcv_start && kernel_pending``,       389
                                                 with start (``u_kernel_commit_gate``)
``roll_shadow``, ``pitch_shadow``                write to 0x0003, 0x0004, with start    16, 16
``roll``, ``pitch``                              ``dep_start && attitude_pending``,     32
                                                 with start
``index``                                        write to 0x0005, with start            16
``ir_threshold``, ``tx_threshold``               write to 0x0006, with start            24
``fit_offset``, ``fit_length``, ``guard``        write to 0x0007, with start            22
``min_echo``                                     write to 0x0008, with start            16
``range_scale``                                  write to 0x0009, with start            17
``ack_rdata``                                    ``busy && !bus_write``                 32
===============================================  =====================================  ===========

The shot sequencer's groups are given in the following table.

===============================================  =====================================  ===========
Registers                                        Load condition (gate)                  Flip-flops
===============================================  =====================================  ===========
``drops_since``, ``drop_total``                  ``rx_done`` or a counted drop, with    24
                                                 start
``input_*`` of both sets (shot, angle, range,    ``rx_done``, the set by                144
flags, drops)                                    ``done_pointer``
``dcv_shot``, ``dcv_angle``, ``dcv_drops`` of    ``filter_go``, the set by              80
both sets                                        ``write_pointer``
``dcv_surface``, ``dcv_from_model``,             ``srf_done``, the set by               30
``dcv_none`` of both sets                        ``dcv_out_set``
``slot_*``                                       ``fit_done``                           70
``depth_shot``, ``depth_drops``,                 ``slot_move``                          70
``depth_flags``, ``dep_surface``,
``dep_bottom``, ``dep_angle``
``depth_value``, ``offset_value``                ``(slot_move && !slot_found) ||        32
                                                 dep_done``
States, pointers, set indexes and busy flags     any of the 12 events that move one,    24
                                                 with start (``u_control_gate``)
===============================================  =====================================  ===========

The depth unit's groups, with its CORDIC and square root, are given in the
following table. ``step`` names the depth unit's step count.

===============================================  =====================================  ===========
Registers                                        Load condition (gate)                  Flip-flops
===============================================  =====================================  ===========
``busy``, ``step``                               ``start || busy``, with start          8
``delta``, ``scan_angle``                        ``start && !busy``                     29
``alpha``, ``psi``, ``index_fraction``,          ``busy && step == ATTITUDE``           64
``range_scale``
``multiplier_a``, ``multiplier_b``               the eight multiply steps               36
``cos_alpha``, ``sin_alpha``                     ``step == TURN_PSI``                   36
``sin_theta``, ``reciprocal``, ``sin_water``,    one step each                          18 each
``slant``
``offset``, ``depth``                            their output step, with start          16 each
CORDIC ``y``, ``z``, ``mode_r``                  ``start || running``                   40
CORDIC ``x``                                     ``start || (running && mode_r !=       20
                                                 RECIPROCAL)``
Square root ``radicand``, ``remainder``,         ``start || running``                   52
``root``
===============================================  =====================================  ===========

The surface finder's groups are given in the following table. Its gates of
registers with a reset also open while ``clearing`` is high.

===============================================  =====================================  ===========
Registers                                        Load condition (gate)                  Flip-flops
===============================================  =====================================  ===========
``angle_coarse``, ``gate_delay``,                ``start`` in IDLE                      51
``line_start``, ``buffer_set``, thresholds
``bin``, ``line``                                SETUP                                  9
``irtx_en``, ``irtx_set``, ``irtx_addr``         SETUP, CLEAR_LINE, READ                10
``surf_en``, ``surf_we``, ``surf_addr``          the model access states                11
``range_base``                                   DECIDE                                 24
``surf_din``                                     DECIDE, FINISH                         32
``candidate``, ``surface``, ``from_model``,      DECIDE, SEARCH, FINISH                 24
``none``
Each edge finder's ``previous``,                 ``sample_valid || divide``             50 each
``edge_address``, ``remainder``, ``divisor``,
``quotient``
===============================================  =====================================  ===========

The groups of the record output, the shot writer and the lane deskew are
given in the following table.

===============================================  =====================================  ===========
Registers                                        Load condition (gate)                  Flip-flops
===============================================  =====================================  ===========
Record FIFO ``entry``, all four entries          ``push``, the entry by                 256
                                                 ``write_pointer``
Transmit header ``hdr_shot``, ``hdr_angle``,     ``write && al_index == 1`` to ``3``    16 each
``hdr_range``
Deskew ``index``, ``in_header``, ``last``        ``align || deliver``, with start       12
Deskew ``al_index``, ``al_data[31:0]``           ``align || deliver``                   42
Deskew ``al_data[63:32]``                        ``align || (deliver && !green_only)``  32
===============================================  =====================================  ===========

The echo fitter's groups are given in the following table. The datapath and
solver groups are one set for each of the two channels, and ``step`` names
the solve step.

===============================================  =====================================  ===========
Registers                                        Load condition (gate)                  Flip-flops
===============================================  =====================================  ===========
``set_reg``, ``window_start``, ``fit_length``,   ``start`` in IDLE                      40
``guard``, ``min_echo``
``channel_tap`` of both channels                 ``start`` in IDLE, or a pass begins    32
``sweep``, ``pass_last``                         a pass begins, with start              13
``cycle``                                        a pass begins or runs, with start      10
``read_en``, ``address``, ``reads_left``         a pass begins or reads, with start     20
``word``                                         ``read_valid_2``                       32
``previous``, ``result_*`` of both channels      SOLVE at step 0                        82
``bottom``, ``channel``, ``found``,              a skipped start or FINISH, with        15
``settled``, ``sweeps``                          start
Sums ``count``, ``sum_t``, ``sum_tt``,           ``pass_start || term_valid``           103 each
``sum_l``, ``sum_tl``
Snapshot ``snap_*``                              ``first_sweep || moved``               103 each
``peak_value``, ``peak_index``                   ``pass_start`` or a higher residual,   27 each
                                                 with start
Solver ``square``, ``denominator``,              its own step                           35 to 39
``numerator``, ``triple``, ``base``                                                     each
Solver ``intercept``, ``slope``                  step 21                                60 each
Slope, time and log dividers                     the dividers' start and steps          59, 28, 34
                                                                                        each
===============================================  =====================================  ===========

Free-running registers
----------------------

The registers that keep the free-running clock are given in the following
table.

===============================================  =======  ==============================================
Registers                                        Count    Reason
===============================================  =======  ==============================================
Register bank ``settle``, ``busy``,              17       loads in every cycle, or under 8 flip-flops
``kernel_pending``, ``attitude_pending``,
``ack_toggle``, ``ref_tap_shadow``, ``STATUS``
sticky bits
Sequencer ``dcv_start``, ``srf_start``,          4        loads in every cycle
``fit_start``, ``dep_start``
Depth ``product``, ``done``; CORDIC and square   31       loads in every cycle; the counts have a reset
root ``running`` and ``step``                             and too few flip-flops for a gate
Surface finder tag pipeline, ``state``,          33       loads in every cycle, or under 8 flip-flops
``clearing``, ``done``, divide counts,
``found``
Record output pointers, count, ``rec_valid``,    9        under 8 flip-flops a condition
``full``
Shot writer memory-write bundles, receive        93       loads in every cycle (zero when not writing),
strobes, ``active``, ``set``, flags bit 0                 or under 8 flip-flops
Lane deskew aligned-stream strobes, ``state``,   23       loads in every cycle, or under 8 flip-flops
``cycle``, ``held``, ``header_skip``,
``green_only``
Fitter logarithm, delay line, terms, exponent,   1,001    loads in every cycle, or under 8 flip-flops
exp2, residual, multipliers, read and search
pipelines, ``state``, ``solve_step``,
``active``
===============================================  =======  ==============================================

Enable timing
-------------

An enable is timed to its gate's clock pin, where the gate's latch closes.
The tree reaches a gate before the registers behind it, by the gate and the
buffers under it, so an enable has less time than a register-to-register
path of the same clock. The budget at 8.0 ns and the slow corner with OCV,
from the gated layout of run record "Clock gating layouts", is given in the
following table.

==============================================  ==================
Item                                            Time (ns)
==============================================  ==================
Period                                          8.00
Clock arrival at the launching register         about 2.1
Clock-to-output of the launching register       0.45
Clock arrival at the gate's clock pin           1.42 to 1.95
Clock uncertainty                               0.26
Clock gating setup of ``sg13g2_slgcp_1``        0.39
Left for the enable logic                       about 6.2 to 6.7
==============================================  ==================

An enable of up to about 12 cell levels from registers fits. The worst enable
is the working kernel's commit (slack +1.70 ns), whose ``dcv_start &&
kernel_pending`` also selects the 389 kernel registers and so passes a
buffer tree. Enables are timed by sign-off and the flow as clock gating
checks, with no exception.

Tree plan
---------

The core tree keeps its trunk and its eight taps (section Clock trees). A
gate's clock pin is a sink of the tree under its tap, and the tree builder
builds the tree under each gate, with at most eight loads on a buffer, and
balances the gated branches against the free ones. Three steps of the flow
serve the gates:

- After the first global placement, a gate whose registers lie along more
  of the strip than one trunk slice (380 um) is copied for each slice-long
  run of at least 8 of them, each copy at its run's centre
  (``flow/gate_clones.tcl``). A copy costs a gate and an always-on branch.
- After the slices are balanced, every core branch, the gate above a
  register or the leaf buffer of a free register, that ends more than
  0.30 ns before the latest one gets whole buffers ahead of it, as the lane
  branches do. Each such buffer is always on and costs about 7.5 uW at
  125 MHz, so the window is no tighter than the skew needs.
- The macro clock pins are then delayed up to the earliest register, as
  before.

The budgets of section Clock trees stand: core_clk insertion at most 2.7 ns
and skew at most 0.6 ns at the slow corner with OCV, measured by the
project's clock tree check. Registers whose two ends sit behind different
gates have lost the hold multiplexer's minimum delay, so hold repair grows;
its cells are counted in the run records.
