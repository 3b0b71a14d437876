The 125 MHz part
================

The 115 MHz part's layout resets ``RANGE_SCALE`` to 85,423, the value of the
1.84 GS/s digitizer (section Speed grades). On a 125 MHz chip the records
therefore read 85,423 / 78,589 = 1.087 times the true range, 8.7% long, from
every core reset until the host writes 78,589, and only ``STATUS`` bit 21
shows that a reset happened. The 125 MHz part is the 115 MHz part's release
2.7 layout with metal layers of its own, in which ``RANGE_SCALE`` resets to
78,589, so that its records are true from a core reset on. Release 2.3 was
the first release with this part. Both parts share every base-layer mask, and
the reset value of ``RANGE_SCALE`` tells the host which part it runs on.

The 125 MHz part is signed off at 8.0 ns under the 125 MHz grade's limits.
The 115 MHz part keeps its sign-off under both grades.

Function
--------

Only the reset value of ``RANGE_SCALE`` changes. 78,589 (0x132FD) is c T / 32
at T = 0.5 ns in Q3.14 (section Depth unit), and 85,423 is 0x14DAF. The two
differ in ten of the 17 bits (0x14DAF xor 0x132FD = 0x07F52): bits 1, 8, 10,
11 and 14 reset to 0 instead of 1, and bits 4, 6, 9, 12 and 13 reset to 1
instead of 0. Every other reset value, ``STATUS`` bit 21, the register map,
the write and read of ``RANGE_SCALE`` and every cycle count are those of the
115 MHz part. A host that writes 78,589 after a core reset, as on the 115 MHz
part, gets the same records from both parts.

In the patched RTL the reset value is a parameter of the register bank. The
Verilog define ``WFP_PART`` sets it, 125 for the part, and its default of 115
gives the 115 MHz part.

Storage of the ten bits
-----------------------

The register bank's flip-flops (``sg13g2_sdfrbpq_1``) have an asynchronous
reset to 0 only, so synthesis stores a bit that resets to 1 as its complement.
Each bit has a hold and load gate, which selects the write data or the held
value and drives the D pin, either directly or through an inverter. The gate
of seven of the ten bits is an ``sg13g2_a22oi_1``, which inverts. Bit 6 has
an ``sg13g2_o21ai_1`` whose hold input passes through an ``sg13g2_nand2_1``,
and bits 12 and 13 have an ``sg13g2_a21o_1`` with an ``sg13g2_nor2b_1``. These
three gates do not invert. The inversion of a gate cannot be removed in metal,
so a bit is reversed by adding or removing one inversion ahead of D and one
after Q.

Five bits have an inverter of their own, which moves across the flip-flop by
pins alone. Bits 4 and 9 are stored true, with their inverter between the
gate and D. Bits 8, 10 and 11 are stored inverted, and their inverter is the
one reader of Q besides the scan load and gives the true value to the
readers. These inverters are 13.4 to 25.7 um from their flip-flops.

The other five bits have no inverter of their own. Bits 6, 12 and 13 are
stored true, and their gate's output drives D directly. Bits 1 and 14 are
stored inverted, and Q feeds two readers. One is an inverter that gives the
true value to the hold input and the depth unit's copy, and the other is the
read-back gate, a ``nor2_1`` that takes the complement from Q. These five bits
are listed in the Makefile (``PART_SPARE_BITS := 1 6 12 13 14``), and each
takes the two nearest free spare inverters, which are the two of one spare
group for every bit, 146.3 to 239.6 um from its flip-flop. The spare ahead of
the flip-flop goes between the gate's output and D, and the spare behind it
between Q and the readers. The
flip-flop then stores the complement of the 115 MHz part's value, and every
reader gets the same value as on the 115 MHz part. The ten spare inverters
used are those of the groups ``spare_depth_unit_g13``, ``spare_reg_bank_g12``,
``spare_reg_bank_g02``, ``spare_depth_unit_g19`` and ``spare_reg_bank_g18``,
so these five groups have no free inverter left on the part.

The change removes the wires of the nets that it touches and routes them
again on Metal1 to Metal4 alone, so a touched net on Metal5 or above in the
115 MHz part's layout would change a held layer. The layout flow's ECO stage
therefore routes again below Metal5 every net at the D and Q pins of the
ten flip-flops, and the other net of an inverter on either, that the router
took above Metal4. It fails on a router marker or on such a net left above
Metal4. In release 2.7 one net is routed again in this way,
``u_reg_bank.range_scale[6]``.

The ten bits in release 2.7's final netlist and on the part are given in the
following table. The names come from that netlist. Every cell and net keeps
its name on the part, and the change adds two nets for each bit that takes
spares, ``part_spare_d_i`` from the ahead spare to D and ``part_spare_q_i``
from the behind spare to the readers. The flip-flops are
``u_reg_bank.range_scale[i]$_DFFE_PP1P_`` for a bit that resets to 1 on the
115 MHz part and ``u_reg_bank.range_scale[i]$_DFFE_PP0P_`` for one that
resets to 0. The distance is the Manhattan distance between the lower left
corners of the flip-flop and the inverter.

.. list-table::
   :header-rows: 1
   :widths: 5 8 16 18 22 10 21

   * - Bit
     - Reset, 115 MHz to part
     - Storage, 115 MHz to part
     - Gate
     - Inverter or spares (ahead, behind)
     - Distance (um)
     - Nets that change
   * - 8
     - 1 to 0
     - inverted to true
     - ``_041011_`` ``a22oi_1``
     - ``_039811_``
     - 16.7
     - ``_003528_``, ``_002328_``, ``_000008_``
   * - 10
     - 1 to 0
     - inverted to true
     - ``_041014_`` ``a22oi_1``
     - ``_039860_``
     - 16.8
     - ``_003531_``, ``_002377_``, ``_000009_``
   * - 11
     - 1 to 0
     - inverted to true
     - ``_041015_`` ``a22oi_1``
     - ``_039894_``
     - 16.8
     - ``_003532_``, ``_002411_``, ``_000010_``
   * - 4
     - 0 to 1
     - true to inverted
     - ``_041003_`` ``a22oi_1``
     - ``_041004_``
     - 13.4
     - ``_003520_``, ``_003521_``, ``u_reg_bank.range_scale[4]``
   * - 9
     - 0 to 1
     - true to inverted
     - ``_041012_`` ``a22oi_1``
     - ``_041013_``
     - 25.7
     - ``_003529_``, ``_003530_``, ``u_reg_bank.range_scale[9]``
   * - 1
     - 1 to 0
     - inverted to true
     - ``_040996_`` ``a22oi_1``
     - ``spare_depth_unit_g13_inv_1``, ``spare_depth_unit_g13_inv_0``
     - 146.3, 147.8
     - ``_003513_``, ``_000003_``, the two new nets,
       ``spare_depth_unit_g13_tie_lo_net_0``
   * - 14
     - 1 to 0
     - inverted to true
     - ``_041021_`` ``a22oi_1``
     - ``spare_reg_bank_g18_inv_0``, ``spare_reg_bank_g18_inv_1``
     - 234.5, 236.0
     - ``_003538_``, ``_000011_``, the two new nets,
       ``spare_reg_bank_g18_tie_lo_net_0``
   * - 6
     - 0 to 1
     - true to inverted
     - ``_041009_`` ``o21ai_1``, hold through ``_041008_``
     - ``spare_reg_bank_g12_inv_1``, ``spare_reg_bank_g12_inv_0``
     - 186.0, 187.4
     - ``_003526_``, ``u_reg_bank.range_scale[6]``, the two new nets,
       ``spare_reg_bank_g12_tie_lo_net_0``
   * - 12
     - 0 to 1
     - true to inverted
     - ``_041017_`` ``a21o_1``, hold through ``_041016_``
     - ``spare_reg_bank_g02_inv_0``, ``spare_reg_bank_g02_inv_1``
     - 183.1, 184.5
     - ``_003534_``, ``u_reg_bank.range_scale[12]``, the two new nets,
       ``spare_reg_bank_g02_tie_lo_net_0``
   * - 13
     - 0 to 1
     - true to inverted
     - ``_041019_`` ``a21o_1``
     - ``spare_depth_unit_g19_inv_0``, ``spare_depth_unit_g19_inv_1``
     - 238.1, 239.6
     - ``_003536_``, ``u_reg_bank.range_scale[13]``, the two new nets,
       ``spare_depth_unit_g19_tie_lo_net_0``

For a bit with its own inverter the nets are the gate's output, the
inverter's output and Q of the 115 MHz part, and for a bit with spares the
gate's output, Q, the two new nets and the spare group's tie net. Note that on
the part a ``PP1P`` flip-flop of these ten is stored true and a ``PP0P`` one
inverted, and the net named ``u_reg_bank.range_scale[i]`` of bits 4, 6, 9, 12
and 13 carries the complement of the bit.

The loads of the changed nets of a bit with its own inverter are given in the
following table, as the 115 MHz part's loads and then the part's.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Net
     - Bits 8, 10 and 11 (1 to 0)
     - Bits 4 and 9 (0 to 1)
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

The loads of the changed nets of a bit with spares (bits 1, 6, 12, 13 and 14)
are given in the following table. The readers are those of Q on the 115 MHz
part, three on bits 6, 12 and 13 and two on bits 1 and 14.

==========================  ===================================  ===========================================
Net                         On the 115 MHz part                  On the part
==========================  ===================================  ===========================================
Gate output                 D                                    the ahead spare's input
``part_spare_d_i``          none, the net is new                 from the ahead spare's output to D
Q                           the readers and the scan load        the behind spare's input and the scan load
``part_spare_q_i``          none, the net is new                 from the behind spare's output to the
                                                                 readers
Spare group's tie net       the tie cell's output, the two       the tie cell's output and the NAND2 and
                            inverters' inputs and the NAND2      NOR2 inputs
                            and NOR2 inputs
==========================  ===================================  ===========================================

The readers of each bit are given in the following list.

- The depth unit's copy, the D pin of ``u_depth_unit.range_scale[i]``, takes
  the true value.
- The read-back path takes it through one gate of the read multiplexer. This
  is an ``a22oi_1`` on bits 6, 8, 9, 10, 11, 12 and 13 and an ``a221oi_1`` on
  bit 4, which take the true value, and a ``nor2_1`` on bits 1 and 14, which
  takes the complement from Q.
- The register's own hold input takes the true value. This is pin A2 of the
  ``a22oi_1`` on bits 1, 4, 8, 9, 10 and 14, pin B1 on bit 11, the
  ``nand2_1`` ahead of the ``o21ai_1`` on bit 6, pin B_N of the ``nor2b_1``
  on bit 12 and pin A1 of the ``a21o_1`` on bit 13.

On bits 1 and 14 the depth unit's copy and the hold input are fed by the
bit's inverter after Q, which stays in place, and the readers of Q are that
inverter and the read-back gate. On the other eight bits the three readers are
on one net.

The register's clock gate ``u_range_scale_gate`` opens on a write to 0x0009
and while ``core_starting`` is high, from a core reset to the first core
clock edge after its release (section Clock gating). In an open cycle
without a write the gate selects the hold input, which recirculates the
stored value. The hold input must therefore take the true value. On a bit
with its own inverter it takes it from Q when the bit is now stored true and
from the moved inverter's output when it is now stored inverted. On bits 6,
12 and 13 it takes it from the behind spare's output, and on bits 1 and 14
from the bit's own inverter, which the behind spare now feeds. If it took the
other polarity, the first edge after a core reset would load the complement,
the bit would lose its reset value, and every later open cycle without a
write would flip it again.

Scan
----

The scan load of each of the ten, the SCD pin of the next flip-flop in its
chain, stays on its Q. The 17 chains therefore keep the 115 MHz part's order
and lengths, and the chain table of the integration notes holds for both
parts. For the same register value each of the ten flip-flops holds the
complement of the 115 MHz part's bit, so the bit that it shifts out is the
complement of the 115 MHz part's. Scan patterns and expected responses for
the part must be made from its own final netlist.

Layers and ECO targets
----------------------

The change is made by a script on a copy of the 115 MHz part's final
database, which finds the ten flip-flops by name, their inverters, gates and
readers through their connections, and the nearest free spare inverters by
name and place. A bit that is not listed in ``PART_SPARE_BITS`` and lacks its
own inverter stops the script. The 115 MHz part's RTL and scripts are not
changed, so ``make`` still rebuilds it. The layers of the change are given in
the following table.

====================================================  ====================================
Layers                                                On the part
====================================================  ====================================
Base layers                                           the 115 MHz part's, every mask shared
Metal1 to Metal4, Via1 to Via3                        changed on the touched nets only
Metal5, Via4, TopMetal1, TopVia1, TopMetal2, TopVia2  held, equal to the 115 MHz part's
====================================================  ====================================

The sign-off configuration of the part, ``signoff/wfp125_part.toml``,
includes the 125 MHz grade's locked limits (``signoff/wfp125.limits.toml``),
the power settings and the settings common to both grades, and names the
part's own design, netlists and layout. Its ``[frozen]`` check compares the
part's final layout with the 115 MHz part's final DEF and keeps the base
layers, the pins, their order, the ports, the outline and the clock tree.
``[frozen] layers`` names the layers that must not change, so it lists the six
held layers, and the other nets on the changed layers are held by the bound
on rerouted nets. The check's targets are given in the following table.

==================  ==========  ==============================================
Figure              Target      Derivation
==================  ==========  ==============================================
``cells_added``     0           metal only
``cells_removed``   0           metal only
``cells_resized``   0           metal only
``cells_moved``     0           metal only
``nets_rerouted``   at most 60  40 touched nets (3 for each of the five bits
                                with their own inverter and 5 for each of the
                                five with spares), and up to 20 neighbours
                                that the router may move to make room
==================  ==========  ==============================================

On release 2.7 the change reconnects and reroutes the 40 touched nets and no
other net, on Metal1 to Metal4 and Via1 to Via3 alone, and adds, removes,
moves and resizes no cell (run record "Release 2.7").

Timing
------

On a bit with its own inverter the loop through the hold input keeps its
gate and inverter and only changes their order. On bits 8, 10 and 11, now
stored true, the write path gains the inverter, and the paths to the depth
unit's copy and the read-back gate lose it. On bits 4 and 9, now stored
inverted, it is the other way round. On a bit with spares the write path
gains the ahead spare and the paths from Q to the readers gain the behind
spare, each with the wire to a spare group 146 to 240 um away, so the loop
through the hold input gains both. The worst setup and hold slack of the
paths into and out of each of the ten flip-flops, before and after the
change at both corners, is given in the run record "Release 2.6"; the
change on release 2.7's layout gives the same figures (run record
"Release 2.7").

Proof and tests
---------------

The checks that prove the part are given in the following table. Both the
part's final netlist and the 115 MHz part's reset the ten flip-flops to 0, so
paired at the same polarity 30 registers would differ (the ten, the depth
unit's ten copies and ten bits of ``ack_rdata``). Paired as complements the
next states agree and only the ten reset states differ, which the
equivalence checker reports as a failure, so the proof's script decides the
pass. Spare cells that drive nothing are left out of both netlists, and the
ten spare inverters that the part uses stay in its netlist as logic.

==============================  ===============================================  ==========================================
Check                           Compares or runs                                 Passes when
==============================  ===============================================  ==========================================
Sign-off ``equiv``              the part's final netlist against the netlist     no register differs
                                synthesized from the patched RTL
Sign-off ``rtl``                the part's final netlist against the patched     no register differs
                                RTL with ``WFP_PART`` at 125
``make part_eq``                the part's final netlist against the 115 MHz     the points that differ are exactly the
                                part's final netlist, the ten ``range_scale``    ten reset states
                                flip-flops paired as complements
``make part_eq_bad``            the same proof with an eleventh register         the proof fails
                                changed
``make part_bench``             the patched testbench at 8.0 ns on the part's    every case passes
                                cases
==============================  ===============================================  ==========================================

The 115 MHz part's committed cases expect 85,423 after a reset. On the part
every depth and offset taken before a ``RANGE_SCALE`` write would read 78,589
/ 85,423 = 0.920 times the expected value, and the reads of the register
after a reset in ``limits`` and ``corereset`` would differ. The part's cases
are therefore generated by the patched model at 78,589. The patched testbench
reads ``RANGE_SCALE`` as 78,589 after the power-up reset and after a core
reset in mid-traffic, checks the records of runs without a ``RANGE_SCALE``
write against the model at 2.0 GS/s, and must give the 115 MHz part's mean of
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

=====================  ==================================================================
Target                 Result
=====================  ==================================================================
``part_copy``          the patched copy of the tree in ``build/part125/src``
``part_synth``         the netlist synthesized from the patched RTL
``part_bench``         sign-off's ``lock``, ``design`` and ``bench`` checks of the part
``part_layout``        the metal change on a copy of the 115 MHz part's final database
``part_layout_bad``    the metal change on its own result, which must stop
``part_spare_trial``   the metal change with bits 4 and 11 on spare inverters as well,
                       which must give the part with no cell changed and the held
                       layers kept
``part_eq``            the proof against the 115 MHz part's final netlist
``part_eq_bad``        the proof on a stand-in part and on four bad inputs
``part_signoff``       sign-off of the part with its own checks
``part_handoff``       the part's hand-over folder
=====================  ==================================================================
