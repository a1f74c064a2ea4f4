Spare cells
===========

Release 1.5 puts spare clusters into both levels so that a later functional fix can be made
in metal only. The plan gives the contents, the grids and their derivation (``doc/plan.rst``,
Spare cells). This record covers the insertion, the reports and checks that read the spares,
the runs that shaped them, and what failed or was left unchecked.

Insertion
---------

The global placement stage inserts the clusters (``flow/spares.tcl``) after the first
global placement and before the chains are stitched. Each grid point moves to the nearest
free row space within half its pitch, and its 29 cells are laid out from there in rows of
up to 4.4 um. The stage writes ``spare_clusters.rpt`` with each cluster's place and clocks,
and each dropped point with its reason. The cells are placed FIRM, gates and tie cells and
their tie nets are dont-touch, and the flops' clock pins go on the clock port's net, so the
tree builder makes them sinks of ungated leaves. The stitcher then puts the spare flops on
chains of their own clock like any other flop, and the tree stage orders them along the
tree.

On the layouts of commit 8ae1248 and the record run of b9c36a9 (``global/spare_clusters.rpt``):

=========  ========  ==========  ===========  ==============================================
level      clusters  spare area  share        points dropped
=========  ========  ==========  ===========  ==============================================
hrc_match  15        52.71 um2   1.59%        6 (no free row space)
hrc_top    34        119.47 um2  1.76%        17 (15 no free row space, 2 in soft blockages)
=========  ========  ==========  ===========  ==============================================

At the top 9 clusters have one ``core_clk`` and one ``fab_clk`` flop and 25 have two
``core_clk`` flops. Chain 19 holds 9 spare flops (1,221 flops), and chains 0 to 18 hold 59.

Spare report
------------

``make spare-report`` reads each level's final DEF, the cell LEFs and the slow Liberty, and
lists every cluster with its contents, place and flops by clock. It gives the spares' count
and area against the level's standard-cell area (its count of CORE cells, fill, taps and
blocks left out, equals sign-off's ``cell_area`` on the release 1.4 layouts), and the
figures without spares. It then replays a list of cells: each must get a spare of its own,
by a maximum matching, whose Liberty function covers the cell's with any extra input tied to
a non-controlling value, of at least the cell's drive, within 20 um, and a flop must take a
spare flop on its own clock. At the top the list holds the 29 cells that the ECOs of
releases 1.2 and 1.4 added, at the places of their records
(``scripts/spare_replay/hrc_top.csv``, written by ``scripts/eco_cells.py``). At the
partition it holds the representative fix of the plan: three state bits and twelve gates at
the match control's ``window_done`` and ``pass_valid`` flops and at the classifier's
decision bits ``u_normalizer.score_data[34:32]``
(``scripts/spare_replay/hrc_match.csv``).

From ``make spare-report`` on the layouts of 8ae1248::

   SPARE REPORT PASS hrc_match: 15 of 15 replay cells on spares, 435 spares in 15 clusters, 1.59% of the standard-cell area
   SPARE REPORT PASS hrc_top: 29 of 29 replay cells on spares, 986 spares in 34 clusters, 1.76% of the standard-cell area

The top has 6,774.52 um2 of standard cells, 6,655.06 um2 without spares, and 38,740 cells
without spares. The partition has 3,322.64 um2, 3,269.93 um2 without spares. The farthest
replayed cell of the top lies 19.42 um from its spare (``u_decoder.match_disable[1]$_SDFFE_PP0P_``, SDFHx2), close to
the 20 um reach.

``make spare-report-case`` runs the top's report on a copy of its final DEF without the
clusters within 25 um of release 1.4's register group, and on one without any spare. Both
must fail, the first with all four ``match_disable`` bits left over.

Seen on the same layout::

   SPARE REPORT FAIL hrc_top: build/reports/spares/cases/none.def holds no spare_ cells
   the spare report fails on the top without the clusters at the decoder and without spares, as expected

Checks that meet the spares
---------------------------

``make spare-flops`` compares each level's final netlist with its synthesized netlist. Flops
keep their instance names from synthesis to the final netlist and change only their type, so
the flops that the final netlist adds must be exactly the spare flops of the final DEF, each
with D on a tie cell. On the release 1.4 netlists the difference was empty in both
directions. ``make spare-flops-case`` adds one flop to a copy of the top's final netlist,
and puts one spare flop's D on ``scan_en`` in another, and both must fail.

``make constant-registers`` stays on the synthesized netlists, which hold no spares. The
hold cell count (``make hold-cells``) leaves the spares out of the hold cells and gives the
placed cells with and without them. Its delay cells would otherwise count as hold cells and
stop the count, since their outputs are open, which the count of release 1.4 did on the
first top with spares (``HOLD CELLS FAIL: spare_0_23 drives nothing``).

Seen on the same layout::

   SPARE FLOPS PASS hrc_match: the 30 flops new in the final netlist are the DEF's spare flops, each with D tied
   SPARE FLOPS PASS hrc_top: the 68 flops new in the final netlist are the DEF's spare flops, each with D tied
   SPARE FLOPS FAIL hrc_top: case_extra_flop is new in the final netlist and no spare flop of the DEF
   SPARE FLOPS FAIL hrc_top: spare_0_0 has its D on scan_en, driven by input port scan_en

``make hold-cells`` counted 1,923 hold cells (145 on core chain links), and 38,752 placed
cells without the 986 spares.

Pictures
--------

``make image-spares-LEVEL`` draws each level from its final DEF, with the clusters as large
numbered discs over a faint picture of the cells, and at the top the places of the release
1.2 and 1.4 ECO cells in another colour (``hrc_match_spares.png``, ``hrc_top_spares.png``).

.. image:: hrc_top_spares.png
   :width: 600

.. image:: hrc_match_spares.png
   :width: 400

Runs that shaped the spares
---------------------------

The grids were judged at global placement, on the replay of the top's list, before any
full layout. One global placement of the top was taken, its spares removed and inserted
again with each setting, and the replay worked out on the clusters' places:

=======================  ========  ========  ===========  ==================================
dense and sparse pitch   clusters  um2       share        replay (29 cells)
=======================  ========  ========  ===========  ==================================
18 and 45 um             44        148.2     2.2%         all placed
20 and 45 um             37        124.6     1.9%         one ``INVx8`` left over
20 and 60 um             33        111.1     1.7%         all placed
22 and 45 um             35        117.9     1.8%         six cells of the register group
22 and 60 um             30        101.0     1.5%         four cells of the register group
=======================  ========  ========  ===========  ==================================

With two ``INVx8`` a cluster, 20 um passed with either sparse pitch, and 22 um still left
three to five cells, so the spine takes 20 um and the sparse grid 60 um, which keeps the
share under 2%. The first partition grid, 25 um everywhere, gave 24 clusters (2.4%). At
27 um it gave 17, and the plan review then showed a hole at the match control, where the
first rule took the first row with space rather than the nearest space. The partition now
has 20 um over its control logic and 34 um elsewhere.

The full layouts of the top then met four problems, each read from the stage logs and
paths:

#. The clock tree stage swaps the fabric flops to ``SDFHx3`` in RVT, 0.054 um wider, and
   the spare flops abut fixed cluster cells, so the stage's placement check failed on four
   overlaps. Fixed flops now keep their master.
#. On the next layout only 292 of 1,222 fabric flops kept the slow flop, against 1,109 in
   release 1.3. The scan enable path into the clip FIFO ran from the pin on the south edge
   through eight buffers up the spine and back (845 ps against 753 ps in release 1.3), and
   the crossing bound on that path sent the flops back to LVT. Their 1,021 scan links then
   needed delay cells, and hold repair after the tree was taken back because it took setup
   slack on paths that missed setup until the global-route repair. Hold stood at -48.6 ps.
   Three ways of building the enable tree by hand were tried: a buffer for each 40 um
   square of enables (setup repair chained the buffers, 281 flops kept RVT), the same with
   a subtree for each clock (561), and one buffer for all fabric enables (1,172, but the
   clip port's enables 130 um away missed setup by 50 ps). None went into the flow.
#. Hold repair after the tree now keeps cells that take setup slack (setup is repaired on
   the global routes), and the result port region is released after the placement stage.
   Kept through the later stages, the region left hold at -54.7 ps at FF, since no row next
   to its flops had room for a delay cell. With both changes the top reached GDS with setup
   +30.8 ps and hold +3.6 ps at FF on sign-off's extraction, 1,153 fabric flops in RVT and
   1,896 hold cells.
#. A per-square fabric enable tree, tried with those two changes, left one clock trunk net
   (seven leaf buffers for the decoder's threshold clock gates within 3 um) off M6-M7 after
   three rounds of the ECO stage, also when the nets of its buffers were routed again. It
   was dropped.

The spare report of a layout whose clusters all had two ``core_clk`` flops also showed that
the clock rule for the spare flops skipped the clock with the most flops when it was not
the first one: the clusters at the clip FIFO and the clip port had no ``fab_clk`` flop. The
rule was mended before the layout of this release.

What failed or went unchecked
-----------------------------

* The replay places the ECO cells where the records of releases 1.2 and 1.4 put them.
  Release 1.5 is placed anew, and the merge and the decoder traded ends of the spine between
  two of its layouts, so the logic that those ECOs tapped may now stand elsewhere. The dense
  grid over the whole spine is what covers that, and the replay does not show it.
* The partition's replay is one representative fix, not a record of a real one.
* No metal-only ECO was carried out on this layout, so routing a fix over the spares, its
  timing and sign-off's ``base_layers`` check are not tried.
* The hold cell count's skip of the spares has no bad case of its own. The count of release
  1.4 failed on the first top with spares and the new count passed on the same layout.
* A spare flop takes a clock by the flops near its cluster after the first global
  placement, not where they end up.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of b9c36a9 ended with SIGNOFF
TARGET FAIL. The partition gave SIGNOFF PASS (setup +27.5 ps, hold +8.05 ps, 3,322.64 um2,
24.187 mW). The top failed one check, and one own check failed::

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 18 pins over; worst u_band.g_bank[2].u_bank.u_macro/wmask_in[62] 0.1082 ns (at most 0.1)
   SIGNOFF FAIL hrc_top (not signed off): 28 passed; failed: electrical
   SIGNOFF TARGET FAIL: signoff-hrc_top eco-case

The slew misses are on one frame bank's write mask pins, which the ECO stage gives one
shared tie cell for each run of 64 pins. On the development layout of f78b8af, whose only
difference is the clocks of the spare flops, electrical passed. ``eco-case`` fails because
its edited DEF (the root trunk net moved to M5), written for the release 1.3 layout, now
first sends the ECO stage into a clock buffer with no stronger size
(``clkbuf_7_4__f_core_clk``), so the case no longer reaches the trunk check. Neither has been
fixed, so release 1.5 is not signed off.
