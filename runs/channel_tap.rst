Fitter channel tap
==================

.. sectnum::

Cause
-----

The fitter's tap is the guard delay in the sweeps after the first and zero in
the first sweep, ``tap = first_sweep ? 0 : guard``. One combinational net
carried it from the fitter's sequencer to the 16-way delay-line multiplexers of
both channels, whose products ``tap_time * tap_log`` end the same cycle. The
two channels lie about 660 um apart. In release 1.0 the worst core path
started on the guard flag's register, and at 8.0 ns it started on the sweep
counter (run record "Release 1.1 RTL at 8.0 ns"). Both are the same cone.

Fix
---

Each channel takes its tap from a register of its own (``channel_tap``),
loaded on the events that load the sweep counter and the guard:

- at a shot's start, ``first_sweep ? 0 : cfg_guard``, as the guard is loaded
  and the sweep counter kept,
- in the set-up cycle, 0, as the sweep counter goes to 1,
- at the last solve step of a pass, the guard, as the sweep counter steps on.

Each copy then equals ``tap`` from the cycle after a shot's start, so the
function is unchanged. An assertion in ``echo_fitter`` holds the copies equal
to ``tap`` whenever the fitter is not idle (after a core reset in mid-shot the
fitter is idle, and both are loaded again at the next start). The bad input
``tests/cases/checks/channel_tap_stale.sed``, a copy that misses the load at
the last solve step, makes the assertion fire in all 12 bench runs.

A first attempt registered ``tap`` in each channel with a lag of one cycle,
taking the delay line to be empty whenever the tap changes. The assertion of
that version fired in the bench runs ``limits`` and ``backpressure``: when a
shot starts right after the last one ends, the guard changes while the delay
line still holds the last shot's samples, and the lagging select summed one of
them into the new pass. That version was not kept.

Result
------

The results before and after the change, on layouts at 8.0 ns built alike, are
given in the following table.

==============================  ==========================  ==========================
Figure                          Before                      After
==============================  ==========================  ==========================
Core register setup (slow)      +0.068 ns, fitter product   +0.383 ns, lane 3 FIFO head
Memory read setup (slow)        +0.568 ns                   +0.502 ns
Core hold (fast)                +0.049 ns                   +0.076 ns
core_clk insertion and skew     2.386 ns, 0.486 ns          2.473 ns, 0.521 ns
Cells placed                    57,407                      57,595
Bench at 8.0 and 8.695 ns       21 of 21                    21 of 21
Coverage, lines and branches    99.76%, 99.41%              99.76%, 99.41%
Mutants, all and control        30 of 30, 19 of 20          30 of 30, 19 of 20
==============================  ==========================  ==========================

The fitter no longer holds the worst core path. The tree's figures moved with
the new placement, not with the change, and are taken up in the run record
"Core tree at 8.0 ns".

One-hot copy
------------

On a later layout at 8.0 ns, with the lane branches balanced, the path from
the channel's own tap register came back at +0.035 ns. It decoded the 4-bit
tap (two ``or2`` and an inverter), buffered the decode out to the 15 entries
of 12 bits each (0.3 ns), and then multiplexed and multiplied::

    2.732 ^ u_echo_fitter.channel_tap[1][1]$_DFFE_PP_/Q
    3.669 v fanout8316/X (sg13g2_buf_1)              decode, fanned out
    9.624 ^ u_echo_fitter.g_channel[1].u_datapath.term_product[20]$_DFF_P_/D
            0.035   slack (MET)

The copy now holds the tap one-hot (16 bits, bit 0 for no delay), loaded on
the same events, and the delay-line multiplexer is an AND-OR of the line
entries with the one-hot bits. The assertion holds each copy equal to
``1 << tap``. The bad input ``channel_tap_stale.sed``, changed to the one-hot
load, still makes it fire in all 12 bench runs. With it the worst core path
of the next layout from the same scripts was the lane 3 FIFO head (+0.094 ns),
and the product was no longer among the paths under 0.25 ns.
