The 125 MHz part
================

Release 2.2's one layout resets ``RANGE_SCALE`` to 85,423, the value of the
1.84 GS/s digitizer (section Speed grades). On a 125 MHz chip the records
therefore read 85,423 / 78,589 = 1.087 times the true range, 8.7% long, from
every core reset until the host writes 78,589, and only ``STATUS`` bit 21
shows that a reset happened. Release 2.3, the 125 MHz part, is release
2.2's layout with metal layers of its own, in which ``RANGE_SCALE`` resets to
78,589, so that its records are true from a core reset on. The 115 MHz part
stays release 2.2. Both parts share every base-layer mask, and the reset
value of ``RANGE_SCALE`` tells the host which part it runs on.

The 125 MHz part is signed off at 8.0 ns under the 125 MHz grade's limits.
The 115 MHz part keeps its sign-off under both grades.

Function
--------

Only the reset value of ``RANGE_SCALE`` changes. 78,589 (0x132FD) is c T / 32
at T = 0.5 ns in Q3.14 (section Depth unit), and 85,423 is 0x14DAF. The two
differ in ten of the 17 bits (0x14DAF xor 0x132FD = 0x07F52): bits 1, 8, 10,
11 and 14 reset to 0 instead of 1, and bits 4, 6, 9, 12 and 13 reset to 1
instead of 0. Every other reset value, ``STATUS`` bit 21, the register map,
the write and read of ``RANGE_SCALE`` and every cycle count are those of
release 2.2. A host that writes 78,589 after a core reset, as on release 2.2,
gets the same records from both parts.

In the patched RTL the reset value is a parameter of the register bank. The
Verilog define ``WFP_PART`` sets it, 125 for the part, and its default of 115
gives release 2.2.

Storage of the ten bits
-----------------------

The register bank's flip-flops (``sg13g2_sdfrbpq_1``) have an asynchronous
reset to 0 only, so synthesis stores a bit that resets to 1 as its complement.
The hold and load gate of each of the ten is an ``sg13g2_a22oi_1``, which selects
the write data or the held value and inverts it. A bit stored inverted takes
its D pin straight from that gate, and an ``inv_1`` after its Q gives the
readers the true value. A bit stored true has the ``inv_1`` between the gate
and D instead. The gate's inversion cannot be bypassed in metal, so each bit
is reversed by moving its own inverter across its flip-flop. Every one of the
ten has such an inverter, 1.4 to 19.7 um from its flip-flop, so no spare cell
is used.

The ten bits in release 2.2's final netlist and on the part are given in the
following table. The flip-flops are in ``u_reg_bank``. The nets are the
gate's output, the inverter's output and Q, which are the three nets of the
bit that change. Every cell and net keeps its name.

.. list-table::
   :header-rows: 1
   :widths: 5 8 7 17 17 20 8 18

   * - Bit
     - Reset, release 2.2
     - Reset, part
     - Release 2.2 storage
     - Part storage
     - Flip-flop
     - Inverter
     - Nets (gate, inverter, Q)
   * - 1
     - 1
     - 0
     - inverted, inverter after Q
     - true, inverter before D
     - ``range_scale[1]$_DFFE_PP1P_``
     - ``_40361_``
     - ``_04357_``, ``_03037_``, ``_00003_``
   * - 8
     - 1
     - 0
     - inverted, inverter after Q
     - true, inverter before D
     - ``range_scale[8]$_DFFE_PP1P_``
     - ``_40310_``
     - ``_04367_``, ``_02986_``, ``_00008_``
   * - 10
     - 1
     - 0
     - inverted, inverter after Q
     - true, inverter before D
     - ``range_scale[10]$_DFFE_PP1P_``
     - ``_40344_``
     - ``_04370_``, ``_03020_``, ``_00009_``
   * - 11
     - 1
     - 0
     - inverted, inverter after Q
     - true, inverter before D
     - ``range_scale[11]$_DFFE_PP1P_``
     - ``_40259_``
     - ``_04371_``, ``_02935_``, ``_00010_``
   * - 14
     - 1
     - 0
     - inverted, inverter after Q
     - true, inverter before D
     - ``range_scale[14]$_DFFE_PP1P_``
     - ``_40638_``
     - ``_04376_``, ``_03314_``, ``_00011_``
   * - 4
     - 0
     - 1
     - true, inverter before D
     - inverted, inverter after Q
     - ``range_scale[4]$_DFFE_PP0P_``
     - ``_41686_``
     - ``_04361_``, ``_04362_``, ``u_reg_bank.range_scale[4]``
   * - 6
     - 0
     - 1
     - true, inverter before D
     - inverted, inverter after Q
     - ``range_scale[6]$_DFFE_PP0P_``
     - ``_41689_``
     - ``_04364_``, ``_04365_``, ``u_reg_bank.range_scale[6]``
   * - 9
     - 0
     - 1
     - true, inverter before D
     - inverted, inverter after Q
     - ``range_scale[9]$_DFFE_PP0P_``
     - ``_41693_``
     - ``_04368_``, ``_04369_``, ``u_reg_bank.range_scale[9]``
   * - 12
     - 0
     - 1
     - true, inverter before D
     - inverted, inverter after Q
     - ``range_scale[12]$_DFFE_PP0P_``
     - ``_41697_``
     - ``_04372_``, ``_04373_``, ``u_reg_bank.range_scale[12]``
   * - 13
     - 0
     - 1
     - true, inverter before D
     - inverted, inverter after Q
     - ``range_scale[13]$_DFFE_PP0P_``
     - ``_41699_``
     - ``_04374_``, ``_04375_``, ``u_reg_bank.range_scale[13]``

Note that the names are release 2.2's. On the part a ``PP1P``
flip-flop of these ten is stored true and a ``PP0P`` one inverted, and the
net named ``u_reg_bank.range_scale[i]`` of bits 4, 6, 9, 12 and 13 carries
the complement of the bit.

The loads of the three nets for each kind of bit are given in the following
table, as release 2.2's loads and then the part's.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Net
     - Bits 1, 8, 10, 11 and 14 (1 to 0)
     - Bits 4, 6, 9, 12 and 13 (0 to 1)
   * - Gate output
     - D, then the inverter's input
     - the inverter's input, then D
   * - Inverter output
     - the three readers, then D
     - D, then the three readers
   * - Q
     - the inverter's input and the scan load, then the three readers and
       the scan load
     - the three readers and the scan load, then the inverter's input and
       the scan load

The three readers of every bit must get its true value:

- the depth unit's copy, the D pin of ``u_depth_unit.range_scale[i]``,
- the read-back path, one gate of the read multiplexer (an ``a22oi``, an
  ``a221oi`` for bit 1 and a ``nor2b`` for bit 4),
- the register's own hold input, pin A2 of its ``a22oi``.

The register's clock gate ``u_range_scale_gate`` opens on a write to 0x0009
and while ``core_starting`` is high, from a core reset to the first core
clock edge after its release (section Clock gating). In an open cycle
without a write the ``a22oi`` selects the hold input, which recirculates the
stored value. The hold input must therefore take the true value, from Q on a
bit now stored true and from the moved inverter's output on a bit now stored
inverted. If it took the other polarity, the first edge after a core reset
would load the complement, the bit would lose its reset value, and every
later open cycle without a write would flip it again.

Scan
----

The scan load of each of the ten, the SCD pin of the next flip-flop in its
chain, stays on its Q. The 17 chains therefore keep release 2.2's order and
lengths, and the chain table of the integration notes holds for both parts.
For the same register value each of the ten flip-flops holds the complement
of release 2.2's bit, so the bit that it shifts out is the complement of
release 2.2's. Scan patterns and expected responses for the part must be made
from its own final netlist.

Layers and ECO targets
----------------------

The change is made by a script on a copy of release 2.2's final database,
which finds the ten flip-flops by name and their inverters, gates and
readers through their connections. Release
2.2's RTL and scripts are not changed, so ``make`` still rebuilds release 2.2.
The layers of the change are given in the following table.

====================================================  =================================
Layers                                                On the part
====================================================  =================================
Base layers                                           release 2.2's, every mask shared
Metal1 to Metal4, Via1 to Via3                        changed on the touched nets only
Metal5, Via4, TopMetal1, TopVia1, TopMetal2, TopVia2  held, equal to release 2.2's
====================================================  =================================

The sign-off configuration of the part, ``signoff/wfp125_part.toml``,
includes the 125 MHz grade's locked limits (``signoff/wfp125.limits.toml``),
the power settings and the settings common to both grades, and names the
part's own design, netlists and layout. Its ``[frozen]`` check compares the
part's final layout with release 2.2's final DEF and keeps the base layers,
the pins, their order, the ports, the outline and the clock tree. ``[frozen] layers`` names
the layers that must not change, so it lists the six held layers, and the
other nets on the changed layers are held by the bound on rerouted nets. The
check's targets are given in the following table.

==================  ==========  ==============================================
Figure              Target      Derivation
==================  ==========  ==============================================
``cells_added``     0           metal only
``cells_removed``   0           metal only
``cells_resized``   0           metal only
``cells_moved``     0           metal only
``nets_rerouted``   at most 60  3 nets for each of the 10 bits, 30 touched
                                nets, and one neighbour for each
==================  ==========  ==============================================

Timing
------

The loop through the hold input keeps its gate and inverter and only changes
their order. On the five bits now stored true the write path gains the
inverter, and the paths to the depth unit's copy and the read-back gate lose
it. On the five bits now stored inverted it is the other way round. The
worst setup and hold slack of the paths into and out of each of the ten
flip-flops, before and after the change at both corners, is given in the
run record "The 125 MHz part in metal".

Proof and tests
---------------

The checks that prove the part are given in the following table. Both the
part's final netlist and release 2.2's reset the ten flip-flops to 0, so
paired at the same polarity 30 registers would differ (the ten, the depth
unit's ten copies and ten bits of ``ack_rdata``). Paired as complements the
next states agree and only the ten reset states differ, which the
equivalence checker reports as a failure, so the proof's script decides the
pass.

==============================  ===============================================  ==========================================
Check                           Compares or runs                                 Passes when
==============================  ===============================================  ==========================================
Sign-off ``equiv``              the part's final netlist against the netlist     no register differs
                                synthesized from the patched RTL
Sign-off ``rtl``                the part's final netlist against the patched     no register differs
                                RTL with ``WFP_PART`` at 125
``make part_eq``                the part's final netlist against release 2.2's   the points that differ are exactly the
                                final netlist, the ten ``range_scale``           ten reset states
                                flip-flops paired as complements
``make part_eq_bad``            the same proof with an eleventh register         the proof fails
                                changed
``make part_bench``             the patched testbench at 8.0 ns on the part's    every case passes
                                cases
==============================  ===============================================  ==========================================

Release 2.2's committed cases expect 85,423 after a reset. On the part every
depth and offset taken before a ``RANGE_SCALE`` write would read 78,589 /
85,423 = 0.920 times the expected value, and the reads of the register after
a reset in ``limits`` and ``corereset`` would differ. The part's cases are
therefore generated by the patched model at 78,589. The patched testbench
reads ``RANGE_SCALE`` as 78,589 after the power-up reset and after a core
reset in mid-traffic, checks the records of runs without a ``RANGE_SCALE``
write against the model at 2.0 GS/s, and must give release 2.2's mean of
3,178 core cycles a shot on the sustained workload (``FIGURE shot_cycles``).
The scan shift simulation, the four-state check of the part's netlist, and
the clock tree, Gray-bus, lane latency, TopMetal2 and pin table checks run on
the part's layout.

Build
-----

The part is built in ``build/part125`` from patches in ``eco/``, which are
applied to a copy of the tree, by the targets given in the following table.
``make part_signoff`` must give SIGNOFF PASS under ``wfp125_part`` with every
own check at 8.0 ns.

====================  ==================================================================
Target                Result
====================  ==================================================================
``part_copy``         the patched copy of the tree in ``build/part125/src``
``part_synth``        the netlist synthesized from the patched RTL
``part_bench``        sign-off's ``lock``, ``design`` and ``bench`` checks of the part
``part_layout``       the metal change on a copy of release 2.2's final database
``part_layout_bad``   the metal change on its own result, which must stop
``part_eq``           the proof against release 2.2's final netlist
``part_eq_bad``       the proof on a stand-in part and on four bad inputs
``part_signoff``      sign-off of the part with its own checks
``part_handoff``      the part's hand-over folder
====================  ==================================================================
