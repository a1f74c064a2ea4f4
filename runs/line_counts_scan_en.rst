Line counts past 65,535 lines and the hold of scan_en
=====================================================

Two faults of the design were mended together, one in the RTL and one in the top's
constraints, and the top was laid out again with both. The partition's netlist and layout
did not change.

Line counts
-----------

The frame writer stopped ``lines_cur`` at 65,535, ``span_from_previous`` stopped with it, and
``prev_lines`` took the saturated value at the next ``pix_sof``. The issue checks then
compared counts that no longer grew, so on a swath longer than 65,535 lines a clip at rows
65,507 to 65,519 read as ready however far the writer had gone, and was scored from lines
that the 32-line band had overwritten. Nothing limits the length of a swath, so the
interface's 28-line rule has to hold there too.

``lines_cur`` and ``prev_lines`` now have 17 bits and saturate at 2^17 - 1, and
``span_from_previous`` has 18 (commit 05356f2). Every count that a rule compares for a row
of at most 65,519 (up to 65,548) is exact, and once a count saturates every clip that it
decides is LATE. The reference model counted the same way and now does not saturate.

``+test=long_swath`` sends one swath of 65,575 lines at one word per core cycle with
``swath_lines`` 65,535. Two clips sent 16 and 20 lines behind the writer must be served,
two clips sent after the last line and one clip of that swath sent two lines into the next
must return LATE. It runs in ``make bench-all`` in about 7 s. ``make
bench-line-count-case`` runs it on the RTL before the mend
(``tests/cases/line_count_saturation.patch``)::

   ERROR 1998091.550 ns: tag 3 at row 65519 of swath 0, 56 lines behind the writer when sent, returned MATCHED, expected LATE
   ERROR 1998096.550 ns: tag 4 at row 65510 of swath 0, 65 lines behind the writer when sent, returned MATCHED, expected LATE
   ERROR 1998229.050 ns: tag 5 at row 65515 of swath 0, 62 lines behind the writer when sent, returned MATCHED, expected LATE
   long_swath fails on tests/cases/line_count_saturation.patch as expected: 3 LATE clips served

The run is not in sign-off's bench, which takes twelve runs, so it reaches the netlists
only through the equivalence proofs.

Hold of scan_en into the fabric registers
-----------------------------------------

The top's constraints bound every crossing from ``core_clk`` to ``fab_clk`` by one core
period and check no hold on it, for the FIFO pointers, handshake bits and qualified FIFO
words. ``scan_en`` had its input delay against ``core_clk`` only, so its paths into the SE
pins of the ``fab_clk`` flops and the test enables of the 16 clip FIFO entry gates were
crossings too and lost their hold check. Shift sets ``scan_en`` by case analysis, so no mode
checked them. ``scan_en`` now has a second input delay outside shift, minimum 0 against
``fab_clk`` with ``-add_delay`` (commit ca81199). Func checks its hold into the fabric
registers at FF, and its setup keeps the bound of one core period. The integration notes
list the exceptions that the chip must repeat.

``make scan-en-hold`` reports these paths on the routed top by clock and endpoint kind, and
fails unless every flop with an SE pin has a checked hold path from ``scan_en``. On the new
layout with the constraints as committed::

   clock     kind        endpoints  worst ps  worst endpoint
   core_clk  other              20      +1.7  u_band.g_bank[4].u_bank.u_macro/ren_in
   core_clk  clock gate        188    +147.6  u_decoder.g_threshold[26].u_gate.u_cell/SE
   core_clk  flop SE          7931     +68.2  u_result_fifo.g_entry[8].word[28]$_DFF_P_/SE
   fab_clk   clock gate         16    +119.3  u_clip_fifo.g_entry[5].u_gate.u_cell/SE
   fab_clk   flop SE          1224      +8.2  u_clip_fifo.g_entry[7].word[31]$_DFF_P_/SE
   SCAN_EN HOLD PASS

and on the same layout without the added delay (``make scan-en-hold-case``)::

   fab_clk: 0 of 1224 flops with an SE pin have a checked hold path from scan_en
   SCAN_EN HOLD FAIL: 0 of 1224 fab_clk flops with an SE pin have a checked hold path from scan_en; no fab_clk clock gate has a checked hold path from scan_en

Hold repair now pads the ``scan_en`` tree toward the fabric flops (delay buffers near its
root, and seven cells that ``make hold-cells`` counts on scan enable pins). Those cells
lengthen the crossing that setup bounds by one core period, and ``scan_en`` into a fabric
spare flop is now the top's worst setup path at SS (+18.6 ps, the worst register path
+33.5 ps).

Tie sharing
-----------

The record run of b9c36a9 failed the top's electrical check on 18 write mask pins of frame
bank 2 (up to 108.2 ps of slew), where the ECO stage had given 64 mask pins one tie cell.
A run now holds 32 pins (commit d7f1254), so each bank has two tie nets, and the worst slew
at SS is 93.9 ps on a logic pin. The own ``eco-case``, which failed on the b9c36a9 layout
when its edited root net sent the ECO stage into a clock buffer with no stronger size,
passes on this layout: the root buffer goes from ``BUFx12f`` to ``BUFx24`` in two rounds and
the trunk check then finds and mends the net. The case still depends on the root buffer's
size in a given layout.

Layout
------

The top was laid out again from commit d7f1254 (the RTL, the constraints and the tie
groups above), and the record run of 56184a9 rebuilt both levels in a fresh clone to the
same DEFs by SHA-256. The partition's layout is that of release 1.5. Before is the release
1.5 top of 8ae1248 (the layout of the b9c36a9 record run), rebuilt here from becc1ff for the
cell comparison below.

==========================================  =======================  =======================
top                                         release 1.5 layout       56184a9
==========================================  =======================  =======================
``+test=long_swath``                        3 LATE clips served      passes
fabric flops with a ``scan_en`` hold check  none                     1,224 of 1,224, +8.2 ps
sign-off setup at SS                        +32.0 ps (f78b8af)       +18.6 ps
sign-off hold at FF                         not kept                 +1.87 ps
sign-off electrical                         108.2 ps slew, fail      93.9 ps, pass
cell area, without spares                   6,774.52, 6,655.06 um2   6,803.39, 6,690.95 um2
spare clusters, spares                      34, 986 (1.76%)          32, 928 (1.65%)
placed cells without spares                 38,752                   39,104
hold cells (on core chain links)            1,923 (145)              2,025 (161)
workload power, whole block                 not kept                 143.385 mW
``res_ready`` at SS (flat)                  +342.3 ps (f78b8af)      +340.3 ps
==========================================  =======================  =======================

Cells and their area in um2 by the name that placement and repair gave each cell, from the
two final DEFs:

==================  ================  ================  ==========
cells               release 1.5       56184a9           change
==================  ================  ================  ==========
long-wire buffers   1,293, 98.81      1,714, 137.53     +38.72 um2
logic               29,096, 5,649.09  29,053, 5,656.18  +7.09
hold repair         1,922, 181.99     2,025, 186.86     +4.87
ties                9, 0.39           17, 0.74          +0.35
repair buffers      5,200, 594.42     5,133, 583.25     -11.17
clock buffers       990, 112.89       920, 109.00       -3.89
spares              986, 119.47       928, 112.44       -7.03
==================  ================  ================  ==========

Most of the growth is buffers on long wires, which placement repair found on 640 long wires
against 620 in the earlier draw. The sign-off run of both levels::

   SIGNOFF PASS hrc_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF TARGET PASS

A plain ``make signoff`` in a fresh clone of c4ca0d9, which adds the record and documents,
gave SIGNOFF PASS at both levels again, the top's record check included, and every own check
passed.

From the project's setup slack report and flat timing in that run::

   hrc_top   func  aged 1.070     19.2       0.0     0  register     33.5  u_band.band_rst_n$_DFF_P_/QN -> u_band.u_writer.line[4]$_SDFFE_PP0P_/D
   hrc_top   func  aged 1.070     19.2       0.0     0  port         19.2  scan_en -> spare_13_1/SE
   setup fab_clk         340.3 ps  res_ready -> u_result_port.res_word[10]$_DFFE_PP_/D
   hold  fab_clk          30.4 ps  scan_en -> u_clip_fifo.g_entry[7].word[31]$_DFF_P_/SE
   Largest skew across the boundary: 12.6 ps, limit 30 ps

What failed or went unchecked
-----------------------------

- The top's cell area without spares grew from 6,655.06 to 6,690.95 um2 against the target
  of 6,650, mostly in long-wire buffers of the new placement. No attempt on the area was
  made in this change, and the item stays in ``signoff/pending``.
- The top's setup slack fell from +32.0 ps (development sign-off of f78b8af) to +18.6 ps.
  The worst path is now ``scan_en`` into a fabric spare flop under the bound of one core
  period, and it runs through a delay buffer that hold repair added for the new check
  (``hold10577``, 33 ps at SS). Which path set the +32.0 ps was not looked up.
- No ``make handoff`` was run, so no hand-off carries the mends. ``make model-check`` ran
  and passed in the record run.
- ``+test=long_swath`` is outside sign-off's bench and its gate-level runs.
