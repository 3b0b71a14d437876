Release 2.0
===========

.. sectnum::

Run
---

Release 2.0 is the 125 MHz speed grade of the block on release 1.1's outline,
pins and function. Every step ran from a clean clone of commit ``ca65c8f``
(the clone for the layout in a folder beside the repository, so that sign-off
compared the locked files), with 8 threads for the layout and sign-off, in
this order: ``.ci/run`` (which runs ``make ci``) in a clone of its own,
``make signoff``, ``signoff run signoff/wfp125.toml --release`` and ``signoff
run signoff/wfp.toml --release`` on the same build with output folders of
their own, and ``make handoff``. The kit's extra DRC rules ran on the release
GDS beside the sign-off runs, with 8 jobs, from a copy of the 125 MHz
configuration that turns them on. ``make signoff`` took 36.5 minutes: about
3 for the layout and GDS, 13 for each grade's sign-off and 3 for each grade's
own checks, with other runs alongside. ``make ci`` took 391 s.

Results
-------

The results of each step are given in the following table.

=========================================  ================================================
Step                                       Result
=========================================  ================================================
``make ci``                                passed in 391 s
``make signoff``, 125 MHz                  SIGNOFF PASS wfp125, 29 passed; not applicable:
                                           frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.0 ns     every one passed (clock tree, Gray bus, TopMetal2,
                                           scan shift, four-state on RTL and final netlist,
                                           lane latency, correlation, pin table)
``make signoff``, 115 MHz                  SIGNOFF PASS wfp, 29 passed; not applicable:
                                           frozen, rebuilt, levels, faults, record
``make signoff``, own checks at 8.695 ns   every one passed, the same checks
``signoff run wfp125 --release``           SIGNOFF PASS wfp125, 30 passed, record included;
                                           not applicable: frozen, rebuilt, levels, faults;
                                           nothing open
``signoff run wfp --release``              SIGNOFF PASS wfp, 30 passed, record included;
                                           not applicable: frozen, rebuilt, levels, faults;
                                           nothing open
``make handoff``                           passed: every view and report, both grades'
                                           records match, ``Pin table unchanged, equal to
                                           doc/integration/pins.rst``
Extra DRC rules on the release GDS         862 rules, no marker, in 70 minutes with 8 jobs
                                           (density not checked)
=========================================  ================================================

Release 1.1 against release 2.0
-------------------------------

The main figures of release 2.0's layout are given in the following table
against release 1.1's, from the sign-off records and own checks of this run
and of the rebuild of release 1.1 (run record "Releases 1.0 and 1.1 rebuilt
from their commit"). Setup is at the slow corner and hold at the fast corner
unless a corner is named; sign-off applies 5% OCV.

=================================================  ================  ================  ================
Figure                                             Release 1.1       2.0 at 8.695 ns   2.0 at 8.0 ns
=================================================  ================  ================  ================
Setup, func, slow and fast corner                  +0.453, +3.051    +1.072, +3.271    +0.377, +2.576
Setup, shift, slow and fast corner                 +2.701, +4.826    +2.931, +4.935    +2.931, +4.935
Hold, func, fast and slow corner                   +0.064, +0.241    +0.069, +0.241    +0.069, +0.241
Hold, shift, fast and slow corner                  +0.088, +0.246    +0.087, +0.277    +0.087, +0.277
core_clk insertion and skew, slow                  2.445, 0.559      2.485, 0.403      2.485, 0.403
Lane clocks, worst insertion and skew, slow        1.627, 0.361      1.910, 0.309      1.910, 0.309
Ring clock insertion and skew, slow                1.351, 0.233      1.377, 0.184      1.377, 0.184
Gray bus, slowest bit and widest spread, slow      0.531, 0.130      0.520, 0.120      0.520, 0.120
Gray bus, slowest bit and widest spread, fast      0.211, 0.051      0.206, 0.046      0.206, 0.046
Lane latency, final netlist                        4 to 5 cycles     4 to 5 cycles     4 to 5 cycles
IR drop, VDD and VSS                               0.034%, 0.061%    0.038%, 0.049%    0.038%, 0.049%
Power, workload                                    51.8 mW           52.1 mW           56.6 mW
Cells, synthesized and placed                      48,964, 56,969    49,448, 58,269    49,448, 58,269
Throughput, workload                               3,178 cycles,     3,178 cycles,     3,178 cycles,
                                                   36.2 kHz          36.2 kHz          39.3 kHz
=================================================  ================  ================  ================

The worst setup and hold slack of each clock and mode is given in the
following table, from the project's timing session on sign-off's extraction
(``flow/slack_table.py`` on the correlation step's endpoint tables). Where it
differs from sign-off's own figure above, the endpoint is a port: the shift
hold of ``ring_out_data[2]`` reads +0.053 ns here, against sign-off's +0.087 ns
for the mode, since sign-off takes port budgets from its own reference pin.

==========  ======  ======  =================  =================  =================
Clock       Mode    Check   Release 1.1        2.0 at 8.695 ns    2.0 at 8.0 ns
==========  ======  ======  =================  =================  =================
core_clk    func    hold    +0.065             +0.069             +0.069
lane_clk0   func    hold    +0.093             +0.118             +0.118
lane_clk1   func    hold    +0.092             +0.099             +0.099
lane_clk2   func    hold    +0.093             +0.123             +0.123
lane_clk3   func    hold    +0.108             +0.111             +0.111
ring_clk    func    hold    +0.091             +0.101             +0.101
test_clk    shift   hold    +0.089             +0.053             +0.053
core_clk    func    setup   +0.453             +1.071             +0.376
lane_clk0   func    setup   +3.491             +3.603             +3.603
lane_clk1   func    setup   +3.162             +3.280             +3.280
lane_clk2   func    setup   +3.057             +1.690             +1.690
lane_clk3   func    setup   +3.070             +2.215             +2.215
ring_clk    func    setup   +4.252             +4.695             +4.695
test_clk    shift   setup   +2.700             +2.931             +2.931
==========  ======  ======  =================  =================  =================

The core clock's figure moves by the period alone between the grades, since
the layout is one. The lane clock 2 setup figure of release 2.0 (+1.690 ns) is
the reset recovery of the lane's write pointer synchronizer, bounded at
6.0 ns from the reset port.

Budgets at 8.0 ns
-----------------

The worst slack of each budgeted path class at the slow corner for setup and
the fast corner for hold (``make budget_report``) is given in the following
table.

====================  ============  ============  ==============================================
Class                 Setup         Hold          Setup endpoint
====================  ============  ============  ==============================================
Memory read           +0.559        +1.681        ``u_dcv_1.q[30]``
Memory inputs         +3.666        +0.069        ``u_dcv_1.u_mem/A_MEN``
Record outputs        +1.224        +0.140        ``rec_data[22]``
``rec_ready``         +1.318        +0.214        ``u_record_out.rec_valid``
Ring outputs          +19.687       +0.327        ``ring_out_data[7]``
Ring inputs           +18.703       +0.148        ``u_ring_station.u_request_gate``
Lane inputs           +3.931        +0.361        ``g_lane[3].u_lane_fifo.in_data[12]``
Core registers        +0.376        +0.069        fitter solver's multiplier
====================  ============  ============  ==============================================

Every wrapper's read-data registers lie within 44 um of their macro, and the
record FIFO's 265 registers within 144 um of the north edge under the record
pins (``make placement_report``). The core clock's macros are its earliest
sinks, from 2.083 ns, and its latest the read-data registers behind their
gates, at 2.485 ns; the slices' mean arrivals lie within 0.13 ns of each other
(``make clock_spread``). Insertion (2.485 ns) and skew (0.403 ns) are within
the specification's budget at 8.0 ns of 2.55 and 0.50 ns.

Thin margins
------------

- Hold into the raw-sample and detector SRAMs, +0.069 ns at the fast corner
  (``u_raw_g1_0`` data input). The macros' hold after their clock pin binds;
  the flow repairs hold to +0.10 ns after the tree and +0.03 ns on the
  routed extraction.
- Setup of the fitter's solver multiplier at 8.0 ns, +0.377 ns. The solver's
  17 x 29 partial product ends the cycle; a further gain needs a second
  product stage and a longer solve.
- The core clock's skew has 0.197 ns under its limit, the lane clocks' at
  least 0.191 ns.

What was not run
----------------

The hand-over folder of release 1.1 was not built again. Metal density was
not checked, and the IR drop uses ideal sources at the assumed chip strap
crossings. The working tree of the clone showed one changed file when the
hand-over folder was built, ``runs/signoff.csv``, which the sign-off runs'
``--record`` had renewed; it is committed after the run. The Gray-bus check's
bad input ``gray_stage_routed.tcl`` fails on this layout's routed database
(lane 3 spread 2.563 ns).
