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

``hrc_match`` passes: 16 trunk nets and 68 leaf nets, with 4.26 um of pin access on M2 to
M4 and no other trunk wire off M5 and M6.

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     0.98        0.98             844.25
M3     0.53        0.53             1295.08
M4     2.75        2.75             607.12
M5     390.78                       0
M6     414.69                       0
total  809.73      4.26             2746.44
=====  ==========  ===============  =========

Top
---

``hrc_top`` fails by 2.67 um: 363 trunk nets and 542 leaf nets, with 113.37 um of pin
access and 2.67 um of trunk wire on M5 beyond it.

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     19.40       19.40            3555.80
M3     26.91       26.91            6263.86
M4     21.00       21.00            2345.06
M5     48.62       46.06            0
M6     2401.64                      0
M7     3564.82                      0
total  6082.37     113.37           12164.73
=====  ==========  ===============  =========

The wire beyond pin access lies in nine shapes on four nets, all on M5 below an M6 trunk
wire. The distance is that of the shape's far end from the nearest pin of its net:

===========================  ===================================================  =======  ========
net                          behind                                               M5 (um)  from pin
===========================  ===================================================  =======  ========
``clknet_0__09957_``         clock gate of ``u_result_fifo.g_entry[0]``           1.39     1.5 um
``clknet_leaf_17_core_clk``  the ``core_clk`` tree in the spine                   0.64     0.6 um
``_09981_``                  clock gate of ``u_band.u_merge.g_queue[1]`` entry 0  0.46     0.5 um
``clknet_0__09958_``         clock gate of ``u_result_fifo.g_entry[1]``           0.18     3.6 um
===========================  ===================================================  =======  ========

The first three are access jogs onto a buffer output or a clock gate pin that end up to
1 um beyond the 0.5 um allowance. The last is a short M5 jog in the middle of the net, away from any
pin. The top stays open on this check until the router keeps its trunk nets on M6 and M7
apart from the pin stacks.
