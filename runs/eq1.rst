Equivalence of the placed netlist
=================================

.. sectnum::

Cause
-----

CI proves the last netlist of its flow, the placed one, equal to the RTL. The
first job compared the two directly, with the synthesis stages as hints,
``scan_en`` held at 0 and ``scan_out`` removed from both. It ran on a scratch
build at 12 MAC columns with the four control units stood in, and gave no
answer after 4 minutes 40 seconds:

::

   diagnosis: 515 registers have no partner
   diagnosis: not decided (no-proof): _4153_[0]:data (1402 gates over 146
              inputs and registers), ... and 102 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
            was found

The hints describe the synthesized netlist. The placed one adds scan
flip-flops, chains, repair buffers and resized cells, so the checker could no
longer follow them.

Fix
---

The proof is split in two jobs. The RTL is proved against the synthesized
netlist with the stages as hints and the six resets named. The synthesized
netlist is then proved against the placed one register by register, since
the layout keeps every register and its name. Both must exit with 0. The
results are given in the following table.

=============================  ==========  ============  ==========
Job                            Mode        Result        Time
=============================  ==========  ============  ==========
RTL to placed, direct          replace     no answer     280 s
RTL to synthesized             replace     equivalent    9 s
synthesized to placed          strict      equivalent    1 s
=============================  ==========  ============  ==========

On the first CI run from a clean clone both jobs passed in 14 s in all. A
placed netlist with one NAND2 changed to a NOR2 fails the second job with
exit 1.

Not checked
-----------

Glitches on clocks and resets are not looked for (the control rule is off),
and the RTL's unknown values may take any value in the netlist, because the
reference reads past the 24 words of each lane FIFO's storage. Shift mode is
not compared.
