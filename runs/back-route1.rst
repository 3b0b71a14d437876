Global route at the suggested layer adjustments
===============================================

.. sectnum::

Cause
-----

The first global route used the capacity reductions that speed up detailed
routing on IHP elsewhere: 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The
lane fence packs the FIFO cells against its west edge, and the raw memories'
write buses cross the fence at the same height on their way west.

Result
------

The route ended with overflow, all of it at the west edge of the fence::

    [INFO GRT-9010] 214 gcell edges exceed the adjusted capacity by 381 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1310.4, 216.0) (1339.2, 244.8) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.

The global router accepted this route and the detailed router closed it with
no marker in 9 s. The same route on the placed database alone, before the
tree, leaves 301 tracks of overflow at 279 gcell edges, so the crowding comes
from placement. The overflow for other reductions is given in the following
table (one run each, on the database after the tree).

============================================  ==================
Reduction (Metal2, Metal3, above)             Gcells over
============================================  ==================
0.65, 0.50, 0.15                              214
0.50, 0.30, 0.10                              52
0.30, 0.15, 0.15                              35
0.05, 0.05, 0.05 (the platform's)             10
0.10, 0.00, 0.00                              0 to 3
0.00, 0.00, 0.00                              0
============================================  ==================

Fix
---

The route takes no reduction on any layer, and the stage stops before
detailed routing if the congestion report lists any gcell. The tightest area
stays at 116% of what detailed routing can fill, which placement has to
relieve (a lower density in the fence or a strip kept free along its west
edge).
