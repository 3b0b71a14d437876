The 125 MHz part in metal
=========================

.. sectnum::

Change
------

The 125 MHz part resets ``RANGE_SCALE`` to 78,589 in place of release 2.2's
85,423. Ten of the 17 flip-flops of ``u_reg_bank.range_scale`` change their
reset value, and each is reversed by moving its own inverter across it
(specification, section The 125 MHz part). The change is
``flow/part_metal.tcl`` on a copy of release 2.2's final database, run by
``make part_layout`` with 8 threads in the development tree at commit
``c8b19f8``, on release 2.2's final DEF (sha256 ``4f168447...``). It took
39 s, both extractions included. The release run repeats it from a clean
clone (run record "Release 2.3").

The ten bits, as the stage's report gives them, are listed in the following
table. The distance is from the inverter's origin to the flip-flop's, and
the nets are given as the gate's output, the inverter's output and Q for a
1-to-0 bit, and as the gate's output, Q and the inverter's output for a
0-to-1 bit.

===  ======  =================================  ===========  =====  ==============================================================
Bit  Change  Flip-flop                          Inverter     um     Nets
===  ======  =================================  ===========  =====  ==============================================================
1    1 to 0  ``range_scale[1]$_DFFE_PP1P_``     ``_40361_``   11.0  ``_04357_``, ``_03037_``, ``_00003_``
4    0 to 1  ``range_scale[4]$_DFFE_PP0P_``     ``_41686_``    1.4  ``_04361_``, ``u_reg_bank.range_scale[4]``, ``_04362_``
6    0 to 1  ``range_scale[6]$_DFFE_PP0P_``     ``_41689_``    9.1  ``_04364_``, ``u_reg_bank.range_scale[6]``, ``_04365_``
8    1 to 0  ``range_scale[8]$_DFFE_PP1P_``     ``_40310_``   16.8  ``_04367_``, ``_02986_``, ``_00008_``
9    0 to 1  ``range_scale[9]$_DFFE_PP0P_``     ``_41693_``    5.2  ``_04368_``, ``u_reg_bank.range_scale[9]``, ``_04369_``
10   1 to 0  ``range_scale[10]$_DFFE_PP1P_``    ``_40344_``   16.8  ``_04370_``, ``_03020_``, ``_00009_``
11   1 to 0  ``range_scale[11]$_DFFE_PP1P_``    ``_40259_``   16.8  ``_04371_``, ``_02935_``, ``_00010_``
12   0 to 1  ``range_scale[12]$_DFFE_PP0P_``    ``_41697_``    6.7  ``_04372_``, ``u_reg_bank.range_scale[12]``, ``_04373_``
13   0 to 1  ``range_scale[13]$_DFFE_PP0P_``    ``_41699_``   11.0  ``_04374_``, ``u_reg_bank.range_scale[13]``, ``_04375_``
14   1 to 0  ``range_scale[14]$_DFFE_PP1P_``    ``_40638_``   19.7  ``_04376_``, ``_03314_``, ``_00011_``
===  ======  =================================  ===========  =====  ==============================================================

Every bit had its inverter where the final netlist was expected to have it,
so no spare cell was used. Each bit's three readers (the depth unit's copy,
the read-back gate and the hold input, pin A2 of the bit's ``a22oi``) moved
to the net that now carries the true value, and each scan load stayed on Q.
The 30 touched nets lost their wires and were routed again on Metal1 to
Metal4. The router left no marker and no antenna violation.

The changed region is shown below, with the 30 touched nets over the cells
and every other net hidden (``make part_image``, from the part's final DEF).

.. image:: ../doc/images/part_region.png
   :width: 700

Frozen figures
--------------

``flow/def_changes.py`` compared the part's final DEF with release 2.2's.
Sign-off's ``frozen`` check of ``signoff/wfp125_part.toml`` (12 of 12
items) gave the same figures. Both are given in the following table.

========================  ======  ======================================================
Figure                    Bound   Part
========================  ======  ======================================================
Cells added               0       0
Cells removed             0       0
Cells moved               0       0
Cells resized             0       0
Nets rerouted             60      30, the touched nets alone (no neighbour moved)
Layers changed                    Metal1 9 nets, Metal2 30, Metal3 30, Metal4 6, Via1 30,
                                  Via2 30, Via3 6
Held layers                       Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2
                                  unchanged; pins, ports, outline and clock tree kept
========================  ======  ======================================================

The layer-by-layer comparison of the two GDS files (``flow/gds_layers.py``,
in the part's hand-over folder as ``gds_layers.rpt``) found the shapes that
differ on Metal1 (88), Via1 (61), Metal2 (440), Via2 (164), Metal3 (311),
Via3 (12) and Metal4 (18), and no difference on any other layer, the base
layers included.

Touched paths
-------------

The stage timed the paths into each of the ten flip-flops' D pins and out of
them, which cross every touched net, on sign-off's extraction before and
after the change. The worst slack of each at both corners is given in the
following table, in ns, as before and after.

===  ========  ===============  ===============  ===============  ===============
Bit  Paths     Setup, slow      Setup, fast      Hold, slow       Hold, fast
===  ========  ===============  ===============  ===============  ===============
1    into      2.828, 2.735     5.885, 5.854     0.850, 0.835     0.303, 0.300
1    out of    4.375, 4.477     6.535, 6.568     0.528, 0.515     0.181, 0.176
4    into      3.089, 3.142     5.994, 6.013     0.856, 0.896     0.306, 0.318
4    out of    4.986, 4.900     6.738, 6.709     0.570, 0.531     0.191, 0.184
6    into      3.076, 3.131     5.989, 6.009     0.849, 0.902     0.304, 0.320
6    out of    4.503, 4.406     6.571, 6.539     0.547, 0.422     0.184, 0.139
8    into      3.157, 3.041     6.016, 5.979     0.798, 0.828     0.287, 0.297
8    out of    4.158, 4.219     6.461, 6.480     0.515, 0.494     0.179, 0.171
9    into      2.733, 2.804     5.855, 5.880     0.822, 0.802     0.296, 0.288
9    out of    4.659, 4.612     6.634, 6.618     0.493, 0.515     0.168, 0.179
10   into      3.157, 3.029     6.016, 5.975     0.803, 0.866     0.289, 0.308
10   out of    4.554, 4.586     6.582, 6.593     0.388, 0.509     0.132, 0.172
11   into      3.149, 3.035     6.014, 5.976     0.838, 0.878     0.300, 0.312
11   out of    4.559, 4.600     6.576, 6.590     0.508, 0.546     0.177, 0.185
12   into      3.089, 3.148     5.994, 6.015     0.818, 0.823     0.295, 0.295
12   out of    4.598, 4.553     6.613, 6.596     0.531, 0.514     0.181, 0.179
13   into      2.739, 2.798     5.856, 5.878     0.781, 0.809     0.284, 0.290
13   out of    5.143, 5.044     6.793, 6.761     0.466, 0.522     0.160, 0.181
14   into      2.796, 2.746     5.877, 5.858     0.836, 0.828     0.299, 0.297
14   out of    5.301, 5.344     6.841, 6.857     0.509, 0.522     0.177, 0.178
===  ========  ===============  ===============  ===============  ===============

The least setup slack of the touched paths is 2.735 ns and the least hold
slack 0.139 ns (bit 6, out of the flip-flop at the fast corner, 0.045 ns
less than before). The block's worst paths lie elsewhere and did not move:
sign-off gave setup +0.298 ns and hold +0.090 ns, as for release 2.2.

Proofs and tests
----------------

The equivalence checker proved the part's final netlist against release
2.2's with the ten flip-flops held as complements (``make part_eq``):

.. code-block:: text

   PASS part_equivalence: next states with the ten as complements: exit 0,
   42389 points, 0 differ, 8098 registers paired, 1.1 s; reset states: exit 1,
   20 of 20 clear and preset points of the ten differ, 0 other points differ

``make part_eq_bad`` passed the stand-in part, made from release 2.2's
netlist by the same pin moves and byte-identical to the part's netlist, and
failed each bad input: an eleventh bit reversed (1 next state differs), bit
14 left unchanged (1), release 2.2's netlist itself (30) and the depth
unit's copy of bit 1 left on its old net (1). The metal change stopped on
its own result (``make part_layout_bad``). Sign-off's ``equiv`` against the
netlist synthesized from the patched RTL (45,695 cells) and its ``rtl``
against the patched RTL passed. The patched testbench fails in all 12 runs on
release 2.2's RTL with the part's cases (``RANGE_SCALE read as 85423 with no
write since the core reset, the 125 MHz part resets to 78589``, and records
8.7% long), and passes on the patched RTL with ``FIGURE shot_cycles`` 3,178.

Failed attempts
---------------

The equivalence checker's own complement pairing (``polarity: either``)
was refused, since it needs plain clock and reset controls, which the
test-mode multiplexers and the two-input clears of the lane reset
synchronizers are not. The proof's script turns the ten flip-flops in its
copy of the part's netlist instead (tools/README.rst). The first picture
script highlighted nets with a command that runs only in the viewer, so the
picture is drawn in the viewer without a display. The first hand-over list
took the record's hash of the frozen start's DEF for the part's own, whose
path ends alike, and failed. It now takes each hash by its exact path. A
first run of the layout checks with release 2.2's design description,
before the patched copy existed, failed the power check's workload run on
records 8.7% short, as it must on the part.

Not checked
-----------

The touched paths' timing comes from the stage's own timer on sign-off's
extraction, and sign-off times the whole layout. The script's path for a bit
without its own inverter was not used by the part, since every bit had its
inverter. After the release run it was tried on bits 4 and 11 (``make
part_spare_trial``): the first try stopped, because the spare gates and
their tie nets are dont_touch, which also bars reconnecting a pin. The stage
now lifts the mark for the move and sets it again, which leaves the part's
final DEF byte-identical (sha256 ``c5bbba7a...``). The trial then used four
spare inverters (groups g19 and g02, 94 to 132 um from their flip-flops),
rerouted 35 nets with no cell changed and the held layers kept, and the
equivalence checker proved its netlist to be the part
(``PASS part_equivalence``). The proof's complement pairing is the script's, and
its reset-state run is a failing run whose diagnosis is not certified.
