Release 2.1's workload power by unit and class
==============================================

.. sectnum::

Run
---

``flow/power_by_unit.py`` reads sign-off's power instance table (one row
per cell, typical corner, activity from sign-off's gate-level run of the
workload) and sums it by top-level unit and by class: flip-flops, clock-tree
cells, clock gates, SRAMs, other logic and spare cells. Only registers,
macros and clock gates keep their unit's name in the flat netlist, so the
combinational cells of every unit are counted together on the top level. It
was run on the tables of the rebuild of release 2.1 (run record "Release 2.1
rebuilt from its commit"), whose totals equal sign-off's ``power_mw`` to the
microwatt.

Results
-------

The power at 125 MHz by class is given in the following table, with 115 MHz
beside it.

==================  =============  =============
Class               125 MHz (mW)   115 MHz (mW)
==================  =============  =============
Flip-flops          32.454         29.855
Clock-tree cells    12.859         11.936
Clock gates         0.183          0.181
SRAMs               8.192          7.496
Other logic         3.840          3.484
Spare cells         0.620          0.574
Total               58.150         53.526
==================  =============  =============

The flip-flop power at 125 MHz by unit is given in the following table. Every
unit but the deconvolution, the lane FIFOs, the ring station and the SRAM
read registers was clocked in every cycle.

==========================  ===========  ===========
Unit                        Flip-flops   Power (mW)
==========================  ===========  ===========
Echo fitter                 2,435        13.145
Register bank               1,031        5.531
Deconvolution               929          3.052
Shot sequencer              448          2.244
Depth unit                  420          2.106
Lane FIFOs (four)           1,634        1.700
Surface finder              294          1.508
Record output               265          1.292
Shot writer                 141          0.763
Lane deskew                 97           0.505
SRAM read registers         168          0.347
Ring station                174          0.099
==========================  ===========  ===========

A flip-flop clocked in every cycle takes about 5.4 uW at 125 MHz on the
workload (the fitter's 13.145 mW over 2,435), most of it at its clock pin.
The eight units without gates hold 5,131 flip-flops and 27.1 mW.

Estimate between stages
-----------------------

``make power_estimate`` times a stage's database at the typical corner with
every clock pin at its clock's rate, scaled below each clock gate by the
share of cycles in which the RTL workload run found the gate open
(``tests/gate_activity_tb.sv``), and every data pin at one rate (0.1 of the
core clock's edges). It was checked once against sign-off on release 2.1:
the estimate of the rebuild's clock-tree stage against sign-off's final
figures, by class, is given in the following table.

==================  ==============  =============
Class               Estimate (mW)   Sign-off (mW)
==================  ==============  =============
Flip-flops          25.894          32.454
Clock-tree cells    13.487          12.859
Clock gates         0.225           0.183
SRAMs               15.016          8.192
Other logic         8.546           3.840
Spare cells         0.483           0.620
Total               63.652          58.150
==================  ==============  =============

The clock tree is within 5% of sign-off's. The flip-flops read 20% low and the
SRAMs and other logic high, since the data pins have one rate in place of the
workload's. The estimate therefore serves to compare trees and gating
between layouts, by its clock-tree, gate and flip-flop classes, and not to
predict sign-off's total.
