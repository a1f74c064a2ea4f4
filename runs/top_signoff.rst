Top on the routed partition views
=================================

The top was built on the partition's routed views (LEF abstract, Liberty per corner written
one corner a session without the port drivers) and taken to GDS. A first partial sign-off
run (commit 2cde3af) failed only in shift mode::

   fail setup/shift/SS: -1.7175 ns (at least 0), scan_in[19] to u_result_port.res_data[34]$_DFFE_PP_/SI
   fail output_setup/shift/SS: -1.3195 ns (at least 0), u_clip_fifo.g_entry[8].word[19]$_DFF_P_/QN to scan_out[19]

Cause and fix
-------------

The top's constraints gave every scan port a delay on ``core_clk`` and added ``fab_clk``
delays to chain 19. The path from ``scan_in[19]`` into the fabric chain was then also a
crossing from ``core_clk`` to ``fab_clk``, bounded at 952 ps, with 2 ns of input delay in
shift. Each scan port is now timed against its own chain's clock only; ``scan_en`` keeps
both (commit 939fef8).

Results
-------

A partial run (``--only placement,macros,grid,routing,electrical,slack,clocks,parasitics,
sdc,constrained,exceptions``) on the rebuilt top passed all eleven checks.

=========================  ==============  ==============
figure                     2cde3af         939fef8
=========================  ==============  ==============
setup, func (SS)           +28.5 ps        +21.4 ps
setup, shift (SS)          -1,718 ps       +525 ps
hold (FF)                  +8.4 ps         +9.6 ps
clock skew                 43.4 ps         24.9 ps
clock insertion (SS)       319 ps          322 ps
clock slew                 39.9 ps         32.3 ps
port skew                  25.2 ps         13.1 ps
routing violations         0               0
placed cells               47,072          47,669
=========================  ==============  ==============

At the last layout the partitions' clock pins arrive, with the partition's own insertion
delay, 21 to 22 ps before the top registers' mean at SS and 3 to 4 ps after it at FF. The
frame banks' clock pins arrive 12 to 25 ps after the mean at SS and 8 to 17 ps at FF. The clock trunks carry 3,551 um on
M6 and 4,460 um on M7, with 158 um on M2 to M5 for pin access; the leaves use M2 to M4 only.

Unchecked
---------

The checks not listed above (bench, gatesim, equiv, rtl, structure, crossings, power, ir,
drc, lvs, levels and the rest) were not run on the top. ``levels`` needs a passing whole run
of the partition, which it does not have (``match_signoff.rst``). Timing at the top rests on
the partition's Liberty views; flat timing across the hierarchy was not run here.

First whole run of the top
--------------------------

The first whole run of the top (layout 939fef8, RTL e93dc6a, configuration e13a2d4 with the
crossings listed) ended ``SIGNOFF FAIL`` with 26 checks passed::

   PASS  slack        36 of 36 items passed   (setup +21.4 ps at SS, hold +9.6 ps at FF)
   PASS  clocks       16 of 16 items passed   (skew 24.9 ps, insertion 322 ps, slew 32.3 ps)
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed     (164 of the die's 816 windows)
   ERROR power        0 of 1 items passed
         error run: macro.report: there is no file build/signoff/hrc_match/report.json
   ERROR ir           0 of 1 items passed     (same)
   ERROR levels       0 of 1 items passed     (same)
   SIGNOFF FAIL hrc_top (not signed off): 26 passed; failed: power, ir, levels

The three errors are of our own making. The configuration named the partition's report in
``build/signoff/hrc_match``, and a dry run of the new ``make signoff`` target started a real
partition run there, because its recipe was one shell line with ``$(MAKE)`` in it, which make
runs even under ``-n``. That run emptied the folder and was cut off, so the partition's
passing report was gone while the top read it. The same dry run also started a second top
run into this run's folder at 12:57, which emptied it once while this run went on. The
target now keeps every make call on a line of its own, and the configuration no longer
names the report (sign-off finds the partition's run beside the top's). The whole top run
has to be repeated on an undisturbed folder, after the partition's whole run is restored.

The first attempt of this run had failed ``crossings`` on 2,079 crossings that the
configuration did not list (FIFO pointers, reset handshake bits, ``clip_flush``, FIFO words
and the two reset pins). With the entries added, ``--only crossings`` passed before the run
was repeated.

Power, IR drop and levels
-------------------------

With the partition's whole run restored beside the top's folder, a run of the three checks
that the whole run could not judge (``--only power,ir,levels``, same layout) gave::

   PASS  power        (144.1 mW on the workload, four partitions included)
   PASS  levels       (the partition's SIGNOFF PASS on this GDS and RTL)
   FAIL  ir           drop/VDD: 5.8334 % (at most 2.5), 40.8 mV at u_band.g_bank[7].u_bank.u_macro (169.204, 215.772)
                      drop/VSS: 3.7863 % (at most 2.5), 26.5 mV at u_band.g_bank[1].u_bank.u_macro (169.204, 16.572)

The worst drop sits at the frame banks at the two ends of the spine, next to the die's
north and south edges. The M8/M9 mesh is uniform over the die, the wider straps over the
spine and the dense M7 drops that the plan asks for at the bank groups are not built, and
the assumed pads leave the edge strips without a feed point. Each bank is also counted at
2 mW on top of its Liberty power. These are the next changes to the top's grid.

Whole runs after the grid and clock changes
-------------------------------------------

The top was rebuilt with the dense M8/M9 mesh and the centred bump pattern (eac8b3e,
``top_ir.rst``), buffered partition clock pins (bc660b8) and ``scan_en`` timed against
``core_clk`` only (a506e74, ``top_flat.rst``). Its whole run on layout a506e74 gave SIGNOFF
PASS with 29 checks. The clock wire script then found two leaf clock buffers without loads
on that layout, left behind when a macro clock gate moved one level up the tree. The clock
tree stage now removes them (8244fab), and the whole run was repeated on that layout with
``--record``::

   PASS  slack        36 of 36 items passed   (setup +68.8 ps at SS, hold +9.7 ps at FF)
   PASS  clocks       16 of 16 items passed   (skew 33.3 ps, insertion 323 ps, slew 36.3 ps, port skew 17.8 ps)
   PASS  power        4 of 4 items passed     (143.6 mW on the workload, four partitions included)
   PASS  ir           2 of 2 items passed     (1.66% VDD, 1.52% VSS, at most 2.5)
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS hrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  =============  =============  =============  =============
figure                 939fef8        a506e74        8244fab        7c75828
=====================  =============  =============  =============  =============
verdict                FAIL (26)      PASS (29)      PASS (29)      PASS (29)
setup, func (SS)       +21.4 ps       +74.7 ps       +68.8 ps       +68.8 ps
hold (FF)              +9.6 ps        +9.3 ps        +9.7 ps        +9.7 ps
IR drop VDD / VSS      5.83% / 3.79%  1.66% / 1.52%  1.66% / 1.52%  1.66% / 1.52%
power                  144.1 mW       143.6 mW       143.6 mW       143.6 mW
placed cells           47,669         not read       47,008         47,008
=====================  =============  =============  =============  =============

The last layout, 7c75828, routes one clock trunk net again in the top's new ECO stage, so
that it stays on M6 and M7 (``reports/clock_wires.rst``). Its whole run, again with
``--record``, gave SIGNOFF PASS with the same 29 checks, a clock skew of 33.4 ps, an
insertion delay of 323 ps and a clock slew of 36.3 ps.

Antenna is not applicable, because ASAP7 has no antenna rules. The top's figures rest on the
partition's Liberty views and on typical-only macro views, so timing through the macros,
power and IR drop are estimates.

Balanced chains and root-only trunk spacing
-------------------------------------------

The layout of 08a9a17 joins the balanced scan chains (``top_scan.rst``), the clock tree's
double-spacing rule on the root nets only (``top_clock_route.rst``) and the outline as a
setting (``frozen_outline.rst``). The partition was laid out again and came out byte for
byte as before. Its whole run passed with 29 checks, the lock and the new outline goal
among them. The top's whole run failed two checks::

   FAIL  equiv        5 of 6 items passed
         fail macros: 16 of 1928 macro inputs differ from the synthesised netlist: u_match3/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed
         error registers: 134 of 9316 registers' next states are undecided, with differences elsewhere: ...
   SIGNOFF FAIL hrc_top (not signed off): 27 passed; failed: equiv, rtl

The stitcher now drives each partition scan input from the last flop of a segment of top
flops, where the RTL wires it to a top port. The comparison takes a partition's inputs as
compare points, and ``[[inserted]] ports`` names only the top's own ports (an entry
``u_match*/scan_in*`` there was refused as matching no port). The undecided registers came
only with those differences. With ``scan_en`` at 0, a partition reads its scan inputs into
nothing but its scan outputs, which the partition's own equivalence proof shows (it holds
``scan_en`` at 0 and leaves ``scan_out`` uncompared). The top's configuration therefore
holds ``u_match*/scan_in*`` at 0 along with ``scan_en`` (3b827e4), and a run of the three
checks that use the entry passed on the same layout::

   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0, u_match*/scan_in* = 0
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 95 of 29910 compare points rest on 20000 random cycles (u_mapper.slice_product_0[10], ...)

Every other check passed in the failing run, with these figures:

=====================  =============  =============
figure                 7c75828        08a9a17
=====================  =============  =============
setup, func (SS)       +68.8 ps       +50.9 ps
setup, shift (SS)      +547.1 ps      +551.9 ps
hold (FF)              +9.7 ps        +8.6 ps
clock skew             33.4 ps        38.6 ps
insertion (SS)         323 ps         317 ps
clock slew (TT)        36.3 ps        32.4 ps
port skew (SS)         17.8 ps        20.5 ps
IR drop VDD / VSS      1.66% / 1.52%  1.65% / 1.52%
power                  143.6 mW       143.7 mW
placed cells           47,008         47,260
=====================  =============  =============

The setup slack fell by 17.9 ps, on the same path as before (``scan_en`` into the clip
FIFO's scan enables under the one-period crossing bound), because the flops moved when the
incremental placement took the new chains in. The mutants check passed with one survivor at
the top, a core reset that no longer clears the row state of gather slot 3. A test of
twelve minimum core resets into a saturated gather was added to ``+test=core_reset``
(2585ce2), and it does not reach that mutant: within the 21-cycle minimum pulse the slot
finishes its window alone and is idle when the reset ends, so no port shows the
difference. The design review records this under R1.
