Hand-off views of the routed block
==================================

.. sectnum::

Run
---

The hand-off stage was run on a copy of the newest final database of the
back-end stages, the one of ``back-final3`` with its DEF, with
``make -f flow/handoff.mk handoff`` and 4 threads. The whole stage took 25 s
of wall time, and no session needed more than 0.9 GB. The time of each session
is given in the following table.

===========================  ===========
Session                      Wall (s)
===========================  ===========
Abstract and netlist         0.5
Slow view and SPEF           6.7
Typical view and SPEF        6.3
Fast view and SPEF           6.5
Functional constraints       2.5
Shift constraints            2.2
Arc comparison               0.0
===========================  ===========

The views and their sizes are given in the following table. The netlist leaves
out the 212,513 fill cells, since they carry no signal. The kit has no tap
cells, and the one antenna diode stays in.

==============================  ===========  =========================================
File                            Size (MB)    Content
==============================  ===========  =========================================
``wfp.lef``                     0.09         outline 3060.48 x 767.34 um, 203 pins,
                                             Metal1 to TopMetal1 blocked
``wfp.v``                       8.4          final netlist with 17 scan chains
``wfp_slow_1p08V_125C.lib``     0.59         timing view, slow corner
``wfp_typ_1p20V_25C.lib``       0.61         timing view, typical corner
``wfp_fast_1p32V_m40C.lib``     0.61         timing view, fast corner
``wfp_<corner>.spef``           86.2 each    58,765 nets
``wfp_func.sdc``                0.88         functional mode, written after reading
``wfp_shift.sdc``               0.89         shift mode, written after reading
==============================  ===========  =========================================

Checks
------

Every check passed on the final database::

    PASS LEF pins against DEF ports: 203 names
    PASS LEF obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    PASS netlist without fill
    PASS SPEF nets: 58765
    PASS Liberty pins against DEF ports: 201 names

The two arcs read from each Liberty view are given in the following table.
Each is the first entry of its late table, at the smallest slew and load.

=================  ========================  ======================
Corner             rec_valid from core_clk   lane_data0[0] setup
                   (ns)                      (ns)
=================  ========================  ======================
slow_1p08V_125C    3.187                     -0.296
typ_1p20V_25C      1.966                     -0.177
fast_1p32V_m40C    1.273                     -0.098
=================  ========================  ======================

The setup is negative at every corner because the lane clock reaches the
first lane register later than the data, so the check compares magnitudes.

Each check was seen to fail once. A DEF without the ``rec_valid`` port failed
both pin checks, and a fast view replaced by the slow one failed the arc
check. The first net count took every signal net of the database (58,804) and
failed against the SPEF. The 39 nets that the SPEF leaves out are unread SRAM
data outputs, with neither wire nor port, so the count now takes the nets that
have a wire or a port.

Net names
---------

Port buffering left the net ahead of each record port buffer with the name
of its port (``rec_data[0]`` to ``rec_data[63]`` and ``rec_valid``). The
netlist writer renamed these 65 nets in the Verilog alone, while SPEF and SDC
kept the old names, which the chip would have read as the port nets. Each
session now renames them alike (``rec_valid_internal``, ``rec_data_5_internal``)
before it writes a view, and the writer warns of none.

Corners in one session
----------------------

To see why each view is written in a session of its own, the three views were
also written from one session with all three corners loaded. The two arcs
above came out the same, but the minimum period of each clock pin did not,
as the following table shows for ``core_clk``.

=================  ======================  ======================
Corner             One session (ns)        Own session (ns)
=================  ======================  ======================
slow_1p08V_125C    8.835                   8.835
typ_1p20V_25C      8.835                   5.371
fast_1p32V_m40C    8.835                   3.600
=================  ======================  ======================

Capacitance
-----------

The kit's extraction rules hold one nominal model. Each view extracts the
final database afresh and writes the SPEF with a capacitance unit of 1.12 pF
at the slow corner, 1 pF at the typical one and 0.88 pF at the fast one, the
scale that sign-off applies to its own extraction. A wire capacitance read
back from the three files was 0.812, 0.725 and 0.638 fF, so the timer applies
the unit. Resistance is not scaled.

With the functional constraints as the views read them, the slow corner on
this database misses setup by 0.140 ns on ``core_clk``
(``g_lane[0].u_lane_fifo.head[12]``), where the nominal capacitance gives
+0.370 ns. The finish stage reports +0.145 ns because it extracts at nominal
capacitance. This database was not given to sign-off.

Constraints
-----------

The constraint files are written after the project's own files are read as
sign-off reads them, without the flow's free scan enable, its 1 ns Gray
pointer bound or the port drivers. They hold plain commands, with each port
budget referred to the register that the sign-off command's SDC procedure chose, so the chip
needs neither that procedure nor any environment variable. All three corners are
loaded in that session, so the register chosen is the one nearest the mean
arrival at every corner. Read back at the slow corner, the written functional
file gave the same worst setup (-0.140 ns) and hold (+0.301 ns) slack as the
project's own.

Not checked
-----------

The following were not checked:

- whether the chip's router and grid reach the pins under the abstract's
  blockage, which covers the whole die on every layer up to TopMetal1,
  supply straps included,
- the Liberty views against flat timing of the netlist and SPEF, and the
  SPEF against sign-off's own,
- shift timing in the Liberty views, which hold ``test_mode`` and ``scan_en``
  at 0 (shift is timed flat, with ``wfp_shift.sdc``),
- the crossing bounds that end on register pins, which the timing model
  leaves out, so the views may be tighter than the block,
- a sign-off reference register picked at one corner, which can differ from
  the one that the written constraints name.

The GDS is not copied into the hand-off folder.
