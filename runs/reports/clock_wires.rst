Clock wire length by layer
==========================

Every clock net above the final buffer level must run on upper layers: M5 and M6 in the
partition, M6 and M7 at the top. Leaf nets use M2 to M4. This report gives the routed
clock wire of both levels by layer and checks the trunk rule. ``make clock-wires`` runs
``scripts/clock_wires.tcl`` on each level's routed DEF. The top was read as routed on the
views of the partition layout below.

The script follows every clock port through buffers, inverters and clock gates. A net
that reaches a register or macro clock pin is a leaf net, and every other clock net is a
trunk net, including the nets into the partition clock pins at the top. Wire length is
the centre line of the routed segments. Vias and the router's patches add none.

Trunk wire below the trunk layers counts as pin access when every point of it lies within
0.5 um of a pin of the same net, measured from the pin's bounding box. That covers the via
stack onto a buffer or clock gate pin and its short jogs. Any other trunk wire off the
trunk layers fails the check, and so does a clock net without wires. Leaf wire off M2 to
M4 is reported but not judged. The check was seen to fail on
``tests/cases/clock_trunk_low.sed`` (``make clock-wires-case``), which moves two M6
segments of the partition's root clock net (48.3 um) onto M3.

Partition
---------

On the final layout (2cde3af) ``hrc_match`` passes: 15 trunk nets and 62 leaf nets, with
3.70 um of pin access on M2 to M4 and no other trunk wire off M5 and M6.

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     1.13        1.13             795.23
M3     0.43        0.43             1321.60
M4     2.13        2.13             684.12
M5     435.32                       0
M6     386.90                       0
total  825.92      3.70             2800.96
=====  ==========  ===============  =========

Top
---

On the final layout (939fef8) ``hrc_top`` fails by 2.42 um: 492 trunk nets and 665 leaf
nets, with 156.14 um of pin access and 2.42 um of trunk wire on M5 beyond it, in 10 shapes
of 0.55 to 0.62 um (for example ``clknet_0__09971_`` at (177.420, 32.672) and
``clknet_7_2__f_core_clk`` at (156.204, 97.248)).

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     22.94       22.94            3683.63
M3     35.71       35.71            6196.89
M4     30.44       30.44            1949.06
M5     69.32       67.05            0
M6     3551.15                      0
M7     4459.66                      0
total  8169.22     156.14           11829.58
=====  ==========  ===============  =========

Each shape is an M5 drop from an M6 trunk wire towards a buffer or clock gate pin that ends
just beyond the 0.5 um pin-access distance. An earlier layout had 0.54 um in one such jog.
The top stays open on this check until the router keeps its trunk nets on M6 and M7 apart
from the pin stacks.
