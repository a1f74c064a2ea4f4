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

On the release 1.3 layouts (built from ffbc7d9 in the record run and from the release commit
in the release run, the same routed files) ``hrc_match`` passes: 14 trunk nets and 68 leaf
nets, with 4.93 um of pin access on M2 to M4 and no other trunk wire off M5 and M6.

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     0.98        0.98             892.28
M3     0.43        0.43             1274.77
M4     3.52        3.52             551.61
M5     404.41                       0
M6     423.81                       0
total  833.15      4.93             2718.66
=====  ==========  ===============  =========

Release 1.1 and 1.2 (dde5495) had 15 trunk nets and 62 leaf nets, 825.92 um of trunk wire
and 3.70 um of pin access.

Top
---

On the release 1.3 layout (the same runs) ``hrc_top`` passes: 404 trunk nets and 537 leaf
nets, with 101.82 um of pin access on M2 to M5 and no other trunk wire off M6 and M7. The ECO
stage found no trunk net to route again there.

=====  ==========  ===============  =========
layer  trunk (um)  pin access (um)  leaf (um)
=====  ==========  ===============  =========
M2     17.41       17.41            3829.57
M3     21.24       21.24            6938.03
M4     23.32       23.32            2902.34
M5     39.85       39.85            0
M6     2380.96                      0
M7     3848.98                      0
total  6331.76     101.82           13669.95
=====  ==========  ===============  =========

The release 1.4 top, after the partition disable ECO (release run of 54d0d81,
``build/hrc_top_eco/final``), also passes with the same 404 trunk nets and trunk wire. Its
four new flops hang on an existing leaf net, which was routed again, and the leaf wire grows
to 3,830.66 um on M2, 6,951.28 um on M3 and 2,907.49 um on M4, 13,689.43 um in all (19.48 um
more).

Releases 1.1 and 1.2 (dde5495) had 546 trunk nets, 761 leaf nets, 7,706.29 um of trunk wire
and 132.65 um of pin access. The tree of release 1.3 has 366 fewer buffers on another
placement of the top (``runs/area_recovery.rst``).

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

The top's ECO stage (``flow/eco.tcl``) runs between detailed routing and the hold stage. It
finds the trunk nets with wire off their layers beyond 0.5 um of a pin, or without wire, by
the rule of this check, prints their count and routes them again from new global routes. A
round can push a neighbouring trunk net off its layers, so it repeats for the nets still or
newly off them, up to three rounds, and fails if any remain. ``make eco-case`` shows it mending ``tests/cases/eco_trunk_low.sed``,
which moves 109 um of the top's root clock net from M7 onto M5, and failing on
``tests/cases/eco_trunk_blocked.sed``, which also blocks M6 and M7 around that net's driver.
An earlier layout also had two leaf buffers without loads, whose clock nets had no wires,
which the clock tree stage now removes (8244fab).
