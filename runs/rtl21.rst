Release 2.1 RTL
===============

.. sectnum::

Changes
-------

Four changes make release 2.1's function, each from a design review row, and
every other behaviour is kept bit for bit. The changes are given in the
following table.

=====================  ==========================================================
Unit                   Change
=====================  ==========================================================
``reg_bank``           ``RANGE_SCALE`` at 0x0009, bits 16:0, reset 85,423, read
                       back on bits 16:0; ``STATUS`` bit 21, set by the core
                       reset, cleared by a write with bit 21 set
``depth_unit``         the scale taken at step 1 beside the index, and the step
                       77 product held at 131,071 where bit 17 shows an overflow,
                       in the operand register of step 79
``lane_deskew``        a drop with ``in_header`` set loads the header skip count
                       with 5 - ``index``; ``overflow[3]`` or ``lane_in_reset[3]``,
                       the terms of the lane 3 FIFO's own flush, clears it
``shot_sequencer``     ``rx_set_ready = rx_abort || free(claim_pointer)`` and
                       ``rx_set = rx_abort ? !claim_pointer : claim_pointer``,
                       with an assertion that each write goes to a receiving set
=====================  ==========================================================

In the shot state ``index`` is the lane index of the word due next and
``in_header`` is 1 exactly for indices 1 to 4. A drop pops only markers inside
the shot, which lane 3 never has in its header, so at a drop at index k lane
3's header words k to 4 are at its head or still to come. The skip count is 0
in the shot state, since an alignment needs it at 0, so the new load never
meets the load of a discarded marker. ``rx_claim`` and ``rx_abort`` never fall
in one cycle, because they come from an alignment and a drop, which exclude
each other.

Review by reading
-----------------

The specification and the RTL were worked through by reading, case by case,
by an engineer who wrote neither: a drop at each header index with each
cause, lane 3 flushes during the skip, a core reset in mid-shot at 8.0 ns, a
write meeting the depth start, the range ends, lane and ring resets, scan and
the four-state run. No fault was found in the RTL. The findings on the
documents were fixed before the RTL was committed: the host's order after a
core reset (clear bit 21 first, then write, then read it again, since clearing
it last can hide a second core reset), a lane 3 reset during a gap, the
figure for the saturated scale, the port name, the late-marker boundaries and
frames at the end of a core reset. Each is a row of the design review.

Results
-------

The results are given in the following table.

======================================  =============  =============
Figure                                  Release 2.0    Release 2.1
======================================  =============  =============
Testbench runs passed, 8.0 ns           6 of 12        12 of 12
Testbench runs passed, 8.695 ns         6 of 12        12 of 12
FIGURE shot_cycles                      3,178          3,178
Synthesized cells                       49,457         49,751
Registers                               8,063          8,098
Placed core setup at 8.0 ns             +0.180 ns      +0.163 ns
Depth unit, worst path at placement     +0.58 ns       +0.33 ns
======================================  =============  =============

The testbench figures are those of release 2.1's cases; release 2.0's RTL
passes its own cases. The placed figures come from runs with 3 threads
(``make place``) of both RTLs on one commit of the flow. The depth unit's new
paths keep a wide margin (the saturation +3.41 ns, the captured scale +5.78
ns), and its worst path at placement is an unchanged CORDIC path, so its move
is taken as run-to-run variation. 35 registers are new: 17 of the scale
register, 17 of its copy in the depth unit and 1 of the core reset bit.
