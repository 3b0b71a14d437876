Scan capture timing and closure
===============================

.. sectnum::

Release 2.2 in capture
----------------------

Release 2.2's final layout (DEF sha256 ``4f168447...``) was timed in the new
capture mode before any change, with ``signoff run signoff/wfp125.toml
--only timing,crossings --out build/cap22_125`` and the same for
``signoff/wfp.toml``, at commit ``dbfb05a`` with 4 threads. Setup met with
over 24 ns to spare, and hold missed at the typical and fast corners:

::

   setup/capture/slow_1p08V_125C   24.522 ns (at least 0), scan_en to u_raw_g0_0.u_mem/A_MEN
   fail hold/capture/typ_1p20V_25C: -0.042292 ns (at least 0), u_ring_station.req_addr[12]$_DFF_P_/Q
        to u_reg_bank.bus_addr[12]$_DFF_P_/D; 48 of 25327 endpoints miss, by 1.333 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.077591 ns (at least 0), u_ring_station.req_addr[13]$_DFF_P_/Q
        to u_reg_bank.bus_addr[13]$_DFF_P_/D; 50 of 25327 endpoints miss, by 3.415 ns in all

Every other item of the timing and crossing groups passed at both grades. The
capture paths under 0.05 ns of hold slack at the fast corner are grouped by
the functional domain of their launch and capture registers and by endpoint
kind in the following table (``make capture_paths``, flow/capture_paths.tcl,
on sign-off's extraction).

=====================  =============  =========  ========  =========  ====================================
Launch to capture      Endpoint kind  Endpoints  Worst ns  Total ns   Registers
=====================  =============  =========  ========  =========  ====================================
ring_clk to core_clk   data           50         -0.077    -3.401     ``req_addr`` (16), ``req_wdata``
                                                                      (32), ``req_write`` into the bank's
                                                                      bus registers; ``req_toggle`` into
                                                                      ``u_req_sync.stage1``
lane_clk2 to core_clk  data           2          0.042     0.091      ``write_gray[1:0]`` into the
                                                                      pointer synchronizer
=====================  =============  =========  ========  =========  ====================================

With the limit at 0.3 ns, no scan enable came nearer than 0.135 ns, no
memory pin nearer than 0.192 ns (``A_DIN``), no clock gate enable nearer
than 0.278 ns and no reset pin nearer than 0.254 ns, so the only class that
failed was the ring's request into the core. Each failing path is a
flip-flop's Q wired straight to the other's D (0.134 ns of clock-to-output
and wire). The ring's registers took the test clock 0.744 ns after the edge
at the fast corner and the bank's 1.025 ns. Over all their registers the
means were 1.718 ns (ring) and 2.171 ns (bank) at the slow corner and 0.740
and 0.972 ns at the fast one. The ring's mux takes its test input from the
same trunk net as the lanes' (``clock_trunk_west_1_out``), but its 182-flop
tree is shallower than a lane's. The clock tree check gave the test clock an
arrival spread of 1.011 ns (slow) and 0.410 ns (fast) over every register,
in shift and in capture.

Attempts
--------

Each attempt is a whole layout from release 2.2's synthesized netlist with
8 threads (about 4 minutes), judged by ``signoff run --only timing`` on a
copy of ``signoff/wfp125.toml`` that names the attempt's DEF, and by the
clock tree check. In both, the stages after placement load the capture mode
beside func and shift, so hold repair sees it, and the tree stage puts
balance buffers (``sg13g2_buf_4``) ahead of the ring mux's test tap. The
placement is release 2.2's (every stage's DEF up to ``scan_stitch`` is
byte-identical).

======  =========================================  ========================================================
Layout  Ring test tap                              Result
======  =========================================  ========================================================
a       four buffers, from the measured gap at     every timing item passes; capture hold +0.044 ns (ring
        the slow corner                            to bank); ring within 0.10 ns of the bank; taken
b       six buffers, to balance the fast corner    every timing item passes, but the worst hold falls to
                                                   +0.025 ns (``scan_in[15]`` into lane 3, shift and
                                                   capture) as the lanes' test arrivals moved, and the
                                                   test clock spread rises to 0.717 ns
======  =========================================  ========================================================

In layout a the ring's registers took the test clock at 2.087 ns against the
bank's 2.188 ns (slow) and at 0.896 against 0.984 ns (fast). The worst hold
from the bank back into the ring (``ack_rdata`` to ``read_data``) is
+0.172 ns at the fast corner and the worst from the ring into the bank
+0.044 ns. The core tree moves a little with each tree stage, so layout b's
other figures moved too, and its thinner port hold was not worth the better
ring balance. Layout a is the release layout; its final DEF has sha256
``731faeef...``.

Results
-------

The figures of release 2.2 and of layout a at 8.0 ns are given in the
following table, from sign-off's timing groups and the clock tree check.

=======================================  =================  =================
Figure                                   Release 2.2        Layout a
=======================================  =================  =================
Setup, func, slow                        +0.298 ns          +0.245 ns
Hold, func, fast                         +0.090 ns          +0.081 ns
Setup, shift, slow                       +2.820 ns          +2.968 ns
Hold, shift, fast                        +0.090 ns          +0.083 ns
Setup, capture, slow                     +24.522 ns         +24.914 ns
Hold, capture, fast                      -0.078 ns (50)     +0.044 ns
Hold, capture, typical                   -0.042 ns (48)     +0.131 ns
core_clk insertion and skew, slow        2.530 / 0.427 ns   2.522 / 0.382 ns
test_clk insertion, spread, slow         2.733 / 1.011 ns   2.727 / 0.608 ns
test_clk insertion, spread, fast         1.155 / 0.410 ns   1.141 / 0.231 ns
Cells without fill                       56,244             55,808
=======================================  =================  =================

The capture paths of layout a under 0.15 ns of hold slack at the fast corner
(``make capture_paths``) begin with:

::

   ring_clk   -> core_clk   data        50     0.045     2.697  u_ring_station.req_addr[12]$_DFF_P_/Q to u_reg_bank.bus_addr[12]$_DFF_P_/D
   lane_clk2  -> core_clk   data         6     0.078     0.589  g_lane[2].u_lane_fifo.write_gray[1]$_DFFE_PP0P_/Q to ...g_sync[1].u_sync.stage1$_DFF_PP0_/D
   core_clk   -> core_clk   scan input 581     0.084    77.617  spare_reg_bank_g34_sdff_1/Q to u_echo_fitter.guard[0]$_DFF_P_/SCD

The 125 MHz part's metal change ran on layout a's final database in the
development tree (``make part_layout part_eq`` with its own folders): no
cell added, removed, moved or resized, 30 nets rerouted on Metal1 to Metal4,
the held layers unchanged, and the equivalence checker's proof against layout
a's final netlist passed (42,389 points, the ten flip-flops' 20 clear and
preset points alone differing in the reset-state run).

Not checked here
----------------

Power, IR drop, DRC, LVS and the functional benches of layout a were left to
the release run, and so was the 115 MHz grade's timing, whose capture and
shift modes are the same as the 125 MHz grade's. The fix moves the ring's
test arrival alone; the tree builder also rebuilt the other trees, and their
functional figures changed within their limits as the table shows.
