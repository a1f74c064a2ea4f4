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

``hrc_match`` passes: 11 trunk nets and 46 leaf nets, with 2.62 um of pin access on M2 to
M4 and no other trunk wire off M5 and M6.

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     0.60        0.60             738.32
M3     0.37        0.37             1351.55
M4     1.65        1.65             742.19
M5     299.10                       0
M6     386.04                       0
total  687.76      2.62             2832.07
=====  ==========  ===============  =========

Top
---

``hrc_top`` fails by 0.54 um: 409 trunk nets and 662 leaf nets, with 129.61 um of pin
access and 0.54 um of trunk wire on M5 beyond it.

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     21.18       21.18            3741.54
M3     29.83       29.83            6009.35
M4     28.02       28.02            1800.02
M5     51.10       50.58            0
M6     3216.49                      0
M7     4193.68                      0
total  7540.30     129.61           11550.91
=====  ==========  ===============  =========

The wire beyond pin access is one M5 jog of 0.52 um with its patch, on
``clknet_leaf_10_core_clk`` at (142.572, 37.856) in the spine, which drives clock gates and
buffers. An earlier top layout had 2.67 um in nine such shapes, the longest 1.37 um, all
M5 drops from an M6 trunk wire towards a buffer or clock gate pin that ended 0.5 to 3.6 um
from the pin. The top stays open on this check until the router keeps its trunk nets on M6
and M7 apart from the pin stacks.
