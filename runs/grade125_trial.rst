Release 1.1 RTL at 8.0 ns
=========================

.. sectnum::

Run
---

Release 1.1's RTL, with ECO 1 folded into the tree, was synthesized and laid
out at a core period of 8.0 ns (``GRADE=125``) with the release's scripts and
settings, scan flip-flops, clock gates, 5% derates and the setup uncertainty of
0.26 ns in. The run went on through the clock tree, routing, the ECO stage and
finish, since a whole layout takes about seven minutes here. Figures are the
flow's own at the slow corner for setup and the fast corner for hold, on
sign-off's extraction, which agreed with sign-off within 0.002 ns on register
endpoints in the correlation run. The class figures come from
``flow/budget_report.tcl`` and the tree figures from ``checks/clock_tree.tcl``.

Synthesis and placement
-----------------------

Synthesis met 8.0 ns by its layout estimate with 0.26 ns to spare. By ideal
clocks and fan-out wires, before any repair, its worst endpoints were the
deconvolution columns' products (-1.14 ns), the depth unit's CORDIC (-1.01 ns)
and the fitter's solver (-0.96 ns), all of which repair after placement closed::

    Endpoint u_deconv.g_column[5].u_column.product[27]$_DFF_P_/D, slack -1.1380
    Endpoint u_depth_unit.u_cordic.x[19]$_DFFE_PP_/D, slack -1.0130
    Endpoint u_echo_fitter.g_channel[0].u_datapath.u_solver.triple[35]$_DFFE_PP_/D, slack -0.9629

After placement and repair, with ideal clocks, every path met. The worst core
paths were the flow's own Gray bound of 1.0 ns (+0.165 ns) and the 512x32 read
into ``u_dcv_0.q`` (+0.346 ns, the macro's clock-to-output 6.78 ns with its
load). Placed setup was thus within 5% of the period before routing.

Routed layout
-------------

The routed layout met 8.0 ns, thinly. The figures are given in the following
table.

=======================  ============  ==============================================================
Class                    Slack (ns)    Endpoint
=======================  ============  ==============================================================
Core registers, setup    +0.068        ``u_echo_fitter.g_channel[1].u_datapath.term_product[20]``
Memory read, setup       +0.568        ``u_dcv_0.q[30]``
Record outputs, setup    +0.514        ``rec_data[0]``
``rec_ready``, setup     +1.468        ``u_record_out.full``
Core, hold (fast)        +0.049        ``u_raw_g1_0.u_mem/A_ADDR[0]``
=======================  ============  ==============================================================

The core clock's tree had 2.386 ns of insertion and 0.486 ns of skew at the
slow corner.

The worst core path starts on the fitter's sweep counter and ends on the
product of the time and the logarithm in the far channel. It runs through the
first-sweep decode and the tap select, whose net crosses the fitter to both
channels (0.32 ns of transition after the first inverter), and then the 16-way
tap multiplexer and the 9 x 12 multiplier::

    2.54 ^ u_echo_fitter.sweep[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    3.09 ^ _045769_/Y (sg13g2_inv_1)                        first sweep
    3.75 ^ _066928_/Y (sg13g2_nor2b_2)                      tap
    9.38 v u_echo_fitter.g_channel[1].u_datapath.term_product[20]$_DFF_P_/D
         0.07 slack (MET)

This is the same cone as release 1.0's worst path, which started on the guard
flag: the guard and the sweep counter meet in the shared tap. The fix is in the
run record "Fitter channel tap". The next core paths were the deconvolution
columns' products (+0.12 ns).

The core clock's latest sinks were the read-data capture registers behind their
clock gates and its earliest the macros' clock pins. The read paths meet only
because of that spread: the 512x32 read takes 6.74 ns with its derate, the scan
capture flip-flop's setup is 0.37 ns, and the wire and buffer 0.26 ns.

What was not run
----------------

No sign-off run was made on this layout, and the own checks other than the
clock tree were not run on it.
