Top scan chains balanced through the partitions
===============================================

The top kept its 8,076 ``core_clk`` flops on chains 16 to 18, 2,692 each, while the
partition chains that make up chains 0 to 15 hold 655 or 656. The longest chain sets the
shift cycles of every pattern, so a pattern took 2,693 cycles where the partition chains
need 657.

Commit 5f2aa12 stitches a segment of top flops ahead of each partition's scan input, so
that chains 0 to 15 run through top flops first and then through their partition chain.
The segments are sized so that all 19 core chains come out about as long, with each
partition chain counted at its planned length of 660. The plan's scan section gives the
method and the derivation of the planned lengths. The layout run ``top_scan1`` is commit
5f2aa12 from global placement on, with the partition's views unchanged (layout 2cde3af).
The partition's stages up to global placement ran again on the new script and wrote the
same databases, so no partition stage after them ran. The stitcher logged::

   Scan: 31 synchronizer first stages, 31 kept ahead of their second stage
   Scan: chain 0 on core_clk has 320 flops ahead of u_match0/scan_in[0], at most 980 in all
   Scan: chain 16 on core_clk has 981 flops
   Scan: chain 19 on fab_clk has 1224 flops

The ECO stage's net ``clknet_0__09957_`` was named for the old layout. For this run the
stage took ``ECO_NETS`` from the make command line, set to the two trunk nets that the
clock wire script named on the routed layout, ``clknet_7_2__f_core_clk`` and
``clknet_0__10130_``.

Results
-------

Before is layout 7c75828 (``top_signoff.rst``), after is ``top_scan1``. Setup and hold
are the sign-off slack check (``--only slack``), both modes at every corner, with the
partitions by their Liberty views. Chain lengths are those of the scan shift simulation,
cells and routing figures those of the flow logs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before
     - after
   * - chains 0 to 15
     - 655 or 656
     - 975 to 977 (320 or 321 top flops, then the partition chain)
   * - chains 16 to 18
     - 2,692
     - 981
   * - chain 19 (``fab_clk``)
     - 1,224
     - 1,224
   * - shift cycles per pattern (longest chain and one capture)
     - 2,693
     - 1,225
   * - setup, ``func`` at SS
     - +68.8 ps
     - +51.3 ps
   * - hold, ``func`` at FF
     - +9.7 ps
     - +7.1 ps
   * - setup, ``shift`` at SS
     - +547.1 ps
     - +547.1 ps
   * - hold, ``shift`` at FF
     - +9.7 ps
     - +7.1 ps
   * - logic cells, final
     - 46,495, 1.8% SLVT
     - 46,416, 3.3% SLVT
   * - routing violations, final
     - 0
     - 0
   * - tracks over capacity before routing
     - 1
     - 1
   * - stitching wire at global placement (Manhattan estimate)
     - about 16,200 um
     - about 16,900 um

The worst setup path is the same on both layouts, ``scan_en`` into the clip FIFO's scan
enables under the crossing bound of one core period. It lost 17 ps because the flops moved
when the incremental placement took the new chains in. The worst hold path at FF is a
functional path in the frame writer. The scan paths themselves keep a wide margin: on the
final layout, timed by the flow at SS and FF in ``func``, the segments reach their
partition pins with at least +608 ps of setup and +32.8 ps of hold, and the scan inputs
reach their first flop with at least +411 ps of setup.

The flat timing script (``make flat-timing``) passed in both modes at SS and FF, with
+57.1 ps of setup in ``func`` at SS (+68.4 ps before, ``top_flat.rst``), +6.4 ps of hold
at FF (+9.5 ps) and 15.4 ps at SS and 15.6 ps at FF of skew across the partition boundary
(22.2 and 19.7 ps).

The last flop of each segment lies 2.4 to 14.9 um from its partition pin at global
placement. The segments ahead of the northern partitions, and the northern sectors of
``u_match0`` and ``u_match2``, start 105 to 222 um from their scan inputs at the south
edge.

``make scan-shift`` passed on the placed netlists and on the final netlists. Each chain
traced to the parts in the stitcher's tables, and 1,288 shift cycles moved a pattern
through all 20 chains with no mismatch. ``make scan-shift-case`` rejected all four edits,
among them the two new ones::

   fault: chain 4 traces to 321 flops then u_match1/scan_in[1] (656), stitched as 321 flops then u_match1/scan_in[0] (655)
   fault: chain 4: a break after \u_band.u_gather.g_slot[1].u_slot.desc_thr_failure[15]$_DFFE_PP_ reaches 0 scan inputs or outputs

``make scan-length-case`` ran the top's global stage with the core chains planned at 950
flops, and the stage stopped::

   Error: global.tcl, 385 scan chains longer than planned:
   chain 0 on core_clk: 980 flops (320 at the top and up to 660 in u_match0), over the planned 950

Open
----

The clock wire check fails on the final layout. After the ECO stage,
``clknet_7_2__f_core_clk`` still has 0.62 um of M5 beyond pin access, in two shapes at
(142.8, 183.6) um. The router took the same path again.

The floorplan check (``make check-hrc_top``) fails on its scan section, which still
expects chains 0 to 15 to reach the partition pins straight from the ports and the 19 core
chains to hold the same number of top flops. It needs to follow a chain into its partition
and count the partition chain at its planned length.

No whole sign-off was run on this layout. Its figures differ from ``signoff.csv`` by more
than the 2% that the record check allows, so that file needs the figures of the next whole
run.
