Pin access and chip feed of the abstract
========================================

.. sectnum::

Runs
----

The check routes a test floorplan around the hand-off abstract of release
2.4's layout and drops the chip's TopMetal2 straps onto its power pins. The
test die is the block with 50.4 um on every side (3,149.76 x 871.92 um). Each
of the 201 signal pins gets one net to a pin of the same shape on the nearest
die edge, on the pin's own layer, and the router routes all of them with the
kit's rules on Metal2 to TopMetal1. The power grid tool then draws the chip
straps from the definition in ``flow/power_sources.py`` and joins them to the
block's TopMetal1 straps with TopVia2.

Four runs were made at commit ``88c0886`` with ``THREADS=4``, on release
2.4's final DEFs and written abstracts, with the outputs in this folder's own
build area. The runs are given in the following table.

=======  ======================================================  ==========
Run      Command                                                 Wall time
=======  ======================================================  ==========
A115     ``make -f flow/abstract.mk abstract_access`` on the      3.7 s
         115 MHz part
B115     ``make -f flow/abstract.mk abstract_access_bad`` on      6.5 s
         the 115 MHz part
A125     ``abstract_access`` on the 125 MHz part, with            3.8 s
         ``ACCESS_BASE_ABSTRACT`` set to A115's abstract
B125     ``abstract_access_bad`` on the 125 MHz part              6.5 s
=======  ======================================================  ==========

Each run was given ``RESULTS_DIR`` (its own folder), ``HANDOFF_DEF`` (the
part's ``final/wfp.def``) and ``ACCESS_WRITTEN`` (the part's
``handoff/wfp.lef``). In a checkout with its own layout the top targets
``make abstract_access`` and ``make abstract_access_bad`` run both parts from
the default paths.

Pin access
----------

The written abstract blocks Metal1 to TopMetal1 over the whole die, pins
included. The router still reached every pin from outside the outline, and
its wires end on the pin shapes. No opening was needed, so the written
abstract is handed over unchanged. The opened abstract is made and checked in
every run all the same, so that it is ready should a chip's router refuse the
written one.

The results of A115 are given in the following table. A125 gave the same
figures.

==========================================  =================  =================
Check                                       Written abstract   Opened abstract
==========================================  =================  =================
Signal pins, west and east (Metal3)         33 and 26          33 and 26
Signal pins, south and north (Metal4)       76 and 66          76 and 66
Nets routed                                 201 of 201         201 of 201
Open nets                                   0                  0
Router markers                              0                  0
Test shapes inside the outline off a pin    0                  0
Router warnings of the detailed route       0                  0
==========================================  =================  =================

The report of A115 reads, for the written abstract::

   Nets routed: 201 of 201; open: 0
   Router markers: 0
   Test shapes inside the outline off a pin: 0
   PASS abstract_access: every net joined, no marker, no test shape off a
        pin inside the outline, every crossing joined

Openings
--------

Each opening is the pin grown by its layer's least spacing, sideways and
toward the die inside, and the obstructions of the other layers stay as
written. The spacing is the first entry of the layer's spacing table in the
platform's technology LEF. The openings are given in the following table.

=========  ==========  ========  ====================  ========================
Layer      Spacing     Pins      Opening (x by y)      Pins on the edge
=========  ==========  ========  ====================  ========================
Metal3     0.21 um     59        0.93 x 0.62 um        west and east
Metal4     0.21 um     142       0.62 x 0.93 um        south and north
=========  ==========  ========  ====================  ========================

The final DEF was read within 10 um of the die edge on Metal3 and Metal4
(wiring, vias, special wiring, cell pins and obstructions, pins). No shape of
another net lies within any opening grown once more by the spacing, and the
abstract's 201 signal pins and two power pins equal the DEF's, layer by layer
and rectangle by rectangle::

   pins: 201 signal and 2 power pins compared with .../layout/final/wfp.def
   PASS abstract_openings: no shape of another net within 201 grown openings,
        pins equal to the DEF's

The 125 MHz part's opened abstract, and the abstract that A125 hands over,
are byte for byte those of A115.

Feed from the chip grid
-----------------------

The straps are 6 um wide, one VDD and one VSS strap in every 100 um of
height, the first VDD strap 25 um above the south edge, as sign-off's feed
points assume. The width was chosen so that the VSS strap at 775 um stays
clear of the block's top edge. Regenerated from each final DEF, the feed
points equal ``signoff/wfp_power.toml`` byte for byte. The crossings of A115
are given in the following table, and A125 gave the same.

=====  ==============  =========  ========  ========  ======  ===============
Net    Sources         Crossings  Joined    Missing   Extra   Cuts per array
=====  ==============  =========  ========  ========  ======  ===============
VDD    304             304        304       0         0       9 (3 x 3)
VSS    266             266        266       0         0       9 (3 x 3)
=====  ==============  =========  ========  ========  ======  ===============

Every crossing holds exactly one TopVia2 array, and none lies on a crossing of
the other net. The least spacing between the straps is 44 um. The kit's DRC
rule TM2.bR (section 5.25 of its rule table, TopMetal2) asks 5.0 um between
TopMetal2 lines where one is wider than 5.0 um and they run side by side for
more than 50 um, and TM2.b asks 2.0 um everywhere. The check reads these
figures from the kit's rule values at run time. The grid tool draws only straps that join something, so
the chip straps at -25 um and 775 um, outside the block, are not drawn and
were not measured. The chip grid's own drop from its upper metals down to
these straps stays the chip's and is not modelled.

Bad inputs
----------

Each bad input must fail, and each did in B115 and B125. The cases are given
in the following table.

===============================================  ==========  ==================================
Case                                             Verdict     Reason
===============================================  ==========  ==================================
``core_clk`` moved 5 um into the die, opened     FAIL        7 router markers (5 shorts, 2
as a proper pin                                              spacings, with the block), 11
                                                             test shapes inside the outline
Metal4 wire of a new net on the track beside     FAIL        1 shape within the grown opening
``rec_data[7]``, in a DEF copy
Openings grown by 2.0 um instead of 0.21 um      FAIL        70 shapes of other nets within
                                                             the grown openings
Chip straps moved 30 um up                       FAIL        straps off the definition; 304
                                                             VDD and 266 VSS crossings missing
===============================================  ==========  ==================================

The first case shows the depth at work. The island opening around the moved
pin leaves the obstruction between it and the edge, and the router reached
the pin only over the block on TopMetal1 and down through the obstruction::

   pin 5 um inside: FAIL abstract_access: 7 router markers; 11 test shapes
        inside the outline off a pin
     wire of core_clk on TopMetal1 at (0 384.74 4.54 386.38) off its pin
   wire of another net in an opening: FAIL abstract_openings: 1 shapes of
        other nets within 201 grown openings, 0 pin differences
   openings grown by 2.0 um: FAIL abstract_openings: 70 shapes of other nets
        within 201 grown openings, 0 pin differences
     Metal3 opening of ring_in_data[1] (0 362.04 2.72 366.24) meets wire of
        core_clk at (0.38 360.68 7.22 360.88)

By hand, before these runs, a missing written abstract stopped the target at
make's missing rule, and a pin shape that the reader does not take (a
POLYGON) stopped the opening script with a FAIL line.

Not checked
-----------

The handing over of an opened abstract in place, with the written copy kept
in the work folder, ran only by hand on a copy, because the written abstract
passed. Access was judged with this router alone, which takes a wire onto a
pin that the obstruction covers. The TopMetal2 spacing was measured on the
test's own straps by the check's own code, not by the kit's DRC deck.
