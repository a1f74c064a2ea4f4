Partition disable ECO on the routed release 1.3 top
===================================================

Release 1.4 adds the configuration register ``match_disable`` at address 0x07, whose bit k
takes ``u_match`` k out of service (``doc/interface.rst``, Partitions out of service). It is
a functional ECO on the routed release 1.3 top. The RTL, bench and scripts of release 1.3
stay as they are, so ``make`` rebuilds the 1.3 top as the ECO's start. The RTL and bench
changes are the patches ``eco/partition_disable_rtl.patch`` and
``eco/partition_disable_bench.patch``, which ``make eco-src`` applies to a copy in
``build/hrc_top_eco/src``. The partition does not change.

The RTL change is small. The decoder holds the four-bit register, loaded through a data
enable on the free core clock on a CONFIG write to 0x07 whose data[3:0] is not all ones, and
cleared by the core reset. The issue stage ANDs each slot's free term with the inverse of its
bit.

Stages
------

``eco.mk`` runs three stages on ``build/hrc_top/final/hrc_top.odb``, each saving its
database, and then the GDS, the final SPEF by sign-off's extractor and the views.

#. ``scripts/eco_points.py`` finds the nets that the edit taps in the routed 1.3 netlist by
   their logic function, computed from the Liberty functions of the cells, since gate and
   net names of a synthesized netlist carry no meaning. For each slot it finds the one net
   that starts the free term (``~busy & credit`` or its inverse) over the slot's busy flop
   and its queue's reserve counter. It also finds the net that carries a CONFIG write to
   addresses 0x00 to 0x3F, with the record, opcode and drain conditions, in the enable cone
   of the ``swath_lines`` register's clock gate, and both polarities of the decoder's reset.
   Each point must be unique, or the script stops.
#. The edit stage (``flow/disable_edit.tcl``) checks by query that the leaf net of the
   record register's bit 52 reaches the clock port through buffers and inverters only, and
   stops on a clock gate. It removes the fill, adds 24 cells and their nets, puts each cell
   into the nearest free site beside the cells whose nets it taps, stitches the scan chain,
   checks that no existing cell moved or changed, and routes the touched nets incrementally
   (global routes, then detailed routing of the nets whose wires were destroyed).
#. The hold stage (``flow/disable_hold.tcl``) reads sign-off's extraction of the edited DEF.
   It stops if an endpoint of the release 1.3 logic falls under the 2 ps aim, and pads only
   pins that the ECO drives, each with a delay cell in a free site and no other cell moved.
   On this top no endpoint fell under the aim, so it added no cell.
#. The final stage of the flow fills the rows again and writes the final files.

The whole ECO, from the routed 1.3 top to the final files, takes about ten minutes.

Cells added
-----------

===========================================  ===============================================
cells                                        where (um)
===========================================  ===============================================
4 ``SDFHx2`` flops, 4 ``OAI22x1`` next-state  x 175.5 to 179.1, y 25.4 to 43.7, beside record
gates, ``NAND2x1`` and ``OR2x2`` load and     bits 51 and 52 at (175.9, 29.4) and
hold selects, ``NOR2x1`` for address bits 52  (175.8, 28.6), with record data bits 0 to 3
and 54, ``OR4x1`` for data[3:0] not all       at y 21 to 33
ones, ``AND3x1`` write enable, 3 ``INVx8``
and a ``BUFx6f`` driving the bits to the
slot choice
``NAND3x1`` and ``NOR2x1`` for address bits   x 168.8 to 176.6, y 96.9 to 99.9, beside record
53 and 55 to 57, ``AND2x4`` with the          bits 53 and 55 to 57 and the configuration
configuration write net                       write gate at (172.5, 99.9)
3 ``OR2x2`` and an ``AND2x2`` on the four     x 165.9 to 168.9, y 157.7 to 162.0, beside the
free terms                                    free-term gates of the four slots
===========================================  ===============================================

The next state of each flop is ``(load & data) | (keep & held)``, which an OAI22 gives from
the inverted outputs of the record register and of the flop itself, so the register needs
no inverters. The slot choice lies about 120 um from the register and the upper address
bits about 70 um, so those parts are formed beside their inputs and strong drivers carry
them over.

Scan and clock
--------------

The four flops are clocked from ``clknet_leaf_108_core_clk``, the leaf of record bits 51 and
52, nine buffers below ``core_clk`` with no clock gate on the way, which gains four sinks.
They are stitched into chain 16 between record bits 51 and 52, two flops of the
same leaf, so the links add no skew: bit 51's output, which fed bit 52's scan input directly,
now feeds the first new flop, and the last new flop drives bit 52's scan input. Chain 16 grows from 970 to
974 flops, within its plan of 1,000, and the stage writes the chain table with that length
(``build/hrc_top_eco/edit/scan_chains.rpt``). ``make scan-shift`` passes on the ECO top with
all 20 chains, chain 16 at 974 flops.

Timing of the new nets
----------------------

On the router's extraction after the edit (``build/hrc_top_eco/edit/new_paths.rpt``), the
paths from the new flops meet setup at SS by +97.1 ps or more (into the merge's reserve
counter and the issue queue count) and the paths into them by +281 ps. Hold at FF is +20.4
ps or more on the new flops' D pins and +22.6 ps on the scan links. Sign-off times the ECO
top at +29.3 ps of setup and +3.94 ps of hold, against +29.4 and +3.94 ps on release 1.3.

Frozen check and figures
------------------------

Sign-off's frozen check compares the final DEF with the rebuilt release 1.3 DEF and keeps
ports, pins, pin order, outline, placement and clock tree, the four new flops excepted as
clock sinks. The fill is not counted. On the development build (dfca004's flow):

==========================  ===========  ===========
figure                      release 1.3  ECO top
==========================  ===========  ===========
cells added                              24
cells removed, resized                   0, 0
cells moved                              0
nets routed again                        49
placed cells                38,919       38,943
cell area (um2)             6,670.39     6,674.27
power (mW)                  143.042      143.052
setup slack (ps)            +29.4        +29.3
hold slack (ps)             +3.94        +3.94
flops at the top            9,084        9,088
==========================  ===========  ===========

The release figures are in ``runs/release_1_4.rst``.

Close pictures, drawn by ``make image-hrc_top_eco``, with the new cells' nets selected: the
register beside the decoder's record register (``hrc_top_eco_disable_register.png``) and the
gates at the slot choice (``hrc_top_eco_disable_slots.png``). The selection colours barely
show against the other cells at this scale.

.. image:: hrc_top_eco_disable_register.png
.. image:: hrc_top_eco_disable_slots.png

Runs that failed
----------------

The first edit used the record register's ``SDFHx1`` flops and placed the inverters of the
slot choice beside the slots. Each flop then drove 25 fF of wire to the slot choice, with a
slew of 317 ps and 212 ps of clock-to-output, and the worst new path had +12 ps. The enable
gate near the configuration write net drove 70 um to the register at 171 ps of slew, and a
NOR3 beside bit 52 took a 67 um branch from bit 53's flop at 199 ps. The next edits put a
driver beside each flop, formed the upper address decode beside its bits with a strong gate,
and tapped each record bit from the copy behind its buffers nearest the new gate. With
``INVx8`` drivers the ``SDFHx1`` outputs still reached 123 ps, so the flops became
``SDFHx2``. The fourth edit left no slew or capacitance violation.

``make eco-disable-case`` raised the hold stage's aim to 10 ps and the stage passed. The
stage had scaled the aim to seconds while the timer works in picoseconds, so it had judged
only negative slack. With the units mended, the case stops on 911 endpoints of the release
1.3 logic, and the stage at the 2 ps aim finds none.

The first CI run with the ECO step (1aa5d48) ran only the lock check of the ECO
configuration and passed: the list of checks had commas that split the step's arguments in
make. The list is now a variable, as for the other steps.

Sign-off's bench takes twelve runs, and release 1.3's bench already has twelve. The ECO's
bench (``eco/design.json``) therefore runs eleven of them and ``+test=partition_disable``,
which holds every new sequence. ``+test=mixed +seed=2`` is left out there. It runs on the
patched RTL in ``make eco-bench``, and reaches the netlists only through sign-off's proof
that they equal the patched RTL, not by gate-level simulation.

Not checked
-----------

- Throughput with three partitions out of service was not run.
- A ``match_disable`` write in flight during a fabric reset (finding E3) has no run.
- The selection in the close pictures does not stand out, so they show the area rather than
  the nets.
- The hand mutant ``core_reset_kept`` is caught in the simulator by an RTL assertion of the
  gather on the unknown register value, and not by the port check.
