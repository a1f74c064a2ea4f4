Frozen outline as a setting, and the top's own utilization
==========================================================

The specification's limits now carry the outline of the RTL freeze as a goal on the die
area: at most 14,950 um2 for ``hrc_match`` and 76,800 um2 for ``hrc_top``. Until 76d5e8f
the floorplan stage derived both outlines from the synthesized netlist, the partition's
width from its cell area at 56% and the top's spine from its cells, banks and hold
margin. A netlist change could then have moved either outline without any warning.

Fix
---

The outline is now a setting of each level (``DIE_WIDTH`` and ``DIE_HEIGHT``), derived
once in the plan. At the top, the spine and the channel follow from the outline and the
partition's abstract, and the stage stops if the channel would be over 8 um. The stage
still does the sum that used to size the outline, and stops when the netlist needs more
than the outline holds at 56%. ``make floorplan-case`` runs the partition's floorplan
stage on an outline one width step narrower (131.328 um), and the stage stopped there::

   Error: floorplan.tcl, 95 the netlist needs 14926.5 um2 at 56%, and the outline 131.328 x 112.320 um leaves 14750.8 um2

The case runs in CI and in ``make signoff``. The floorplan check also compares the die
with the settings.

With the netlist of the RTL freeze both stages wrote the same databases as before, so the
layouts did not move.

=========================  ======================  ======================
figure                     ``hrc_match``           ``hrc_top``
=========================  ======================  ======================
outline                    133.056 x 112.32 um     330.048 x 232.512 um
die area                   14,945 um2              76,740 um2
goal                       at most 14,950 um2      at most 76,800 um2
area needed at 56%         14,926.5 um2            16,712.3 um2
area the outline gives     14,944.8 um2            16,960.7 um2 (spine and
                                                   channels)
=========================  ======================  ======================

The goals check passed at both levels in ``signoff run --only placement,goals`` on the
layouts 2cde3af and 7c75828 (die area 14,945 and 76,740 um2).

Utilization in the run table
----------------------------

``runs/runs.csv`` gave the top 90% utilization, which is the flow's design area report
with the four partitions counted as placed cells. Every stage report now also prints the
level's own utilization: standard cells, taps and macros over the core outside the
partitions, without filler. The table has columns for it after global placement and
after the final repair, and keeps the old figure under its own name. Rows of layouts that
no longer exist leave the new columns empty. On layout 7c75828 the top's own utilization
was 47.1% at global placement and 56.7% after the final repair, against the 90.4% of the
old column, and the partition's 56.0% and 60.1%.
