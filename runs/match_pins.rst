Partition route: pins beside the supply straps
==============================================

The first detailed route of ``hrc_match`` did not close. After eight minutes the router
still held 52 markers, all at the pin edge (x = 133.0 um), and gave up on them::

   [WARNING DRT-9910] 52 violations are left after 4 rounds; this call does not close the route.
   39 at ( 132.97 86.77 ) - ( 133.06 87.50 ): more nets than tracks
   6 at ( 132.99 92.17 ) - ( 133.06 92.84 ): pins or wires hemmed in by obstructions or supply wires
   5 at ( 133.01 98.16 ) - ( 133.03 98.19 ): more nets than tracks

Cause
-----

Every place in that list is a band of the M6 supply straps, which run out to the pin edge
at 5.4 um pitch (y = 86.77 to 87.44, 92.17 to 92.84, 97.57 to 98.24). The pins were placed
at one-track spacing right up to the straps, so an M6 pin beside a strap had no room to
drop to M5, and the M4 pins under it lost their vias too. The global route showed no
overflow there, because the gcells are wider than the pin cluster. The clock pin sat in one
of these bands as well (y = 98.32).

Fix
---

The floorplan now keeps each pair of supply straps on a pin layer, widened by 0.3 um on
each side, free of pins, and puts the clock pin in the middle of the nearest free gap
(y = 100.6). The pins keep one-track spacing elsewhere. The same rule serves the top, where
it applies to the M6 straps at the channel mouths and the M5 and M7 straps at the south and
north edges.

=====================  ==============  ==============
figure                 before          after
=====================  ==============  ==============
setup on global route  +39.2 ps        +25.4 ps
overflow               0               0
detailed route         52 markers      0 markers
route time             8 min, stopped  1 min
=====================  ==============  ==============

Unchecked: the pins now have about a quarter less of the strip, which the top's floorplan check was not
run against at this point.
