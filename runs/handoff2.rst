Hand-over folder of the signed-off layout
=========================================

.. sectnum::

Run
---

``make handoff THREADS=2`` was run at commit ``5f5d08e`` with a clean working
tree, on a copy of the layout of the third full sign-off (final database, DEF,
GDS, scan chain list, synthesized netlist and the sign-off record), with
``HANDOFF_RUN`` naming that run. The stage rebuilt nothing of the layout and
took 1 min 47 s of wall time. Its list step found that the DEF, the GDS and both
constraint files hash as in the sign-off record, whose verdict is PASS. A
second ``make handoff`` found nothing to do.

The folder holds the files given in the following table.

============================  ===========  ==================================================
File                          Size (MB)    Content
============================  ===========  ==================================================
``wfp.odb``                   140.72       final layout database
``wfp.def``                   77.96        final DEF, as given to sign-off
``wfp.gds``                   79.50        merged GDS
``wfp.lef``                   0.09         abstract, 203 pins, Metal1 to TopMetal1 blocked
``wfp.v``                     8.33         final netlist with scan, without fill
``wfp_<corner>.lib``          0.60 each    timing views, slow, typical and fast
``wfp_<corner>.spef``         84.82 each   parasitics, 58,458 nets, C_UNIT 1.12, 1.00, 0.88
``wfp_func.sdc``              0.89         functional constraints as written after reading
``wfp_shift.sdc``             0.89         shift constraints as written after reading
``arcs.rpt``                  0.00         two arcs of each view across the corners
``crossings.rpt``             0.01         crossing report
``gray_bus.rpt``              0.00         Gray pointer bits at both corners
``lane_latency.rpt``          0.00         lane latency per lane
``pins.rst``                  0.01         pin order table
``files.txt``                 0.00         the list, with sizes, SHA-256, commit and run
============================  ===========  ==================================================

Every view check passed::

   PASS LEF pins against DEF ports: 203 names
   PASS LEF obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   PASS netlist without fill
   PASS SPEF nets: 58458                          (each corner)
   PASS Liberty pins against DEF ports: 201 names (each corner)
   PASS crossing_report: 28 crossings under 11 bounds, every bound matches
        its pins and registers
   PASS gray_bus: 4 buses, slowest bit 0.482 ns (limit 6.0), widest spread
        0.087 ns (limit 1.0) at the slow corner, 0.192 ns and 0.034 ns at
        the fast corner
   lane latency: PASS, 5 core cycles at most, 4 at least, over 24 shots,
        limit 10
   PASS pin_table: 76 lane pins in lane order on the south edge, 125 more
        on their edges

The views of this layout against those of the earlier hand-off run (see the
record "Hand-off views of the routed block") are given in the following table.
That run took a database that was never given to sign-off.

===============================  ===================  ====================
Figure                           Earlier hand-off     This folder
===============================  ===================  ====================
Database                         ``back-final3``      third full sign-off
SPEF nets                        58,765               58,458
``rec_valid`` from core_clk,     3.187 ns             2.759 ns
slow view
``lane_data0[0]`` setup, slow    -0.296 ns            -0.317 ns
view
Database, DEF and GDS in folder  no                   yes
Crossing, latency, pin reports   no                   yes
===============================  ===================  ====================

Crossings
---------

The crossing report records every ``set_max_delay`` as the timer applies it,
finds its line and the comment above it in the constraints, and takes the
scheme from the crossing entries of the sign-off configuration. The functional
mode has 28 crossings under 6 bounds, and the shift mode's 5 bounds were
measured too, all on the test clock there. Three of the crossings read::

   C3   lane_clk0 -> core_clk
        from     g_lane[0].u_lane_fifo.write_gray[0:5] (6)
        to       g_lane[0].u_lane_fifo.g_sync[0:5].u_sync.stage1 (6)
        scheme   synchroniser: Gray write pointer, one bit changes per word
        depth    2
        bound    B2, wfp_func.sdc:154
        arrival  0.482 ns against 6.000 ns, slack 5.191 ns, 6 paths
   C4   lane_clk0 -> core_clk
        from     g_lane[0].u_lane_fifo.g_word[0:23].word_data[0:12] (312)
        to       g_lane[0].u_lane_fifo.head[0:12] (13)
        scheme   qualified: FIFO words, read only where the synchronized
                 pointer shows them written
        depth    1
        bound    B3, wfp_func.sdc:162
        arrival  3.478 ns against 6.000 ns, slack 2.163 ns, 312 paths
   C27  ring_clk -> core_clk
        from     u_ring_station.req_toggle (1)
        to       u_req_sync.stage1 (1)
        scheme   synchroniser: request and acknowledge toggles of the ring
                 handshake
        depth    2
        bound    B4, wfp_func.sdc:168
        arrival  0.444 ns against 6.000 ns, slack 5.203 ns, 1 path

The crossings by kind are given in the following table. The worst arrival is
the slowest of each kind at the slow corner, against a bound of 6.0 ns.

=======================================  ==========  =====  ===================
Kind                                     Crossings   Depth  Worst arrival (ns)
=======================================  ==========  =====  ===================
Gray write pointer, lane to core         4           2      0.482
FIFO words, lane to core                 4           1      3.478 (lane 0)
Ring toggles, both ways                  2           2      0.444
Ring request and read data, both ways    2           1      0.674
Reset release, port to synchronizer      10          2      2.724
Reset level, port to level synchronizer  6           2      1.420
=======================================  ==========  =====  ===================

The 14 reset paths that end at the test bypass muxes of the reset
synchronizers, which the functional case analysis blocks, are counted under
their bound but listed as no crossing.

Latency and Gray buses
----------------------

The lane latency was measured on the folder's own netlist with the bench
``tests/lane_latency_tb.sv`` (24 shots, seed 1), in which each lane in turn
trails the others by 3 words. Each lane's figures over the shots in which its
marker was the last one written are given in the following table.

====  ==========  =========  ====================  =======
Lane  Least       Most       Shots                 Limit
====  ==========  =========  ====================  =======
0     4 cycles    5 cycles   1, 5, 9, 13, 17, 21   10
1     4 cycles    5 cycles   2, 6, 10, 14, 18, 22  10
2     4 cycles    5 cycles   3, 7, 11, 15, 19, 23  10
3     4 cycles    5 cycles   4, 8, 12, 16, 20, 24  10
====  ==========  =========  ====================  =======

The Gray pointer buses at both corners are given in the following table, with
the delay from the launching clock pin to the first stage.

====  ================  ================  ================  ================
Lane  Slowest bit slow  Spread slow (ns)  Slowest bit fast  Spread fast (ns)
      (ns)                                (ns)
====  ================  ================  ================  ================
0     0.482             0.087             0.192             0.034
1     0.464             0.067             0.189             0.030
2     0.462             0.051             0.190             0.027
3     0.444             0.034             0.183             0.020
====  ================  ================  ================  ================

The limits are 6.0 ns for every bit and 1.0 ns of spread, held at both
corners. The report in the folder gives every bit.

Pin table
---------

The pin table in the folder is the one committed for the integration notes.
Its first rows are::

   Lane  Content           Clock    Reset    Valid    Group
   0     green shallow     1407.36  1412.16  1402.56  1364.16 to 1450.56
   1     green deep        1532.16  1536.96  1527.36  1488.96 to 1575.36
   2     infrared          1657.44  1662.24  1652.64  1614.24 to 1700.64
   3     transmit monitor  1782.24  1787.04  1777.44  1739.04 to 1825.44

Checks seen to fail
-------------------

Each new check was seen to fail once on the bad inputs kept in
``tests/cases/checks/``, as given in the following table.

===============================  ================  ===========================================
Input                            Check             Failure
===============================  ================  ===========================================
``crossing_missing_register``    crossing report   ``-to`` matches no pin, in both modes
``crossing_no_pair``             crossing report   no register pair under the bound
``gray_heavy_bit``               Gray buses        lane 1 spread 3.155 ns slow, 1.241 ns fast
``latency_missing_lane``         lane latency      no shot with lane 3 last
``pins_bad``                     pin table         a lane pin missing, one on the north edge,
                                                   lanes 1 and 2 out of order
``signoff_other_layout``         hand-over list    the DEF differs from the one judged
===============================  ================  ===========================================

The older Gray-bus case, which moves one first stage 2,000 um west, no longer
fails on the signed-off layout. On its placed database it gives a spread of
0.797 ns, and on the routed database the extraction refuses the opened wires,
so the new case loads one bit instead.

Not checked
-----------

The following were not checked in this run:

- the written constraints read back and timed against the project's own, and
  the Liberty views against flat timing of the netlist and SPEF,
- the hold side of the crossings, whose hold checks the constraints remove,
- the latency with delays: the bench runs the netlist without timing, so the
  figures are cycles of function,
- the database and the DEF keep the port-named nets that the netlist, SPEF and
  SDC rename (``rec_valid_internal``, for example), which the list notes.
