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

On the release layouts (release 1.1 from dde5495, the same file as release 1.0 from
a0da2cd and as 2cde3af) ``hrc_match`` passes: 15
trunk nets and 62 leaf nets, with 3.70 um of pin access on M2 to M4 and no other trunk wire
off M5 and M6.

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

On the release 1.1 layout (built from 6c9b0bf in the record run and dde5495 in the release
run, the same routed file) ``hrc_top`` passes: 546 trunk nets and 761 leaf nets, with
132.65 um of pin access on M2 to M5 and no other trunk wire off M6 and M7. The ECO stage
found no trunk net to route again there.

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     24.07       24.07            4254.55
M3     30.59       30.59            6708.26
M4     29.16       29.16            2679.54
M5     48.82       48.82            0
M6     3311.49                      0
M7     4262.16                      0
total  7706.29     132.65           13642.34
=====  ==========  ===============  =========

Release 1.0 (a0da2cd, the same as 08a9a17) had 432 trunk nets, 653 leaf nets, 7,534.23 um
of trunk wire and 106.53 um of pin access. The tree of release 1.1 is larger because it was
built on another placement of the top (``runs/top_hold_recovery.rst``).

On the layout of 34b170e, before the balanced chains, the top had 418 trunk nets and
121.75 um of pin access (``runs/top_clock_route.rst``).

Earlier layouts of the top left 2.42 um (939fef8, 10 shapes), 1.09 um (10 shapes),
1.57 um (a506e74, 7 shapes) and 0.18 um (8244fab and 7c75828 before its ECO stage, 3 shapes)
of trunk wire on M5. Most were drops from an M6 trunk wire to a buffer or clock gate pin that
ended just beyond the 0.5 um pin-access distance, next to the M6 supply straps. On 8244fab
the router stepped one trunk net, the tree root behind one of the result FIFO's clock gates,
between two M6 tracks through M5 in a 0.128 um jog. The tree builder's rule of double
spacing, which then covered 402 of the 418 trunk nets, had left too few M6 and M7 tracks
around those gates (``runs/top_clock_route.rst``). Since dcbca1e only the root nets keep it.
7c75828 had 150.37 um of pin access and passed after its ECO stage routed that net again.

The top's ECO stage (``flow/eco.tcl``) runs between detailed routing and the final stage. It
finds the trunk nets with wire off their layers beyond 0.5 um of a pin, or without wire, by
the rule of this check, prints their count and routes them again from new global routes. A
round can push a neighbouring trunk net off its layers, so it repeats for the nets still or
newly off them, up to three rounds, and fails if any remain. ``make eco-case`` shows it mending ``tests/cases/eco_trunk_low.sed``,
which moves 109 um of the top's root clock net from M7 onto M5, and failing on
``tests/cases/eco_trunk_blocked.sed``, which also blocks M6 and M7 around that net's driver.
An earlier layout also had two leaf buffers without loads, whose clock nets had no wires,
which the clock tree stage now removes (8244fab).
