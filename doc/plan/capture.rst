Scan capture
============

A stuck-at pattern loads the 17 scan chains, gives one capture cycle and
unloads the chains. In the capture cycle ``test_mode`` is high and ``scan_en``
low, every register is clocked by ``test_clk`` through the clock muxes, and
every scan flip-flop samples its functional data input. Every former
clock-domain crossing is then a path inside the one test clock. Release 2.4
constrains and times capture as a third mode, ``capture``, in
``constraints/wfp_capture.sdc``, which the sign-off configurations of both
grades and of the 125 MHz part name. The function, outline and pins are
release 2.2's.

Procedure
---------

The steps of one pattern are given in the following table. The longest chain
holds 551 flip-flops, so a load or an unload takes 551 test clock cycles, and
the unload of one pattern can be the load of the next.

====  =========================================================================
Step  Action
====  =========================================================================
1     Set ``test_mode`` to 1 and hold every reset port (``core_rst_n``,
      ``ring_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``) at 1 for the whole
      test.
2     Load. With ``scan_en`` at 1, shift every chain on ``test_clk``.
3     Lower ``scan_en`` after the last load edge, and apply the pattern's
      values at the other inputs, both in the window given below.
4     Capture. One rising edge of ``test_clk``, at least 40 ns after the last
      load edge.
5     Raise ``scan_en`` after the capture edge, in the window given below.
6     Unload. With ``scan_en`` at 1, shift every chain out on ``scan_out``,
      the first edge at least 40 ns after the capture edge.
====  =========================================================================

Timing of scan_en
-----------------

The capture constraints hold only ``test_mode`` by case analysis. ``scan_en``
is a timed input like every other port except the clocks and ``test_mode``,
with an input delay of 0 to 10 ns against the test clock's mean arrival at the
registers (M). A change of ``scan_en`` is therefore timed as launched by one
rising edge of ``test_clk`` and caught by the next, at the scan enable of every
scan flip-flop, the test enable of every clock gate (with the gate's latch
checks) and the macro enable of every SRAM wrapper. The budget at the test
clock's 40 ns is given in the following table.

================================================  ==========
Item                                              Time (ns)
================================================  ==========
Test clock period                                 40.0
Latest change after a rising edge, from M         10.0
Setup uncertainty                                 0.80
Left for the ``scan_en`` tree and the pin setup   29.2
Earliest change after a rising edge, from M       0.0
Hold uncertainty                                  0.05
================================================  ==========

The tester may therefore change ``scan_en`` from M to M + 10 ns after a rising
edge of ``test_clk`` at its pin. M is the port mean of the table in the
section Test clock, 2.268 ns at the slow corner and 0.993 ns at the fast one
on the release 2.7 run's layout, so the window that holds at both corners is
2.27 to 10.99 ns after the edge. It falls after the last load edge and rises
after the capture edge. The test clock is taken as high for the first 20 ns of
its period, so with a ``scan_en`` tree shorter than 10 ns both changes reach
the registers and gates while ``test_clk`` is high there. Every clock gate's
latch is then closed, and the gate takes its new test enable when the clock
falls. A tester that holds ``test_clk`` low for longer
between the last load edge and the capture edge, or between the capture edge
and the first unload edge, only gains setup margin. The change must then come
no earlier than M after the previous rising edge and at least 30 ns before the
next one. The other timed inputs follow the same window in the capture cycle.

Sign-off's ``slack`` check in the capture mode times these figures at the slow
and fast corners, and the paths of ``scan_en`` are in its capture timing
report.

Register capture
----------------

What each kind of register captures is given in the following table. Every
one of the 227 clock gates has ``scan_en`` as its test enable, so in the
capture cycle a gate follows its functional enable alone, which is computed
from the loaded registers and the applied inputs (the ring's request gate
reads ``ring_in_frame``, for example).

==========================================  =================================================
Register                                    Captures
==========================================  =================================================
Flip-flop on a free-running clock           its D, the RTL's next state of the loaded state
Flip-flop behind a clock gate               its D where the gate's functional enable is 1,
                                            and its loaded value elsewhere
Flip-flop with an asynchronous reset        its D, since every reset port is held at 1 and
                                            test mode bypasses the ``reset_sync`` stages
First stage of a ``reset_sync``             1
Second stage of a ``reset_sync``            the loaded first stage
Flip-flop fed from an input port            the value that the tester applies at the port,
                                            0 at the first stage of the six synchronizers
                                            of another domain's reset (``u_lane_in_reset_sync``
                                            x4, ``u_ring_in_reset_sync``,
                                            ``u_core_in_reset_sync``), whose ports are high
First stage of any other ``sync_2ff``       the other former domain's flip-flop, on the
                                            same edge
Read data register of an SRAM wrapper       the macro's output (section Memories in capture)
Spare flip-flop                             1, from its tied data input
==========================================  =================================================

A gate whose enable includes ``core_starting`` opens when the register bank's
``settle[0]`` is 0 in the loaded state. A reset port at 0 resets its domain at
once, because in test mode each ``reset_sync`` output follows its port. The
lane end of lane N follows ``lane_rst_nN`` and ``core_rst_n`` together, and its
write pointer follows ``core_rst_n``. No register is clocked on a falling edge
or by a divided clock. The 116 spare flip-flops in the chains have no register
in the RTL, so a comparison against the RTL must expect 1 from each.

Memories in capture
-------------------

The chains do not reach the macros, so their contents are not loaded and a
pattern cannot set them. Each wrapper drives the macro enable as
``A_MEN = en & ~scan_en``. No macro is accessed during a load or an unload,
and in the capture cycle each macro follows its functional controls, which
come from the loaded state. A capture can therefore make one access in each of the nine
macros, a read of the word at the loaded address or a write of the loaded data
(with the loaded bit mask at ``u_dcv_0`` and ``u_dcv_1``). A loaded state that
requests a write and a read of one macro together, which the function never
does, writes at the OR of the two addresses. A write changes a word that a
later pattern's read can return, so a pattern generator must either carry the
macro contents from pattern to pattern or treat every macro output as unknown.

The read data register ``q`` of each wrapper sits behind a clock gate whose
enable is the wrapper's ``read_issued``, the record of a read in the cycle
before. Where ``read_issued`` is 1 in the loaded state, ``q`` captures the
macro's ``A_DOUT``. That output depends on the macro's last read, made in an
earlier pattern's capture cycle or before the test, and not on the loaded
state. A write leaves it unchanged, since the wrappers drive ``A_REN`` low
while writing, so a pattern generator that carries the contents must still
take the output from the last read. Where ``read_issued`` is 0, ``q`` keeps its loaded value.

Test clock
----------

The test clock enters through the core clock mux and reaches every domain from
the core trunk (section Clock trees). The point at which each domain takes it
is given in the following table.

===========================  ======================================================
Registers                    Test clock path after the core clock mux
===========================  ======================================================
Core and the nine macros     the trunk (``clock_trunk_west_0``,
                             ``clock_trunk_west_1``, ``clock_trunk_middle``, two
                             binary levels) to the eight taps, then the tree
                             below each tap
Lanes 0 to 3                 the trunk net into the middle buffer
                             (``clock_trunk_west_1_out``), an ``sg13g2_buf_8``
                             beside the domain's mux (``clock_trunk_test_lane0``
                             to ``clock_trunk_test_lane3``), the mux's test input
                             and the domain's own tree
Ring                         as a lane, with four ``sg13g2_buf_4`` ahead of its
                             ``sg13g2_buf_8`` (``clock_trunk_test_ring_delay_0``
                             to ``_3``)
===========================  ======================================================

A lane tree below its mux takes about 0.5 ns longer than a core slice below its
tap, so the lane muxes join the trunk above the two binary levels and the taps.
The ring's tree is shallower. Without the four buffers its registers took the
test clock 0.45 ns (slow) and 0.23 ns (fast) before the register bank's, and
the request registers, which reach the bank's bus registers by direct wires,
failed hold in capture. In capture no crossing keeps an exception, so the
paths between former domains meet hold through this balance and hold repair
alone, which sees the capture mode beside the functional and shift modes.

The test clock's insertion and arrival spread over every register and macro
clock pin are given in the following table, in shift and capture at both
corners. They are the same in both modes, since the test enables of the clock
gates only gate the clock and add no delay. The figures are the clock tree
check's (``checks/clock_tree.tcl``) on the release 2.7 run's layout; its log
gives each row with the sinks at both ends.

.. include:: capture_clock.rst
The 125 MHz part
----------------

The library's scan flip-flop resets to 0 only, so synthesis stores every
register bit that resets to 1 as its complement (61 flip-flops in release
2.2's final netlist). Such a flip-flop loads, captures and unloads the
complement of the RTL's bit. On the 125 MHz part ten ``RANGE_SCALE`` bits
reset the other way (section The 125 MHz part), and their storage is reversed.
Bits 4, 6, 9, 12 and 13 are stored inverted and capture the complement of the
RTL's next bit, and bits 1, 8, 10, 11 and 14 are stored true and capture the
bit itself, the reverse of the 115 MHz part. The chains keep their order and
length. For the same loaded bits the two parts hold different ``RANGE_SCALE``
values, so their responses can differ in those ten flip-flops and in the
registers that read them (the depth unit's copy and ``ack_rdata``). A pattern
generator must make each part's patterns and expected responses from that
part's own final netlist.

Registers to mask
-----------------

The registers whose capture cannot be predicted from the loaded state are
given in the following table, with the loaded state in which each must be
masked. The flip-flop counts are those of release 2.2's final netlist, in
which synthesis keeps only the read data bits that are used (185 flip-flops
at the nine macros).

.. list-table::
   :header-rows: 1
   :widths: 26 10 28 36

   * - Registers
     - Flip-flops
     - Masked where
     - Reason
   * - ``q`` of ``u_raw_g0_0``, ``u_raw_g0_1``, ``u_raw_g1_0``,
       ``u_raw_g1_1``
     - 12 each
     - the wrapper's ``read_issued`` is 1
     - the macro's output, which depends on its last read and on contents
       that the chains do not load
   * - ``q`` of ``u_irtx_0``, ``u_irtx_1``
     - 24 each
     - the wrapper's ``read_issued`` is 1
     - as above
   * - ``q`` of ``u_dcv_0``, ``u_dcv_1``
     - 32 each
     - the wrapper's ``read_issued`` is 1
     - as above
   * - ``q`` of ``u_surf``
     - 25
     - the wrapper's ``read_issued`` is 1
     - as above
   * - ``u_deconv.coefficient``
     - 16
     - against the RTL only, where ``busy`` is 1 and ``step_d2`` is 24 to 30
     - the RTL selects a kernel tap beyond the 24 that it holds and gives no
       value, while the netlist gives a defined one

A pattern generator must mask the read data registers. The state that makes
``coefficient`` undefined in the RTL is never reached in operation, since the
deconvolution steps from 0 to 23, so only a comparison against the RTL must
mask it, and a pattern generator that works from the netlist need not.
