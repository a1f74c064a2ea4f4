================================
Gaultheria-HRC integration notes
================================

Gaultheria-HRC is delivered as one hard block, ``hrc_top``, of 330.048 x
232.512 um on ASAP7. It contains four hardened copies of ``hrc_match``,
eight frame banks and sixteen template macros. It has two clock domains, a
single supply pair, and pins on all four edges. Figures below come from the
release layouts unless a run is named with them.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 11 17 15 15 16

   * - clock
     - functional
     - scan shift
     - uncertainty
     - insertion SS
     - insertion TT
     - insertion FF
   * - ``core_clk``
     - 1.05 GHz (952 ps)
     - 100 MHz
     - 30 ps setup, 8 ps hold
     - 283 to 344 ps
     - 210 to 260 ps
     - 166 to 212 ps
   * - ``fab_clk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - 75 ps
     - 211 to 233 ps
     - 158 to 176 ps
     - 128 to 143 ps

The insertion delay is the range from the clock pin to the block's registers
that the block's timing view of each corner gives (its ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs, rising edge, at the table's smallest input
transition). The two clocks have no phase relation, and all crossings between
them are inside the block. Both clocks must run whenever either reset is
asserted, because the clock-domain crossing FIFOs reset by a handshake between
the two sides. Outside reset either clock may pause and resume without loss.
The function holds at any ratio of the two clocks up to their rated
frequencies. The reset pulse and handshake times are given for the rated
clocks.

The chip's clock tree should deliver the block's ``core_clk`` and ``fab_clk``
pins early by the block's insertion delay, which its timing view gives at each
corner. The block treats its partitions in the same way. The port budgets
below are measured against the mean clock arrival at the port registers.

Port budgets
------------

The budgets are the delays outside the block, against the clock named, in
each mode. The constraints assume ports driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - ports
     - direction
     - clock
     - ``func``
     - ``shift``
   * - ``pix_valid``, ``pix_sof``, ``pix_data[63:0]``
     - in
     - ``core_clk``
     - 380 ps
     - 380 ps
   * - ``clip_valid``, ``clip_data[63:0]``, ``clip_flush``, ``res_ready``
     - in
     - ``fab_clk``
     - 1.25 ns
     - 1.25 ns
   * - ``clip_ready``, ``res_valid``, ``res_data[63:0]``
     - out
     - ``fab_clk``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     - ``core_clk``
     - 190 ps
     - 2.0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - in, out
     - ``fab_clk``
     - 190 ps
     - 2.0 ns
   * - ``scan_en``
     - in
     - ``core_clk``
     - 190 ps
     - held at 1
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - own clock
     - asynchronous
     - asynchronous

The pixel port's front end must launch from registers next to the west edge.
``res_ready`` goes to the load enable of the output register without a port
register, so the host must launch it from a flop within its budget. The scan
ports keep a fifth of the functional core period in ``func``, and in
``shift`` the budget is a fifth of the 10 ns shift period.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - pin
     - domain
     - minimum low pulse
     - inside the block
   * - ``core_rst_n``
     - ``core_clk``
     - 20 ns (21 cycles)
     - two-flop synchronizer, synchronous reset, not stretched
   * - ``fab_rst_n``
     - ``fab_clk``
     - 20 ns (8 cycles)
     - two-flop synchronizer, synchronous reset, not stretched

Both pins are active low and may be asserted and released at any time
relative to their clocks. A shorter pulse is outside the specification. The
fabric side learns of a core reset only through the FIFO handshake, and a
pulse of this length lets it hold ``clip_ready`` and ``res_valid`` low before
the pin rises. Each reset may be used alone. What each one clears, and what
the ports show around it, is in the interface specification.

At power-up both resets are held low for at least the minimum pulse, with
both clocks running. They may be released in either order. The host then
waits for ``clip_ready`` and loads the configuration registers and the
template library before it sends clips. After a scan shift both resets are
applied again and the templates reloaded, because the template macros'
contents are undefined after a shift.

Release 1.4 adds one configuration register, ``match_disable`` at address
0x07, whose bit k takes ``u_match`` k out of service. It is zero after a
core reset, so a host that never writes it sees release 1.3. The interface
specification gives its rules under Partitions out of service, with an
example.


Result format
=============

Release 1.2 adds the index of the partition that scored a window to its
result: bits 44:43 of a MATCHED or FLAT result give 0 for ``u_match0`` to 3
for ``u_match3``, and they are zero in OUT_OF_RANGE and LATE results. Bits
42:32 stay zero, and nothing else at the ports changes, so a host that ignores
bits 44:32 sees release 1.1. The four partitions hold equal copies of the
template library that the block never reads back. A host can keep scores per
partition and class, and a copy whose scores stand apart from the other three
is likely to hold a flipped bit. Loading the template library again rewrites
all four copies. From release 1.4 the host can take that partition out of
service through the ``match_disable`` register given under Resets, reload
the library while the other three go on scoring, and then put it back.

In release 1.3 bits 63 and 42:32 of ``res_data`` come from one tie cell
through their output buffers instead of from flops. Every value at the
ports is the same as in release 1.2.


Scan
====

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``,
numbered as in the interface specification, each within one clock domain.
``scan_en`` is a static mode pin. It must be low in functional operation. When
high it selects shift, enables all clock gates and holds the macro enables
off. A shift therefore cannot write the template macros or the frame banks.
The constraints time ``scan_en`` outside shift as a slow input with 190 ps of
input delay against ``core_clk``. Its setup into the ``fab_clk`` registers is
bounded by one core period, and its hold into them is checked against
``fab_clk`` with a minimum input delay of 0. The chip's test controller must
meet that or hold ``scan_en`` steady around every capture edge.

Chains 0 to 15 start with a segment of top flops and go on through a partition
chain. Chains 16 to 18 hold top flops only. Each flop inverts, so a chain with
an odd number of flops gives out the complement of what was shifted in. The
lengths below are those of the present layouts, spare flops included (52 at
the top on chains 0 to 18, 12 on chain 19, and 30 in each partition). Since
release 1.1 the flops of each top chain follow the clock tree rather than
their placement, so the order of a chain must be taken from the delivered
netlist.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 30 12 22

   * - chain
     - clock
     - top flops
     - then
     - length
     - ``scan_out`` inverted
   * - 0
     - ``core_clk``
     - 312
     - ``u_match0`` chain 0 (662)
     - 974
     - no
   * - 1
     - ``core_clk``
     - 312
     - ``u_match0`` chain 1 (663)
     - 975
     - yes
   * - 2
     - ``core_clk``
     - 312
     - ``u_match0`` chain 2 (663)
     - 975
     - yes
   * - 3
     - ``core_clk``
     - 312
     - ``u_match0`` chain 3 (663)
     - 975
     - yes
   * - 4
     - ``core_clk``
     - 312
     - ``u_match1`` chain 0 (662)
     - 974
     - no
   * - 5
     - ``core_clk``
     - 312
     - ``u_match1`` chain 1 (663)
     - 975
     - yes
   * - 6
     - ``core_clk``
     - 312
     - ``u_match1`` chain 2 (663)
     - 975
     - yes
   * - 7
     - ``core_clk``
     - 312
     - ``u_match1`` chain 3 (663)
     - 975
     - yes
   * - 8
     - ``core_clk``
     - 312
     - ``u_match2`` chain 0 (662)
     - 974
     - no
   * - 9
     - ``core_clk``
     - 313
     - ``u_match2`` chain 1 (663)
     - 976
     - no
   * - 10
     - ``core_clk``
     - 312
     - ``u_match2`` chain 2 (663)
     - 975
     - yes
   * - 11
     - ``core_clk``
     - 312
     - ``u_match2`` chain 3 (663)
     - 975
     - yes
   * - 12
     - ``core_clk``
     - 312
     - ``u_match3`` chain 0 (662)
     - 974
     - no
   * - 13
     - ``core_clk``
     - 312
     - ``u_match3`` chain 1 (663)
     - 975
     - yes
   * - 14
     - ``core_clk``
     - 312
     - ``u_match3`` chain 2 (663)
     - 975
     - yes
   * - 15
     - ``core_clk``
     - 312
     - ``u_match3`` chain 3 (663)
     - 975
     - yes
   * - 16
     - ``core_clk``
     - 979
     - none
     - 979
     - yes
   * - 17
     - ``core_clk``
     - 979
     - none
     - 979
     - yes
   * - 18
     - ``core_clk``
     - 980
     - none
     - 980
     - no
   * - 19
     - ``fab_clk``
     - 1,224
     - none
     - 1,224
     - no

A pattern takes 1,224 shift cycles, set by chain 19, and one capture cycle.


Pin sides
=========

All pins are at one-track spacing on the layers below. The east and west pins
sit in the mouth of the 7.872 um channel between the northern and southern
partitions, centred 116.256 um above the south edge. The north and south pins
sit at the ends of the spine, which runs from 133.056 to 196.992 um from the
west edge.

.. list-table::
   :header-rows: 1
   :widths: 10 66 12 12

   * - edge
     - pins
     - layers
     - count
   * - west
     - ``pix_valid``, ``pix_sof``, ``pix_data[63:0]``
     - M4, M6
     - 66
   * - east
     - ``clip_valid``, ``clip_ready``, ``clip_data[63:0]``, ``clip_flush``,
       ``res_valid``, ``res_ready``, ``res_data[63:0]``, ``fab_clk``,
       ``fab_rst_n``
     - M4, M6
     - 135
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[19:0]``
     - M5, M7
     - 23
   * - north
     - ``scan_out[19:0]``
     - M5, M7
     - 20

The supply pins are the M9 straps of the top's mesh. The floorplan check in
the flow verifies that each pin is on its edge and on track.


Partition clock latency
=======================

Inside the block, each partition clock pin is fed early by the insertion
delay of that partition, as the plan describes under Clocking. The
partition's timing views give its own insertion delay as 147 to 193 ps at SS,
112 to 146 ps at TT and 92 to 120 ps at FF. Nothing outside the block depends
on this. A chip flow that times the block hierarchically must use the
partition's timing views with their insertion delay, and must not treat the
partition clock pins as balanced sinks.


Power and IR drop
=================

The block has one supply pair, VDD and VSS, at 0.7 V typical (0.63 V at the
slow corner). The top's M8/M9 mesh covers the whole die, and its M9 straps are
the supply pins. The partitions have a grid up to M6 and are fed from the mesh
of the top.

The static IR drop limit is 3% per rail from the bumps to the cells. Because
the drops of the two levels add, it is split between them, and sign-off judges
each level against its share at the typical corner, on the workload's
activity.

.. list-table::
   :header-rows: 1
   :widths: 22 16 31 31

   * - level
     - share
     - VDD drop
     - VSS drop
   * - ``hrc_top``
     - 2.5%
     - 1.65% (11.6 mV, at frame bank 7)
     - 1.52% (10.6 mV, at frame bank 7)
   * - ``hrc_match``
     - 0.5%
     - 0.19%
     - 0.18%

The top's drop is judged from feed points at assumed bump sites:

* one VDD and one VSS bump in every 50 x 50 um square of the die, staggered
  so that the VSS bumps sit 25 um from the VDD bumps in x and in y,
* the pattern centred on the die, with the lower left VDD bump at
  (27.524, 16.256) um,
* each bump a 16 um square pad on the top's M9 straps,
* a feed point on every M9 strap of the pad's net under each pad.

This gives 30 VDD and 24 VSS bumps over the block (80 and 68 feed points). The
chip's bump map must give at least this density over the block, or the IR
figures no longer hold. Drop in the package and the bumps themselves is
outside this budget.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - power on the workload, TT
     - figure
     - counted as
   * - whole block
     - 143.4 mW
     - the top's cells, the banks and the four partitions
   * - each partition
     - 24.3 mW
     - its cells and its four template macros
   * - macros alone, whole block
     - 129.7 mW
     - Liberty plus 2.9 mW per template macro and 2 mW per frame bank

The macros dominate because the power analysis adds the specification's
estimate to what Liberty gives each macro, which errs high.


Hand-off views
==============

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff/hrc_top/`` and ``build/handoff/hrc_match/``. Each level's views
are first made in its own ``build/LEVEL/views/`` folder, where the top's flow
reads the partition's abstract and Liberty, and are copied from there. In
release 1.4 the top's files came from the top after the partition disable ECO.
From release 1.5 that register is in the RTL, and both levels come from their
own layouts again. The
manifest ``build/handoff/MANIFEST`` names the commit that the files were built
from and whether the work tree was clean, and gives each file's sha256 as
``sha256sum`` writes it. ``grep -v '^#' MANIFEST | sha256sum -c`` in that
folder checks a delivery. None of these files is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 10 33 33

   * - file
     - level
     - contents
     - how it is made
   * - ``LEVEL.gds``
     - both
     - The layout. The top's contains the partition's GDS in each of its
       four copies.
     - KLayout streams the final DEF with the kit's standard cell GDS
       (``flow/gds.py``).
   * - ``LEVEL.lef``
     - both
     - Abstract with every layer in use blocked over the die. The partition
       allows ``SYMMETRY X Y`` for the top's mirrored copies, and the top
       allows none. The top's supply pins are its M9 straps.
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - both
     - Timing model of the functional mode at one corner, with the clock
       insertion delay.
     - ``write_timing_model`` in a session that holds that corner's Liberty
       alone, on the final database and SPEF, from the constraints read
       without port drivers (``PORT_DRIVERS=0``).
   * - ``LEVEL_func_SS.sdc`` to ``LEVEL_shift_FF.sdc``
     - both
     - The constraints of one mode at one corner as sign-off reads them, six
       files a level. The reference pins of the port budgets and the corner's
       derates are resolved, and the port drivers are kept.
     - ``write_sdc`` after ``constraints/LEVEL.sdc`` is read with
       ``SIGNOFF_MODE`` and the corner set, on the final database and SPEF.
   * - ``LEVEL.v``
     - both
     - Netlist of the final layout. The top's has the four partitions as
       instances of ``hrc_match``.
     - Copy of ``build/LEVEL/final/LEVEL.v``.
   * - ``LEVEL.spef``
     - both
     - Parasitics of the final layout. The top's covers its own nets only.
     - Copy of ``build/LEVEL/final/LEVEL.spef``, extracted from the final
       DEF by OpenRCX with the kit's ``rcx_patterns.rules``.

ASAP7 as installed here has one set of extraction rules and no extraction
corners, so each level has one SPEF, and it serves every timing corner. From
release 1.3 the SPEF comes from the extractor that sign-off runs (OpenRCX), on
the final DEF with the kit's ``rcx_patterns.rules`` and the via resistances of
its RC settings (``make rcx-LEVEL``). The timing models, the model check, the
reports and flat timing read that same file. Up to release 1.2 the SPEF and
the views came from the place-and-route tool's own extraction, which gives
the same wires about 9% more capacitance.

The kit has no layout for the template macro ``fakeram_256x128`` or the frame
bank ``fakeregfile_128x64``, only their LEF, Liberty and models. Their 16 and
8 instances in the top's GDS (and the 4 in the partition's) are therefore
empty cells of those names, and the chip's GDS must supply them. Their views
have only a typical corner, so the timing and power figures that rest on them
are estimates.

Reading the timing models
-------------------------

The setup and hold arcs are the block's own checks with its derates (at SS
1.1235 late on cells with aging, 1.05 late on nets and 0.95 early). Clock
uncertainty is not in them, so the chip adds its own. The clock-to-output arcs
are nominal delays, early and late, without derates, so the chip must derate
them as the top's sign-off does with the partition's views. Their load axis
counts the output pin's own capacitance in the view as well as the external
load. At SS, sign-off's derated arrival at a top output is up to 91.2 ps later
(max) and 37.4 ps earlier (min) than the view gives.

The models do not carry the exceptions between the clocks or the bounds on the
reset pins. The top's view therefore has setup arcs from ``scan_en`` to
``fab_clk``, where the constraints bound the crossing by one core period, and
plain setup arcs on ``core_rst_n`` and ``fab_rst_n``, which the constraints
bound by one period of their clock ignoring latency. The chip's constraints
must repeat these exceptions:

* setup between ``core_clk`` and ``fab_clk`` in either direction at most one
  core period (952 ps), ignoring clock latency, and no hold check on those
  paths,
* a second input delay on ``scan_en`` outside shift, minimum 0 against
  ``fab_clk`` with ``-add_delay``, so that its hold into the ``fab_clk`` flops
  and the clip FIFO entry gates is checked as the view's hold arcs give it,
* ``core_rst_n`` and ``fab_rst_n`` at most one period of their own clock,
  ignoring latency, and no hold check.

``make model-check`` times each routed level at SS and FF with its SPEF (the
top with the partitions by their Liberty), as each arc is defined above, and
compares every port's arcs with the level's view of that corner. It fails on a
difference beyond 2 ps or 2% of the layout's value, whichever is larger, and
lists the arcs that the constraints time otherwise. ``make model-check-case``
edits one setup arc in a copy of the top's SS view and passes only when the
check rejects it. On the release 1.3 layouts it gave:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 32 34

   * - level
     - corner
     - arcs
     - largest difference
     - derated clock-to-output against the view
   * - ``hrc_top``
     - SS
     - 460
     - 1.35 ps (``scan_out[16]``, late)
     - up to 91.2 ps later, 37.4 ps earlier
   * - ``hrc_top``
     - FF
     - 460
     - 0.65 ps (``res_data[0]``, early)
     - up to 20.4 ps later, 19.8 ps earlier
   * - ``hrc_match``
     - SS
     - 458
     - 0.50 ps (``score_data[0]``, early)
     - up to 41.4 ps later, 17.0 ps earlier
   * - ``hrc_match``
     - FF
     - 458
     - 0.26 ps (``score_data[0]``, early)
     - up to 10.4 ps later, 10.0 ps earlier

The top's view has 24 arcs fewer than in release 1.2, because the twelve
constant bits of ``res_data`` now come from a tie cell and have no clock arcs.
On release 1.2 the largest difference was 2.19 ps on the top's ``clip_valid``
setup arc at SS, whose cause was not looked into. The typical views are
written the same way and are not checked against the layouts, nor are the
clock tree and pulse width arcs.

Two reports come with the views but are made by ``make reports``. One gives
the setup slack of each mode with and without the aging derate. The other
gives the clock wire length by layer and shows that trunk wire lies only on
its assigned layers, apart from pin access.


Estimates
=========

The frame banks and template macros have typical-only views, so every figure
that rests on them is an estimate:

* setup and hold on paths into and out of the macros, at every corner, and
  the derates applied to them,
* the clock arrival at the macros' clock pins,
* workload power and the static IR drop, which also rest on the macro power
  estimates above,
* the partition's timing views, which carry its template macros' paths.


Spare cells
===========

From release 1.5 both levels hold spare cells for a later metal-only fix. They
sit in clusters of 29 cells (3.51 um2), each with its own tie cells:

* two ``SDFHx2`` scan flops,
* ``NAND2x1``, ``NOR2x1``, ``OR2x2``, ``OAI22x1``, ``INVx1`` and ``INVx8``, two of each,
* ``NAND3x1``, ``AND2x4``, ``AND3x1``, ``OR3x1``, ``OR4x1``, ``AOI22x1``,
  ``AO21x2``, ``XOR2x1`` and ``BUFx6f``, one of each,
* ``HB1xp67`` and ``HB4xp67`` delay cells, two of each (RVT at the top, LVT in
  the partition),
* ``TIEHIx1`` and ``TIELOx1``.

The partition has 15 clusters, on a 20 um grid over its match control,
normalizer and class queue and a 34 um grid elsewhere. The top has 32, on a
20 um grid over the spine, where the decoder, the issue stage, the merge, the
result port and the two FIFOs sit, and a 60 um grid over the channel mouths. ``make spare-report``
lists every cluster with its place and contents (``build/reports/spares/``), and
the spare instances are named ``spare_K_N`` for cluster K, with tie cells
``spare_K_tiehi`` and ``spare_K_tielo`` and tie nets ``spare_K_hi`` and
``spare_K_lo``.

Every gate input is on a tie net and every gate output is open. Gates, tie
cells and tie nets are dont-touch, and every spare is placed FIRM. A spare
flop has D on the low tie net, SE on ``scan_en`` and its clock pin on an ungated
leaf of its clock, and it is a link of a scan chain. Every cluster at the top has
a ``core_clk`` flop, and the 12 beside the fabric logic have a ``fab_clk`` flop
as their second. The spares hold no state that
anything reads, and no reset reaches them.

A metal-only fix uses them as follows:

#. Pick the clusters nearest to the logic that changes. The spare report's
   replay shows that the fixes of releases 1.2 and 1.4 find every cell that
   they used within 20 um of where those fixes placed them.
#. Clear dont-touch on the cells and tie nets to be used. Move a gate's inputs
   from its tie net to the signals, and give its output a new net.
#. For a new state bit, move a spare flop's D from its tie net to the new
   next-state logic. Its clock, SE and scan links stay as they are, so the
   clock tree and the chains are unchanged.
#. Pad new paths that miss hold at FF with the cluster's delay cells.
#. Route only the changed nets, and check with sign-off's ``[frozen]`` kind
   ``base_layers`` that every cell and the fill stayed in place, listing the
   used spares under ``except`` if the check asks for it.

The scan chains keep their lengths in a metal-only fix. Chain lengths in
release 1.5 include the spare flops (see Scan).


Open items
==========

Nothing is open at sign-off. The points that chip integration should know:

* The GDS holds empty cells for the template macros and the frame banks,
  because the kit has no layout for them.
* The timing views' clock-to-output arcs carry no derates, and the views
  leave out the exceptions between the clocks and the bounds on the reset
  pins, which the chip's constraints must repeat.
* The fabric chain (1,224 flops) sets the shift cycles of a pattern. The
  core chains are balanced, and a chain may not cross a clock domain.

