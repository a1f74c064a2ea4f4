Top detailed route: mouth pins, bank columns and the clock pin
==============================================================

The first detailed routes of the top stopped with 65 to 72 markers in three places::

   21 at ( 329.94 117.42 ) - ( 330.01 118.02 ): pins or wires hemmed in by obstructions or supply wires
   Metal Spacing  M1  165.0140, 0.0120  inst:u_band.g_bank\[0\].u_bank.u_macro inst:u_band.g_bank\[1\].u_bank.u_macro
   3 at ( 165.01 0.01 ) - ( 165.02 33.61 ): pins or wires hemmed in by obstructions or supply wires

Causes and fixes
----------------

East mouth (51 markers). Every marker paired an M4 pin with VDD at x = 329.94 um. The last
M5 strap stood at 329.70 um, 0.1 um from the east edge, and its via pads at every rail sat
beside the pin ends. A 40 um mouth instead of 20 um left the markers in place, which ruled
out crowding of the port logic. The M5 straps now stop 2 um short of the far edge of the
core (``PDN_TRIM``); the last one is at 324.3 um.

Bank columns (12 markers). The two columns stood back to back 10 nm apart, and the
obstructions of neighbouring banks broke the M1 to M3 spacing. Moving the east column one
site east raised the count to 1,337 at its pin edge, and shifting all M5 straps half a pitch
did the same at the east column, so both were taken back. The west column now moves
0.432 um west, a whole number of sites and of M3 and M5 pitches, and the east column stays
where its pins route.

Clock pin (3 markers). ``core_clk`` was placed in the middle of the spine's south edge,
under the south bank columns. It now goes to the nearest spot clear of straps and of the
macros at that edge, with their halo (x = 154.1 um). The south and north pins also keep the
macro halo from the partitions' edges.

=======================  ==============  ==============
figure                   before          after
=======================  ==============  ==============
routing markers          72              0
setup, routed (SS)       +70.6 ps        +61.6 ps
hold, routed             +9.0 ps         +5.6 ps
overflow before routing  1 track         0
=======================  ==============  ==============

The ``after`` column is commit 718017b, whose partition had been resynthesized from RTL
edits that were in progress in the working tree.
