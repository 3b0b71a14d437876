Routing headroom at the lane fence
==================================

.. sectnum::

Cause
-----

The record "Global route at the suggested layer adjustments" found the
tightest global-route area at the west edge of the lane fence, and a later ECO
in the lane end would route there. The routed track use of the final layout
at the fence's edges was therefore read, and one change of placement at the
edges was tried.

Reading
-------

``flow/track_use.py`` sums each layer's signal wire in tiles of 28.8 um of the
final DEF. On the layout of the current flow (56,967 cells, the same layout
as the release run) the horizontal layers are used as given in the following
table. The fence runs from x 1,344.8 to 1,844.8 in die coordinates.

==========================  =====================  =====================
Tiles                       Metal3                 Metal5
==========================  =====================  =====================
West edge, y 200 to 380     70 to 83%              59 to 77%
East edge, y 145 to 290     75 to 90%              61 to 85%
Fence interior              7 to 41%               6 to 51%
Whole die                   median 26%, 99th       median 11%, 99th
                            percentile 74%         percentile 65%
==========================  =====================  =====================

The vertical layers stay under 57% (Metal2) and 74% (Metal4) everywhere. The
global route reads its tightest area at the east edge::

    Tightest area (1828.8, 172.8) (1857.6, 201.6) um: 116% of what detailed
    routing can fill; 0.8% of the die is above 100%.

The crowding is the horizontal wiring between the FIFOs and the logic on
either side. The FIFO cells gather at both edges, next to their loads, and
the interior of the fence stays nearly empty at a fill of 30%.

Trial
-----

A trial layout limited placement to half density in strips 48 um wide
across both edges of the fence, from the south edge to the top of the fence,
and was taken through routing with 8 threads. The results are given in the
following table.

==============================  ============  ============
Figure                          Before        Trial
==============================  ============  ============
Global route tightest area      116% (east)   120% (west)
Share of die above 100%         0.8%          1.7%
Metal3 at the edges, largest    90%           92%
Setup after routing (flow)      +0.152 ns     +0.082 ns
==============================  ============  ============

The strips moved the cells, and with them the crossings, further out and
closer together, so the trial was not taken. The Gray-bus and lane clock
figures of the trial were not measured.

Not checked
-----------

A larger fence, other strip widths and densities, and cell padding inside
the fence were not tried. The floorplan section of the specification states
why the fence stays as it is.
