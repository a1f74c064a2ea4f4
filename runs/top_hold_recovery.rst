Top hold repair cells before recovery
=====================================

Hold repair at the top (``repair_timing -hold`` in the clock tree, global route and
detailed route stages) puts in about a fifth of the top's placed cells, most of them delay
cells on the scan chains of ``fab_clk``. This record counts them on the release 1.0
layout, the one built from commit a0da2cd, as the baseline for any work that recovers
them.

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
database and passes only when the count stops on each for its planned reason:

====================================  ==============================================
case                                  planned message
====================================  ==============================================
``hold_cells_dangling.sed``           ``input2 drives nothing``
``hold_cells_chain_break.sed``        ``chain 17 on core_clk: 0 scan pins follow``
====================================  ==============================================

How it was run
--------------

``make hold-cells`` ran on the copy of the release layout in the build folder
(``build/hrc_top/final/hrc_top.odb``) in 0.8 s and wrote ``build/reports/hold/hrc_top.txt``.
``make hold-cells-case`` took 2.8 s and passed, with::

   HOLD CELLS FAIL: input2 drives nothing
   HOLD CELLS FAIL: chain 17 on core_clk: 0 scan pins follow net _08475_

The first version of the script stopped on the real layout at
``middle_held[4]$_DFF_P_/SE``, a pin of no known kind then. Hold repair had buffered the
``scan_en`` tree, so the scan enable class was added. The sum check was seen failing once
on a copy of the script that left one cell out of its class counts ("the classes hold
10137 cells, not the 10138 hold cells"). That copy is not kept.

Results
-------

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
delay cells on ``core_clk`` chain links    4,946
delay cells on ``fab_clk`` chain links     3,243
=========================================  =======  ==========

Placed cells are every instance but fill and taps, with each of the four partitions and
each of the eight frame banks counted as one cell. No hold cell drives a partition input,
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

Not checked
-----------

The count reads the database only, so it says which pin a cell delays but not how much of
its delay that path needs. Gates named by synthesis without hierarchy are all put under
"top", and a hold cell that drives a plain buffer is classed by the buffer, not by what
the buffer drives. No flow stage was run for this record.
