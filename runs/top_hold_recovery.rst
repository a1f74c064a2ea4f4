Top hold repair cells
=====================

On the release 1.0 layout (built from commit a0da2cd) hold repair had put 10,138 cells into
the top, about one top cell in five, most of them delay cells on the scan links. This record
counts them by the pin that they delay, follows the large classes to their causes, and gives
the count after the changes of release 1.1. The targets were at most 4,000 hold cells, at
most 41,500 placed top cells, at most 200 hold cells on the core chains' links, and no more
workload power than release 1.0's 143.7 mW.

The count
---------

``scripts/hold_cells.tcl`` reads the routed top database and takes as hold-repair cells
every instance that repair named (``hold<N>``) and every one of the kit's delay cells
(HB1xp67 to HB4xp67, any threshold flavour) under any name. It follows each cell forward
through any hold cells behind it to the pins that the last of them drives, and classes the
cell by those pins:

* scan SI of a flop, by unit (the first part of the flop's name) and by chain,
* D of a flop, by unit,
* scan enable (SE) of a flop, by unit,
* clock-gate enable, by unit,
* macro input by master, and partition input,
* output port,
* input of any other gate, by unit.

A cell whose pins fall into more than one class is counted once, under a mixed class.
The chains are traced from each ``scan_in[i]`` port through SI and QN, across a partition
from its ``scan_in`` pin to the ``scan_out`` pin of the same index, to ``scan_out[i]``,
passing hold cells and buffers on the links. Chains 0 to 18 are on ``core_clk`` and chain
19 on ``fab_clk``, as ``SCAN_CHAINS`` sets them.

The script fails, with a line that starts ``HOLD CELLS FAIL``, on a database that it
cannot read, on a load pin of no known kind, on a hold cell that drives nothing, on a
chain that does not lead from its ``scan_in`` port to its ``scan_out`` port through
exactly one scan pin a link, and on class or chain counts that do not sum to the total.
``make hold-cells-case`` edits two copies of the routed DEF, reads each back into a
database and passes only when the count stops on each with a message that holds the words
planned for it:

====================================  ==================================================
case                                  edit, and planned words
====================================  ==================================================
``hold_cells_dangling.sed``           the first hold cell whose only load is a flop's D
                                      pin loses that load; ``drives nothing``
``hold_cells_chain_break.sed``        the first scan input in the nets section loses its
                                      net; ``0 scan pins follow net``
====================================  ==================================================

The first versions of the two edits named a cell and a net of the release 1.0 layout
(``input2``, ``_08475_``), which a new layout does not keep, so they now pick their target
by pattern.

How it was run
--------------

``make hold-cells`` ran on the copy of the release 1.0 layout in the build folder
(``build/hrc_top/final/hrc_top.odb``) in 0.8 s and wrote ``build/reports/hold/hrc_top.txt``.
``make hold-cells-case`` passed there, with::

   HOLD CELLS FAIL: hold12623 drives nothing
   HOLD CELLS FAIL: chain 16 on core_clk: 0 scan pins follow net _00066_

Both targets also ran in the record and release runs of release 1.1, as part of ``make
signoff``.

The first version of the script stopped on the real layout at
``middle_held[4]$_DFF_P_/SE``, a pin of no known kind then. Hold repair had buffered the
``scan_en`` tree, so the scan enable class was added. The sum check was seen failing once
on a copy of the script that left one cell out of its class counts ("the classes hold
10137 cells, not the 10138 hold cells"). That copy is not kept.

Before
------

=========================================  =======  ==========
class                                      cells    area um2
=========================================  =======  ==========
scan SI, u_band                            2,777    178.85
scan SI, u_clip_fifo                       2,830    251.77
scan SI, u_clip_port                       138      12.71
scan SI, u_decoder                         1,085    67.05
scan SI, u_fab_reset_sync                  3        0.23
scan SI, u_flush_sync                      4        0.29
scan SI, u_mapper                          147      9.96
scan SI, u_result_fifo                     939      55.72
scan SI, u_result_port                     119      9.99
flop D, u_band                             843      55.81
flop D, u_clip_fifo                        50       3.44
flop D, u_clip_port                        327      27.63
flop D, u_decoder                          13       0.80
flop D, u_fab_reset_sync                   1        0.06
flop D, u_flush_sync                       5        0.42
flop D, u_mapper                           84       4.99
flop D, u_result_fifo                      84       5.42
flop D, u_result_port                      57       4.90
scan enable, u_band                        3        0.17
scan enable, u_decoder                     1        0.06
scan enable, u_result_fifo                 5        0.29
macro input, fakeregfile_128x64            18       1.24
logic input, top                           410      26.11
mix: flop D + logic input                  4        0.28
mix: logic input + scan SI                 191      16.42
all hold-repair cells                      10,138   734.63
delay cells among them                     10,038
placed cells                               47,272
hold cells on ``core_clk`` chain links     4,965
hold cells on ``fab_clk`` chain links      3,281
=========================================  =======  ==========

Placed cells are every instance but fill and taps, with each of the four partitions and
each of the eight frame banks counted as one cell. The chain link lines count every hold
cell on a link, delay cell or buffer (the first version of the script counted delay cells
alone there, 4,946 and 3,243). No hold cell drives a partition input,
a clock-gate enable or an output port directly. The 410 cells under "logic input, top"
drive gates that carry no unit in their names. Of these, 290 drive only an inverter and 67
only a repair buffer (``load_slew<N>``). Three drive the output buffers of ``scan_out[18]``
and ``scan_out[19]``, one drives a port input buffer, and the other 49 drive other gates.
Of the 191
mixed cells, 106 drive just an inverter and the next flop's SI, so they delay a
functional path and a scan link together.

The figures differ from the expected ones as follows. The database holds 10,079
instances named ``hold<N>``, 100 of them plain buffers (BUFx2, BUFx4, BUFx6f), and 59
delay cells under other names, 58 port buffers (``input<N>``) and one ``load_slew``
buffer, which were resized into HB1 or HB2. That gives 10,138 hold-repair cells and
10,038 delay cells. The stage logs report 10,071 hold buffers inserted (14 and 7,055
after the clock tree, 21 and 2,981 after global route). The detailed route stage's repair
prints no count, so the logs do not account for the other 8. The 47,272 placed cells are
the release record's 47,260 with the 12 partitions and banks added.

Scan links
----------

A link is one SI pin of a chain, with the hold cells between it and the QN or port ahead
of it. Links into a partition's ``scan_in`` pin and out to ``scan_out[i]`` are not in
these counts. The link counts of every chain match the stitcher's table
(``build/hrc_top/global/scan_chains.rpt``).

=======  ==========  ========  ==========  ===========  ========  ========
chain    clock       SI links  with delay  delay cells  per link  SI cells
=======  ==========  ========  ==========  ===========  ========  ========
0        core_clk    320       105         145          0.45      144
1        core_clk    321       127         177          0.55      177
2        core_clk    321       105         122          0.38      123
3        core_clk    321       103         140          0.44      140
4        core_clk    321       140         205          0.64      206
5        core_clk    321       197         294          0.92      293
6        core_clk    320       223         325          1.02      326
7        core_clk    321       126         187          0.58      185
8        core_clk    321       138         186          0.58      186
9        core_clk    321       143         182          0.57      184
10       core_clk    321       144         178          0.55      178
11       core_clk    321       124         175          0.55      174
12       core_clk    320       109         158          0.49      157
13       core_clk    321       89          112          0.35      112
14       core_clk    321       166         225          0.70      226
15       core_clk    321       123         185          0.58      188
16       core_clk    981       694         804          0.82      808
17       core_clk    981       515         627          0.64      626
18       core_clk    981       433         518          0.53      517
19       fab_clk     1,224     1,222       3,241        2.65      3,092
=======  ==========  ========  ==========  ===========  ========  ========

"With delay" counts the links that carry at least one delay cell, "delay cells" the delay
cells on the chain's links and "SI cells" the hold cells (buffers included) of the scan SI
class on that chain. By domain:

==========  ========  ==========  ===========  ==============  ================
clock       SI links  with delay  delay cells  mean per link   mean per delayed
==========  ========  ==========  ===========  ==============  ================
core_clk    8,076     3,804       4,945        0.61            1.30
fab_clk     1,224     1,222       3,241        2.65            2.65
==========  ========  ==========  ===========  ==============  ================

Every link of the fabric chain but two carries two to five delay cells (606 links two,
453 three, 145 four, 18 five), as the 75 ps of hold uncertainty on ``fab_clk`` asks
(``top_hold.rst``). Under half of the core links carry any. The per-link sums are one
short of the core total and two short of the fabric total, because those three cells
sit on the links to ``scan_out[18]`` and ``scan_out[19]``.

Causes
------

Core chain links. The chains were stitched by location after the first global placement,
before the clock tree existed, so a link joined two flops on whatever leaf nets the tree
later gave them. On the 1.0 layout no link between two flops of one leaf net carried a hold
cell (3,597 of them in ``u_band`` alone), while 2,003 of the 2,581 links between leaf nets
in ``u_band`` did. With one leaf net, the clock reconvergence credit removes the clock paths
and the link has about 16 ps at FF with no cell::

   u_result_fifo.g_entry[8].word[29] QN -> u_result_fifo.g_entry[8].word[2] SI, FF
     8.0 clock uncertainty  -25.4 clock reconvergence pessimism  6.7 library hold time
     16.0 slack (MET), no hold cell

Fabric chain links. With 75 ps of hold uncertainty, a link from ``SDFHx1`` in LVT (26 to
31 ps of clock to output at FF) needs about 50 ps of delay and the margin. Repair built it
from two to five delay cells, and usually beyond the need::

   u_clip_fifo.u_wr_reset.remote_request_last QN -> u_clip_fifo.u_wr_reset.ack SI, FF
     26.3 QN  35.0 HB4xp67  31.1 HB3xp67  13.9 HB1xp67
     23.4 slack (MET)

Repair's choice of cells. Given the delay cells and the plain buffers together, repair put
a BUFx2 behind most delay cells on the fabric links, where the delay cell alone already
left about 30 ps over the margin (the first run of this work)::

   u_clip_fifo.g_entry[0].word[56] QN -> u_clip_fifo.g_entry[0].word[54] SI, FF
     53.7 QN (SDFHx3, SRAM)  46.9 HB4xp67 (SRAM)  11.2 BUFx2
     40.6 slack (MET)

Margins. Repair aimed 10 ps past zero after the tree and again on the global routes, where
the 1.0 run found 199 ends under zero and still put in 2,981 cells, since the repair also
pads ends that meet its aim narrowly. Later runs of this work saw the same twice: one end
under a 4 ps aim on the global routes, and 663 cells put in; 521 plain buffers on the
extracted wires.

Scan enable into the fabric port. RVT on the fabric flops costs SE setup at SS. The scan
enable paths into the fabric port registers are crossings under the one-period bound that
ignores clock latency, and on the placement estimates after the tree they came out 25 to
47 ps short. Repair then sized and buffered paths all over the design (1,366 to 1,702
buffers, 621 of them between a flop's QN and its next SI), which cost about 0.3 mW of
workload power. On the global routes the same paths read about 18 ps better (1.0: -8.9 ps
after the tree, +9.4 ps on the global routes).

Changes
-------

* The clock tree stage orders each chain again along the tree (``flow/scan_order.tcl``).
  A chain keeps its flops, its ends and its synchronizer pairs, and its flops are grouped
  by leaf net. From the group with the latest clock at FF, each next group is the nearest
  one whose join costs at most 8 ps of hold (the capture clock's lead and 5% of the clock
  paths that the two groups do not share), or else the cheapest.
* The fabric flops become ``SDFHx3`` in RVT on the placed design at the clock tree stage,
  and go back to LVT where their input or output setup at SS falls under 10 ps (1,109 of
  1,224 stay RVT on the release layout). One ``HB4xp67`` in RVT then covers a fabric link.
* Hold repair uses ``HB4xp67`` and ``HB1xp67`` in RVT and no plain buffer. By delay per
  area at FF, HB4xp67 is the best delay cell in every flavour.
* Repair aims 6 ps past zero after the tree, 4 ps on the global routes and 2 ps on the
  extracted wires, from what routing moved per endpoint (``doc/plan.rst``, Hold), and pads
  only ends that miss its aim. It may add at most 10% of the top's cells (40% before).
* Setup repair at the top waits for the global routes.
* The ECO stage gives a clock buffer the next size where its net breaks the 60 ps clock
  slew limit once extracted. One gated branch of the gather read 50 ps on the placement
  estimates and 62 to 66 ps routed on the layouts of runs e to o. On the release layout no
  clock net breaks the limit, and the step changes nothing.
* The slow flavour needs its own filler cells for the final fill.
* The ECO stage moves logic cells outside the clock tree with over 60 ps of setup slack at
  SS to RVT, and any left under 20 ps go back. Cells on a net that also feeds a register or
  macro input straight keep LVT: with them in RVT, a scan link whose QN net lost that load
  came out 4.3 ps faster and missed hold at SS. This recovers the power that the larger
  clock tree of the new placement costs (0.22 mW more than release 1.0 in run n).

Not changed: the ten scan segments that start 105 to 222 um from their scan inputs. After
the new order, the first group of a chain is the one with the latest clock, wherever it
lies. How far the first flops now lie from the scan inputs was not measured.

Runs
----

Every run of the top from the first change on, each from the clock tree stage or earlier,
with its count on the final layout unless another stage is named. The setup and hold
figures are the flow's own after detailed routing. Each row is in ``runs.csv``.

==========  ==========  ===========  =========  =========  ==========  =====================
run         hold cells  placed       core links fab links  setup ps    what it showed
==========  ==========  ===========  =========  =========  ==========  =====================
1.0         10,138      47,272       4,965      3,281      +49.9       the baseline
a           3,817       42,104       645        2,349      +68.0       buffers behind delay
                                                                        cells
c           3,861       42,141       561        2,483      +50.9       two HB1 a fabric
                                                                        link, padding again
                                                                        on global routes
e           2,602       41,139       246        1,326      +46.4       one HB4 a fabric link;
                                                                        clock slew 63.4 ps
g           2,375       40,606       229        1,290      +92.9       521 buffers on
                                                                        extracted wires
h           1,856       40,087       94         1,260      +92.9       missed ends alone
i           1,947       39,989       113        1,338      +74.2       1,652 setup buffers
                                                                        after the tree
n           2,096       39,286       109        1,482      +10.4       setup on the global
                                                                        routes
p           2,137       39,414       149        1,455      +21.7       threshold recovery
==========  ==========  ===========  =========  =========  ==========  =====================

Runs b, d, f, j, k, l, m, o and o2 are in ``runs.csv``: RVT in place of the SRAM flavour (b, d),
the join order by cost alone (f), setup repair after the tree limited to the cells of
failing paths (j) or to sizing (k), which left the scan enable paths 47.5 ps short, and the
slow flops chosen by their slack before the swap (l), which still left them 24.9 ps short.
Run m showed that the same paths were 25.3 ps short right after the tree, before any
swap, on a placement that differs from 1.0's. Run o put 25,669 cells into RVT without the
RVT logic groups read, so they had no timing, and run o2 stopped on the unconstrained
endpoints that this left.

After
-----

The count of the release 1.1 layout (``make hold-cells`` on the top built from commit
6c9b0bf, the same routed DEF in the record and release runs)::

   class                                          cells   area um2
   scan SI, u_band                                   82       5.21
   scan SI, u_clip_fifo                            1232     119.48
   scan SI, u_clip_port                             117       9.80
   scan SI, u_decoder                                27       1.62
   scan SI, u_fab_reset_sync                          1       0.10
   scan SI, u_flush_sync                              2       0.16
   scan SI, u_mapper                                  3       0.17
   scan SI, u_result_fifo                            72       5.69
   scan SI, u_result_port                            66       6.65
   flop D, u_band                                   157      13.15
   flop D, u_clip_fifo                               39       3.51
   flop D, u_clip_port                              195      19.86
   flop D, u_fab_reset_sync                           1       0.10
   flop D, u_flush_sync                               3       0.31
   flop D, u_result_fifo                             29       2.78
   flop D, u_result_port                             65       6.59
   scan enable, u_band                                2       0.17
   scan enable, u_result_fifo                         1       0.07
   logic input, top                                  43       3.67
   all hold-repair cells                           2137     199.10
   delay cells among them                          2098
   placed cells (partitions, macros one each)     39414
   hold cells on core_clk chain links               149
   hold cells on fab_clk chain links               1455

Against the targets and release 1.0:

==========================================  ==============  ==============  ==============
figure                                      release 1.0     release 1.1     target
==========================================  ==============  ==============  ==============
hold repair cells                           10,138          2,137           at most 4,000
cell area of hold repair cells              734.6 um2       199.1 um2
placed cells                                47,272          39,414          at most 41,500
hold cells on core chain links              4,965           149             at most 200
hold cells on the fabric chain's links      3,281           1,455           (floor 1,224)
worst hold slack at FF, sign-off            +8.6 ps         +3.8 ps         at least 0
worst setup slack at SS, sign-off           +50.9 ps        +37.4 ps        at least 0
workload power, whole block                 143.718 mW      143.356 mW      at most 143.718
top cell area, sign-off                     7,263 um2       6,713 um2
==========================================  ==============  ==============  ==============

The sign-off figures come from the record runs of each release (``runs/signoff.csv``).
Of the power, the top's own cells drew 14.04 mW on release 1.0 and 13.67 mW now, the
banks and partitions the rest. Switching and internal power fell with the hold cells, and
leakage with the logic moved to RVT, while the clock tree of the new placement costs about
0.1 mW more (2.93 mW against 2.84 mW).

Every core chain has 1 to 27 links with a hold cell (0.00 to 0.03 a link), and the fabric
chain 1,220 of its 1,224 links (1.19 a link). The per-chain table is in the count's output
(``build/reports/hold/hrc_top.txt``). The 39 plain buffers among the hold cells come from
repair on the extracted wires, which may not use the delay cells.

Not checked
-----------

The count reads the database only, so it says which pin a cell delays but not how much of
its delay that path needs. Gates named by synthesis without hierarchy are all put under
"top", and a hold cell that drives a plain buffer is classed by the buffer, not by what
the buffer drives. The workload power figures of the runs come from the sign-off command's
power check alone, without the partitions' own power, and are compared by the top's cells
only.
