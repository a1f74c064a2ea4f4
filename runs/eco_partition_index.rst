Partition index in results, by ECO on the release 1.1 top
=========================================================

Release 1.2 puts the index of the partition that scored a window into result bits 44:43
(finding P1 of ``doc/design_review.rst``). The partition does not change. The top's layout is
the routed top of release 1.1 with five gates added by a scripted ECO
(``flow/eco_result_index.tcl``), not a new layout.

The start
---------

Make rebuilds the start from the release commit's own tree: ``git archive dde5495`` into
``build/hrc_top/start/tree`` and ``make hrc_top`` there, with that tree's RTL, scripts and
settings. The rule then holds the start's DEF to the SHA-256 of the release run's
(``TOP_START_DEF_SHA256`` in ``flow/hrc_top.mk``) and stops on any other. The first such
build took 14 minutes and gave both DEFs byte for byte::

   a4fbacb2e39e150f936b4d17b5c93c2eb36346941370feb8d028895e59a3bca2  hrc_top/final/hrc_top.def
   94bed0084f6fd8197d287d33dbfaa74346b585758a2210ca400bccc8c383b368  hrc_match/final/hrc_match.def

``make partition-unchanged`` holds the project's own partition build to release 1.1 in the
same way (DEF, netlist, SPEF, LEF and the three Liberty views). It was seen to fail on a
wrong hash. The partition's GDS differs from release 1.1's in its date field alone, so it is
not in that list.

What the 1.1 netlist holds
--------------------------

All 64 result bits are flops at every stage. ``u_band.u_merge.result_data[44]`` and
``[43]`` have D from an AND2 of not load and their own state (``_35627_`` and ``_35626_``),
so they load zero. The result FIFO's words take bits 44:43 from these registers through an
inverter, and the result port reads them through the FIFO's read mux, so the ECO is the
merge's next state of these two bits alone.

The merge's grant is not a net of its own: synthesis folded it into the tag and score
selects of each queue entry. The round-robin pointer loads the grant rotated by one, and the
next state of ``pointer[p + 1]`` is an AO32 of (reset, not load, own state) and (reset,
grant of queue p). The ECO takes the grants of queues 1 to 3 from pin B2 of those gates, and
stops if a driver is not such an AO32 or a result register's D does not come from an AND2.

Attempts
--------

1. One OR3 beside each result register, of its hold term and two grants. The registers
   stand beside the result FIFO, about 50 um from the pointer, and the grant nets took the
   extra wire: setup through them fell to -17.2, -5.9 and -6.4 ps at SS (34.0, 72.8 and
   63.2 ps on the start). The stage stopped on them.
2. The grants joined by an OR2 beside the pointer, and an OR2 of the hold term and that
   beside each register. Timing passed, and sign-off's equivalence check proved
   ``result_data[44]`` and failed ``result_data[43]``. The RTL's loop over the four queues
   lets the highest grant win, which matters only where the pointer is not one-hot. Reset
   never leaves such a state, but the proof compares next states over every state. A random
   simulation of both netlists from equal states showed that ``grant(3) | grant(1) &
   ~grant(2)`` gives the 1.2 netlist's next state of bit 43 exactly.
3. The low grant as an AO21 of grant 1, an inverter of grant 2, and grant 3. Equivalence
   and the RTL check passed, and so did every timing check but one: sign-off read 135 ps of
   slew at the low bit's register (AO21x1 driving 60 um of wire), over the 100 ps limit. The
   stage did not check limits.
4. The stage also sizes a new gate up while its net breaks a slew or capacitance limit at
   SS, and stops if one is left. The AO21 took its x2 size.

The ECO stage
-------------

``make final-hrc_top`` runs the stage on the start's database in about 90 seconds at 8
threads:

1. finds the two result registers, their hold gates and the three grant nets by query, and
   records every start cell's place;
2. extracts the start and prints setup and hold through the nets it will touch;
3. starts an incremental global route, adds the gates and nets, and places each new gate in
   the nearest run of filler cells within 20 um of its anchor that is as wide as the
   largest size of its family (the grant gates beside the drivers of the three grants, the
   next-state gates beside their registers), removing those fillers;
4. destroys the wires of every net whose pins changed, ends the incremental global route and
   runs the detailed router;
5. extracts, and sizes up a new gate whose path misses setup at SS or whose net breaks a
   limit, routing its nets again, for up to three rounds;
6. stops if a path through a changed net misses setup (0 ps) at SS or hold (2 ps) at FF, or
   still breaks a limit, if any signal net is left without wires, or if a start cell moved or
   went away after the edits, the routing or the fill;
7. fills the gaps, checks placement, routing, macros and supplies, and writes the DEF,
   database, netlist and SPEF; the GDS follows from the DEF as for every level.

Cells added
-----------

=========================  ===================  ==================  =====================
cell                       type                 place (um)          beside
=========================  ===================  ==================  =====================
``index_not_grant_2_inv``  INVx1_ASAP7_75t_L    151.740, 57.510     the grant drivers
``index_grant_43_ao``      AO21x2_ASAP7_75t_L   152.172, 56.700     the grant drivers
``index_grant_44_or``      OR2x2_ASAP7_75t_L    152.604, 56.700     the grant drivers
``index_next_43_or``       OR2x2_ASAP7_75t_L    189.162, 19.440     ``result_data[43]``
``index_next_44_or``       OR2x2_ASAP7_75t_L    184.950, 9.720      ``result_data[44]``
=========================  ===================  ==================  =====================

Each took 4 to 8 fillers, and the fill step filled what was left of each run. Sign-off's
frozen check compared the final DEF with the start's, with ports, pins, pin order, outline,
placement and clock tree kept: 0 changes in each, cells_added 5, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 10.

Timing of the changed nets
--------------------------

Worst setup at SS and hold at FF through each net, on the flow's extraction, from the stage's
log (``_29443_``, ``_15107_`` and ``_15073_`` are the grants of queues 1, 2 and 3,
``_15505_`` and ``_15506_`` the hold terms of bits 43 and 44):

=====================  ===============  ===============  ===============
net                    start            routed           final
=====================  ===============  ===============  ===============
``_29443_``            34.0 / 72.6      30.0 / 74.2      30.0 / 74.2
``_15107_``            72.8 / 59.3      63.1 / 61.7      63.1 / 61.7
``_15073_``            63.2 / 69.9      54.9 / 72.3      54.9 / 72.3
``_15505_``            117.3 / 40.3     88.4 / 52.7      88.7 / 52.7
``_15506_``            113.6 / 44.4     86.3 / 56.2      86.2 / 56.2
``index_grant_43``                      291.1 / 98.5     324.7 / 87.5
``index_grant_44``                      361.0 / 91.2     360.1 / 91.6
``index_next_43``                       88.4 / 52.7      88.7 / 52.7
``index_next_44``                       86.3 / 56.2      86.2 / 56.2
=====================  ===============  ===============  ===============

The top's worst setup and hold did not move: sign-off read +37.4 ps at SS and +3.82 ps at
FF on the ECO'd layout, as on release 1.1.

Pictures
--------

``make image-eco-hrc_top`` draws the new cells highlighted with their nets, beside the
grant drivers (``hrc_top_eco_grant.png``) and beside the two registers
(``hrc_top_eco_next_43.png``, ``hrc_top_eco_next_44.png``). The copies here are scaled to
560 pixels with ImageMagick. The new cells are green and their nets yellow.

.. image:: hrc_top_eco_grant.png
.. image:: hrc_top_eco_next_43.png

Not checked
-----------

The stage's repair covers only the new gates: it sizes them, and stops rather than resize a
start cell or add a buffer. Hold was not repaired, since every changed path kept over 40 ps
at FF. Only the nets that the stage touched were checked for their timing; the rest rests on
sign-off's whole-design checks of the release run.
