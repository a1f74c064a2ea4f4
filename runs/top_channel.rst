Top global route: logic in the east channel
===========================================

With hold closed, the top's global route ended with 1,820 tracks of overflow, all of it
horizontal, in the channel between the eastern partitions::

   Total          3131581        681836           21.77%             7 /  2 / 1820
   [INFO GRT-9011] Tightest area (208.6, 114.0) (210.9, 116.3) um: 113% of what detailed routing can fill

The congestion report named gated clock nets of the result FIFO among the crowded nets. A
count of the cells in the channel from the DEF gave 4,281 in the east channel (1,623 hold
buffers, 805 cells of ``u_result_fifo``, 550 slew buffers) and 2,134 in the west one
(455 of ``u_band``). The picture at 0.2 um a pixel showed both channels filled along their
whole length.

Cause
-----

The channel has rows, and global placement pulled the result FIFO and the fabric ports' hold
buffers toward the ports at the east mouth and spread them along the channel. The channel is
7.9 um tall and carries only M2, M4 and M6 horizontally, so the logic in it and the buses
through it shared about 330 tracks.

Fix
---

A soft placement blockage now covers each channel except its first 40 um at the mouth, which
holds the port registers, their buffers and the hold buffers of the fabric inputs, as the
floorplan intends. Repair may still put buffers on the long wires there. A 20 um mouth was
tried first and left the port logic too crowded to reach the pins (``top_route.rst``).

===========================  ==============  ==============
figure                       before          after
===========================  ==============  ==============
overflow after repair        2,357 tracks    1 track
cells in the east channel    4,281           n/a (mouth only)
setup on global routes (SS)  +8.8 ps         +48.7 ps
hold (worst corner)          +10.0 ps        +10.0 ps
top cells                    47,334          45,256
===========================  ==============  ==============

The track left over exceeds the router's derated capacity (25% kept back) on one M6 gcell
edge, where free tracks remain (GRT-9010). The global route before detailed routing later
ended with none.
