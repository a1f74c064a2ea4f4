Top IR drop and the M8/M9 mesh
==============================

The first judged run of the top's static IR drop (``--only power,ir,levels`` on layout
939fef8) failed against the top's 2.5% share::

   fail drop/VDD: 5.8334 % (at most 2.5), 40.8 mV at u_band.g_bank[7].u_bank.u_macro (169.204, 215.772)

Cause
-----

The drop was spread over the whole die. Binned by 20 um, the cells in the channels and
the partitions' pins stood 13 to 25 mV down, and the spine ends 30 to 41 mV. So most of it
lay in the M8/M9 mesh, not in the spine's own M5 to M7 straps. The mesh had one 1.6 um
strap of each net every 25 um on both layers, about 6 ohm a square for each net, and each
bump fed a single M9 strap.

A first attempt moved the assumed bumps onto a pattern centred on the die (30 VDD and 24
VSS pads in place of 24 each, as the integration notes count them) and left the mesh
alone. It made the drop worse, 6.92% on VDD and 6.95% on VSS, with every bin about 12 mV
lower. The old pad rows had happened to sit 2.8 um from an M8 strap of their net, and the
new ones sat up to 12 um away, so each bump's current ran that far along one thin M9
strap before it could spread. That showed that the pads' position against the mesh
mattered more than their number, and that the mesh needed to be denser.

Fix
---

The M8 and M9 straps are now 1.9 um wide, just under the kit's 2 um width limit, with the
1 um spacing that wide wires need, so each net has a strap every 5.8 um on both layers
(``flow/hrc_top.mk``). Every point of M9 is then within 3 um of an M8 strap of each net,
and a 16 um pad covers two or three straps of its own net, each a feed point. The M8 to M9
cuts are placed every 0.228 um, which still gives 64 cuts at each crossing. The M7 straps
and the spine's M5 and M6 straps are unchanged.

Results
-------

The figures are from ``signoff run --only power,ir`` on the first two layouts and from the
whole run on the final one (7c75828), at the typical corner on the workload's power (about
144 mW). The first run with the new mesh (an interim layout of bc660b8) read the same
1.66% and 1.52%.

=================================  ===========  ===========  ===========
figure                             939fef8      pads only    7c75828
=================================  ===========  ===========  ===========
M8/M9 straps                       1.6 @ 25 um  1.6 @ 25 um  1.9 @ 5.8 um
VDD / VSS pads                     24 / 24      30 / 24      30 / 24
feed points VDD / VSS              24 / 24      30 / 24      80 / 68
worst drop VDD                     5.83%        6.92%        1.66%
worst drop VSS                     3.79%        6.95%        1.52%
mean drop VDD                      19.8 mV      32.4 mV      2.4 mV
=================================  ===========  ===========  ===========

The worst point is now at the frame banks at the north and south ends of the spine
(11.6 mV at bank 7), where each bank draws its 2 mW estimate through its own M4 pins.
With the partition's own 0.19%, the rail stays under 1.9% of the 3% per rail.

Unchecked
---------

Current density is not judged. The bank power rests on the 2 mW estimate on top of a
typical-only view, so these figures are estimates.
