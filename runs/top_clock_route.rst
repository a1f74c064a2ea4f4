Top clock trunks kept on M6 and M7 by the router
================================================

Clock trunk nets must stay on M6 and M7 at the top, apart from pin access. On the routed
top of 7c75828 (before its ECO stage) the clock wire script failed on one net::

   Trunk wire off M6-M7 beyond pin access: 0.18 um in 3 shapes
     clknet_0__09957_ M5 (183.228 28.384) (183.228 28.512) 0.128 um

The router's own warning in the route log named the same net as the only one off its
assigned layers. The ECO stage then routed that net again by name.

Cause
-----

The net is the root of the tree behind one of the result FIFO's sixteen entry clock gates.
Those gates, their sixteen tree roots and the core clock buffers that feed them stand
within about 7 x 4 um at x = 180 to 187 um, y = 27 to 31 um, where the M6 supply straps
(y = 27.37 to 28.04 um) and the M7 straps (x = 184.33 to 185.62 um) cross. We counted 62
cells with 99 pins on trunk nets in an 8 x 16 um box around them. The tree builder had
given 402 of the 418 trunk nets its non-default rule, which doubles the spacing (0.064 um
on M6 and M7) and so takes two tracks for each trunk wire. It applies the rule to every
level at the top, because the partitions' timing models with their clock tree paths cover
most of the core. In the partition only 3 of 15 trunk nets had it.

The wires show the shortage. Seven clock nets share the M6 tracks just above the VDD
strap, the M7 track at x = 183.248 um is taken by a neighbouring trunk net, and the one free
M7 track between the two M7 straps carries another. The net's M6 run therefore had to
change tracks at x = 183.228 um, and with no M7 track left the router took M5 for the
0.128 um step. The layer range that the clock tree stage assigns to a net is a preference
to the router, not a bound.

We also read the net's global route guides, which ran 21 um on M5 and M3 through the strap
columns, and 107 of the 418 trunk nets had guides that ran along M2 to M5 for more than one
gcell. Guides were not the cause, though. A second global route of the trunk nets alone on
M6 and M7 gave guides with 0.04 um off those layers, and the detailed route then stepped a
neighbouring gate root (``clknet_0__09959_``) through M5 in the same place, with 1,790 um
more trunk wire. Routing the trunk nets ahead of the others changed nothing.
Every trunk net had its M6-M7 assignment through the repair stages, so that was not it
either. Taking the rule off every clock net before routing gave a clean route, and so did
the rule on the root nets only.

The older M5 pieces (see ``runs/reports/clock_wires.rst``) were drops to pins just beyond
the 0.5 um pin access distance beside the M6 straps. The doubled spacing also keeps an M6
wire further from a strap, so a drop from the nearest usable track is longer. With the
rule on the root nets only, trunk wire on M5 fell from 67.1 um to 51.4 um, all of it pin
access.

Fix
---

The clock tree stage sets the levels that keep the rule with ``set_cts_config -apply_ndr``
(``CLOCK_NDR``). The top keeps it on the root nets only (``root_only``, 4 of 418 trunk nets),
and the partition keeps its former ``half``, which left its layout unchanged. With ``half``
at the top (29 nets) one trunk net still left 0.52 um on M5.

The ECO stage no longer names a net. It traces the clock nets from the clock sources as the
clock tree stage does, finds the trunk nets with wire off their layers beyond 0.5 um of a
pin (the clock wire check's rule) or without wire, prints their count, routes them again
from new global routes and fails if any remain. On this layout it finds 0 and passes.
``make eco-case`` runs it on two edited copies of the routed DEF. ``eco_trunk_low.sed``
moves the M7 wire of the core clock's root net onto M5 (109 um), and the stage reports one
net, routes it again and passes, and the clock wire script passes its result.
``eco_trunk_blocked.sed`` also blocks M6 and M7 around the root buffer, and the stage
reports the net, cannot mend it and fails::

   ECO: 1 clock trunk nets with wire off M6-M7 beyond 0.5 um of a pin
   Error: eco.tcl, 135 1 clock trunk nets still leave M6-M7 after routing again, such as clknet_0_core_clk

Results
-------

The ``before`` columns are the build of 7c75828 (flow of fd2b89d), at the route stage and
after its ECO stage. The ``after`` column is the top built from floorplan to final with the
flow of 34b170e, whose route and final stages give the same clock wire, since the ECO stage
found nothing. Trunk wire is in um, from
``make clock-wires-hrc_top``, and timing from the stage reports in ``build/hrc_top/logs``.

=================================  ===============  ===============  ===============
figure                             before, routed   before, ECO      after
=================================  ===============  ===============  ===============
trunk wire M2 (all pin access)     21.61            21.58            19.54
trunk wire M3 (all pin access)     29.31            29.76            22.88
trunk wire M4 (all pin access)     31.61            31.64            27.94
trunk wire M5                      67.05            67.40            51.38
of which beyond pin access         0.18             0                0
trunk wire M6                      3,434.17         3,431.88         3,381.80
trunk wire M7                      4,347.60         4,346.70         4,290.83
trunk wire, total                  7,931.36         7,928.96         7,794.38
trunk nets with the spacing rule   402 of 418       402 of 418       4 of 418
trunk nets guided off M6-M7        107              107              30
routing violations                 0                0                0
setup slack (SS)                   +69.6 ps         +69.7 ps         +70.8 ps
hold slack                         +10.0 ps         +10.0 ps         +8.1 ps
=================================  ===============  ===============  ===============

The partition was laid out again with the same flow and is unchanged: 825.92 um of trunk
wire, 3.70 um of it pin access, and ``CLOCK WIRES PASS``.

Open points
-----------

The sign-off command's electrical and slack checks pass on the new final layout (``signoff
run signoff/hrc_top.toml --only electrical,slack``), with setup +76.7 ps and hold +7.6 ps,
against +68.8 ps and +9.7 ps in the whole sign-off of 7c75828. Hold at the end of routing
fell from +10.0 ps to +8.1 ps and stays met at every corner. The flow's own limit report
lists the same clock pins over the 60 ps clock slew limit as before, now up to 65.0 ps at
the bank 0 read gate against 63.2 ps, and ten pins against nine, while the sign-off
electrical check passes. Without the rule the trunk nets have neighbours at the normal
spacing, so their coupling grew. The whole sign-off run and flat timing have not been
repeated on this layout, and ``make eco-case`` is not yet among the checks of ``make
signoff``. The ECO stage and the clock wire script apply the same rule in two scripts of
their own, and ``eco_trunk_low.sed`` names the tree builder's root net of the core clock.

Rounds in the ECO stage
-----------------------

``make signoff`` in a fresh clone of 3b827e4 failed ``make eco-case`` on the layout with
balanced scan chains. The stage found the edited root net, routed it again and passed it,
but detailed routing had pushed a neighbouring trunk net off its layers::

   ECO: 1 clock trunk nets with wire off M6-M7 beyond 0.5 um of a pin
   ECO: clknet_0_core_clk routed again
   Error: eco.tcl, 135 1 clock trunk nets still leave M6-M7 after routing again, such as clknet_leaf_15_core_clk

The stage now repeats its query after each round and routes again whatever is still or
newly off the trunk layers, up to three rounds (``ECO_ROUNDS``, 1ddbc19). On the same case
the second round mended the neighbour, and the blocked case still failed after three
rounds::

   ECO: 1 clock trunk nets off M6-M7 after round 1
   ECO: clknet_leaf_15_core_clk routed again in round 2
   ECO: 0 clock trunk nets off M6-M7 after round 2

On the real layout the stage still finds no net, and its result is the same database as
before, byte for byte.
