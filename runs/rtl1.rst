Sign-off's RTL check on the placed netlist
==========================================

.. sectnum::

Cause
-----

Sign-off's ``rtl`` check pairs the registers of the final netlist with those
of the RTL by name. On a placed netlist of the whole block (8 MAC columns,
8,063 registers) every other logic check passed (``size``, ``structure``,
``equiv``, ``crossings``), but this one failed:

::

   FAIL  rtl   5 of 6 items passed, 250 s
         fail registers: 30 of 8063 registers' next states differ from the RTL:
              u_echo_fitter.g_channel[0].u_datapath.line_valid[10], ...
         note: 2 registers of the final netlist have no partner:
              u_echo_fitter.g_channel[0].u_datapath.line_valid[15], ...

The equivalence proof of the same netlist passes, so the logic is right and
the pairing is wrong. The fitter's delay line declares its arrays with a range
of ``[1:LINE_LENGTH-1]``. Synthesis names each element by its declared index,
and the check's reader of the RTL names it by its place in the range. The two
agree only on a descending range that ends at 0.

Trials
------

The declaration was changed in a scratch copy of the RTL alone, and the
netlist built and placed again each time. The results are given in the
following table.

==============================  ============================  ============
Range of ``line_valid``         Registers that differ         Unpaired
==============================  ============================  ============
``[1:LINE_LENGTH-1]``           30                            2
``[0:LINE_LENGTH-1]``           30                            2
``[LINE_LENGTH-1:1]``           4                             2
``[LINE_LENGTH-1:0]``           0 (check passes)              0
``[LINE_LENGTH-1]``             32                            0
``[LINE_LENGTH-2:0]``           0 (check passes)              0
==============================  ============================  ============

The last two rows were run on the later RTL, in which the delay line starts at
index 0. The C-style size ``[LINE_LENGTH-1]`` is an ascending range and still
fails. Only this array of one-bit elements is affected. The arrays of wider
words elsewhere in the RTL, ascending ones included, pair correctly.

Fix
---

No file of the repository was changed. The fitter's delay-line arrays
(``line_valid``, ``line_log``) need the descending range
``[LINE_LENGTH-2:0]``, with their indices as they now stand. Until then the
check fails, and ``signoff/pending`` lists it.

Not checked
-----------

With the passing range, 352 of 25,281 compare points (products of the MAC
columns, the depth unit and the fitter) rest on 20,000 random cycles rather
than a proof.
