=============================
Gaultheria-HRC design review
=============================

The plan was reviewed before design work by reviewers who had no part in it and saw only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets.
Findings O1 to O7 concern ordinary operation, R1 to R8 limits, errors and mode changes, and B1
to B7 the budgets. A second review of the plan added cases S1 to S5. Each finding led to the
fix shown, which the plan and the interface specification now contain. P1 is the reason for the
one functional change after release 1.1, made by an ECO in release 1.2. N1 comes from the
synthesized netlists and is fixed in release 1.3. D1 to D5 come from the review of the plan for
release 1.4's partition disable register before it was filed, and E1 to E6 from a reviewer who
had no part in that change and worked cases through its plan. V1 to V5 come from the review of
the plan for release 1.5's spare cells (numbered S1 to S5 there), and W1 to W9 from a reviewer
who worked mode changes, scan shift, resets, a later metal-only fix, the area and the result
port region through that plan and its scripts before the layout. F1 and F2 are faults of the
design found after the release 1.5 layout, one in the RTL and one in the top's constraints. The
last column names the testbench runs and checks that cover it, as listed at the end. Where they
cover a case only in part, the entry says what is left out.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Whether a clip sent near a swath change is served depends on timing
       the host cannot see, and a clip past the last line does not return and
       blocks all later records.
     - serious
     - Swath number in each clip, the previous swath served while its full
       lines are in the band, a FLUSH record and the ``clip_flush`` port.
     - ``+test=swath``, ``+test=flush``, ``+test=mixed``
   * - O2
     - With ``res_ready`` registered, the block sees a taken result a cycle
       late and either offers it twice or drops ``res_valid`` every other
       cycle.
     - serious
     - ``res_ready`` drives the output register's load enable directly, as
       the one unregistered input.
     - ``+test=backpressure``
   * - O3
     - Window n is classified about 26 cycles after its last grant, when
       window n+1's descriptor has already replaced its class and
       thresholds.
     - serious
     - The descriptor comes with row 0's ``win_ahead_valid`` and waits in a
       queue in the partition (four entries since S3).
     - ``+test=config``
   * - O4
     - With 16 fractional bits a scale of 0.1 drifts 61 lines over 10 mm,
       and a 50 urad rotation rounds to zero.
     - serious
     - 32-bit coefficients with 28 fractional bits, offsets with 8, rounding
       to nearest, one pipelined multiplier for all four products.
     - ``+test=config``, ``+test=limits``
   * - O5
     - Regular hotspot arrays at 48, 68 and 128 pixel pitch need 7.08 to
       7.37 cycles per window with plain round robin.
     - serious
     - Each bank grants older rows before younger ones, then round robin
       among slots.
     - In part. ``+test=workload`` reads 6.21 cycles per window in the
       sign-off bench run on RTL e93dc6a, which the goals check holds to 7.0,
       and 6.23, 6.35 and 6.01 on the arrays at 48, 68 and 128 pixels. Only
       the overall figure is judged. Arrays at the 7.08 cycles of this case
       would still leave it near 6.8 by the weighted mean of the phases, so
       the per-pitch figures must be read in the log.
   * - O6
     - Raw pixels read as int8 turn 200 into -56.
     - minor
     - Bit 7 is inverted before the multipliers, which is exact because the
       templates sum to zero.
     - ``+test=config``, ``+test=workload``
   * - O7
     - The kit model of the frame bank has one address port, and a read and
       a write in the same cycle cannot be simulated with it.
     - minor
     - A project model with the two ports of the LEF.
     - every bench run, sign-off gate-level
       simulation, the reset check and the
       scan shift simulation
   * - R1
     - A core reset alone clears the FIFO pointers in the core while the
       fabric side keeps its pointers. Old records are read again and stale
       results come out.
     - serious
     - Each FIFO resets as a whole by handshake, with both clocks running.
     - ``+test=core_reset``,
       ``+test=fabric_reset``. The reset
       check adds only the resets of
       power-up, in four-state simulation.
       The core resets into a saturated
       gather caught window slot 3 busy at
       every row from 0 to 15, and all four
       slots busy at ten of twelve points
       (seen with a probe in a copy of RTL
       e93dc6a, outside the bench). The
       mutants check keeps survivor 91, slot
       3's row state left out of the reset.
       No bench run can kill it, because
       with the other slots cleared the slot
       gets every bank and ends its window
       within 17 cycles, before a 21-cycle
       pulse ends. Applied by hand to slot 3
       alone, it passed all eleven runs with
       logs equal to those of the clean RTL.
       A 10-cycle pulse would show it, but
       already fails on the clean RTL, as a
       pulse under the minimum may.
   * - R2
     - A template header decoded before a fabric reset takes the next
       clips' bits as template data, and two fabric resets wrap a one-bit
       epoch so an old result escapes under a reused tag.
     - serious
     - Each record carries its opcode, a row is written only when complete,
       any reset drops a partial packet, and a fabric reset marks all clips
       in the core discarded.
     - ``+test=fabric_reset``. No run has a core reset inside a template
       packet, so that half of the partial-packet rule is not covered.
   * - R3
     - A clip held back by backpressure across a ``pix_sof`` is matched
       against the next swath's pixels with normal status.
     - serious
     - A swath number in each clip, compared with the writer's swath
       count (16 bits since S1).
     - ``+test=swath``
   * - R4
     - Row -3 reads lines of two swaths with normal status, and a row beyond
       the swath waits forever and blocks the stream.
     - serious
     - The ``swath_lines`` register and a full-width check
       ``0 <= row <= swath_lines - 16``.
     - ``+test=limits``
   * - R5
     - A ``pix_sof`` offered in the first cycle after a core reset is
       captured while the writer is still in reset, and the whole swath is
       ignored.
     - serious
     - The pixel path is delayed to match the reset synchronizer, and that
       word is written.
     - ``+test=core_reset``, which offers
       ``pix_sof`` in the first cycle after
       each of its 19 pulses,
       ``+test=short_reset``
   * - R6
     - Scan shift toggles the macro enable flops and writes random words
       into the template macros.
     - minor
     - Macro enables held low while ``scan_en`` is high. Templates are
       undefined after a shift until loaded again.
     - Scan shift simulation
       (``make scan-shift``), which watches the
       48 enable pins of the 16 template
       macros and eight frame banks through a
       whole shift, and its case with the
       second partition's ``scan_en`` tied
       low. Both passed in ``make signoff``
       from cbaff6b
       (``runs/make_signoff.rst``). The check
       runs on the placed netlists, so
       the buffers of the clock tree and the
       later repair are not in it. That the
       templates must be loaded again after a
       shift is a rule for the host and is not
       checked.
   * - R7
     - A one-cycle reset reaches the top and the partitions in different
       cycles, and the merge loses its pairing with the partitions.
     - minor
     - The pin must stay low for at least 20 ns (21 core cycles). The registered reset
       in the partition then overlaps the reset of the top. The first fix
       stretched the reset inside, which S5 replaced.
     - ``+test=short_reset``,
       ``+test=core_reset``, whose twelve
       minimum pulses into a saturated
       gather fall with three or four window
       slots busy and are each followed by
       32 windows checked
       against the model and served at no
       more than 7.0 core cycles per window
       (5.84 to 6.22 on RTL e93dc6a).
   * - R8
     - A score of 1.0 wraps to -0.9998 in Q1.15 and fails all thresholds.
     - minor
     - Guard bits and saturation before the compare.
     - ``+test=limits``
   * - B1
     - At about 1.5 W/mm2, single feed points at 50 um bumps give 2.7% at
       the top and leave nothing for the partition, and the spine with the
       banks reaches 4 to 7 W/mm2.
     - serious
     - Split of 0.5% partition and 2.5% top, bumps modeled as 16 um pads,
       a mesh over the whole die with 1.9 um M8 and M9 straps of each net
       every 5.8 um, gated bank clocks. The macro power estimates are added
       to every instance's Liberty power on the workload (2.9 mW per
       template macro, 2 mW per frame bank), which errs high.
     - Sign-off power and IR drop on the
       release layouts: 0.19% in the
       partition, 1.65% on VDD and 1.52% on
       VSS at the top
       (``runs/release_1_0.rst`` and
       ``runs/release_1_1.rst``,
       ``runs/top_ir.rst``).
   * - B2
     - A 36 um spine puts the gather region at 82 to 90% and has no room
       for the top's hold buffers.
     - serious
     - The outline frozen with the RTL, 330.048 x 232.512 um, leaves a
       63.936 um spine and 7.872 um channels (16,961 um2). They hold the
       top's netlist at 56% with 25% of its cell area kept for the hold
       buffers (16,712 um2). Placement is kept out of the channels beyond a
       40 um mouth, so the FIFOs stay in the spine, and ``wmask_in`` is tied
       high.
     - In part. The floorplan check
       (``make check-hrc_top``) holds the die
       to the outline and the top's own
       utilization under 56% at global
       placement (47.1% on layout 7c75828,
       56.7% after the final repair; 53.4%
       on release 1.1, with 2,137 hold cells
       where release 1.0 had 10,138,
       ``runs/runs.csv``). The
       floorplan stage stops when the netlist
       no longer fits, which CI sees only at
       the partition (``make
       floorplan-case``). The density of the
       gather region and the place of the
       FIFOs are not checked.
   * - B3
     - Partition clock pins balanced as ordinary sinks make the partition
       flops late by their insertion delay, and all 736 boundary inputs
       miss hold at FF by over 100 ps.
     - serious
     - The clock tree takes each partition clock pin as a sink with the
       insertion delay of the partition's timing model. The clock tree stage
       then buffers each pin until the partition's registers come at least
       10 ps after the top's mean arrival at SS on the placement estimates.
     - Flat timing (``make flat-timing``) on
       the release 1.1 layouts: hold +3.8 ps
       at FF and a boundary skew of 25.0 ps
       at SS and 17.3 ps at FF against 30 ps
       (``runs/release_1_1.rst``; 18.7 ps and
       13.4 ps on release 1.0). The sign-off
       slack check of the top times the
       partition pins through the timing
       model, hold +3.8 ps at FF. The
       sign-off clocks check counts only the
       top's own registers and does not judge
       the partition clock pins.
   * - B4
     - With pins on M4 only at two-track spacing, the east mouth has 83
       slots for 134 pins.
     - serious
     - Pins on M4 and M6 at one-track spacing, placed by script, which
       gives 287 tracks at the 7.872 um mouth, 194 of them clear of the
       supply straps.
     - In part. The floorplan check
       (``make check-hrc_top``) finds every
       port on its edge, on one of its layers
       and on track. It does not count the
       slots or check the clearance from the
       straps. The sign-off routing check
       found no violation on layout 7c75828.
   * - B5
     - A 105 um partition edge is not a whole number of rows or tracks, so
       mirrored copies cannot keep their M4 and M6 pins on track.
     - minor
     - Width a multiple of 1.728 um, height a multiple of 8.64 um, matched
       track offsets.
     - Floorplan check. ``make
       check-hrc_match`` holds the outline to
       whole 1.728 x 8.64 um steps, and
       ``make check-hrc_top`` finds every pin
       of the four copies on the top's
       tracks.
   * - B6
     - An ICGx1 alone breaks the 60 ps clock transition limit beyond about
       5 fF.
     - minor
     - A buffer tree behind every clock gate.
     - Sign-off clocks check, which holds
       clock pin slew to 60 ps at the
       typical corner (34.7 ps in the
       partition, 32.4 ps at the top, the
       top's own registers only, on the
       release layouts). The
       electrical check holds every pin at
       every corner to the SDC's limits,
       60 ps on clock paths. The early
       sign-off reads the SDC with ideal
       clocks and judges no slew.
   * - B7
     - With 16 products a partition takes 32 cycles a window, and the block
       needs 8.0 cycles per window against the 7.0 target.
     - minor
     - The target is stated for 32 products, and a choice of 16 would
       restate it.
     - ``+test=workload`` at 32 products
       (6.21, held to 7.0 by the sign-off
       goals check). No build with 16 is
       run, so the 8.0 rests on the plan's
       arithmetic.
   * - S1
     - With a two-bit swath number, a swath-0 clip held through three
       ``pix_sof`` reads as the next swath and is matched against swath 4's
       pixels, and a swath-2 clip seen during swath 0 returns LATE before its
       pixels arrive.
     - serious
     - The SWATH_BASE record sets the upper 14 bits, the core compares full
       16-bit numbers, and any future swath waits. In the RTL
       (``hrc_decoder``, ``hrc_issue``).
     - ``+test=swath``, ``+test=mixed``
   * - S2
     - A FLUSH sent after a CONFIG that waits behind a clip whose lines do
       not come is not decoded, and the block hangs until pixels or a reset
       arrive.
     - serious
     - The ``clip_flush`` port works outside the record stream. While it is
       high, clips at the issue stage return LATE and the stream drains. In
       the RTL (``hrc_flush_sync``, ``hrc_issue``).
     - ``+test=flush``, ``+test=mixed``
   * - S3
     - When one partition takes back-to-back windows, the third descriptor
       arrives while the first two still fill a two-entry queue, and its
       thresholds are lost.
     - serious
     - A four-entry queue, and issue credits that allow at most four windows
       per partition between descriptor and score. In the RTL
       (``hrc_class_queue``, ``hrc_score_queue``).
     - ``+test=config``, ``+test=workload``,
       ``+test=backpressure``. A count of
       the queue fill over the eleven runs of
       release 1.0
       (a monitor bound to the two queues
       outside the bench, RTL e93dc6a) read
       at most three descriptors in a
       partition, in config and workload
       among others. The third descriptor is
       therefore driven, but no run fills the
       fourth entry. All four credits of a
       partition are taken in backpressure,
       swath, core_reset, fabric_reset and
       mixed.
   * - S4
     - A swath cut short at 90 lines lets a row-80 clip be served with rows
       0 to 5 of the next swath in its window, with normal status.
     - serious
     - At ``pix_sof`` the full lines of the closing swath are kept, and a
       previous-swath clip whose last row is not below that count returns
       LATE. In the RTL (``hrc_frame_writer``, ``hrc_issue``).
     - ``+test=swath``, ``+test=mixed``
   * - S5
     - A three-cycle core reset stretched to eight cycles inside ends later
       than the pixel path expects. The ``pix_sof`` offered in the first
       cycle after it is lost, and all swath numbers shift by one.
     - serious
     - The internal reset is not stretched, and the pin's low time must be
       at least 20 ns (21 core cycles, eight fabric cycles). In the RTL
       (``hrc_reset_sync``) and the interface specification.
     - ``+test=short_reset``,
       ``+test=core_reset``
   * - P1
     - Each partition holds its own copy of the template library, written
       into all four at once and never read back. A stored bit that flips in
       one copy changes only the scores of the windows that this partition
       serves, and a result does not say which partition that was. With bit
       78 of word 53 of partition 2's first template macro flipped (nominal
       row 5 of class 3), partition 2 returned score 0x0261 where the intact
       template gives 0x0281, with bits 44:43 at zero as from every
       partition.
     - serious
     - Result bits 44:43 carry the index of the partition that scored the
       window, for MATCHED and FLAT results (RTL ``hrc_merge``, interface
       specification, release 1.2). On release 1.1 the bench failed in all
       12 runs on this check.
     - ``+test=template_error``, and the index
       check on every result of every run in
       ``make index-monitor``, which binds a
       window monitor into each partition
       (``tb/hrc_tb_bind.sv``) and must fail
       on a merge with the index's low bit
       flipped. Sign-off's bench may not
       reach inside the design, so its runs,
       and its mutant and gate-level builds,
       judge the index only in
       ``template_error``, and only as
       partition 2 or another.
   * - N1
     - No result sets bit 63 (status bit 2, since the four status codes
       are 0 to 3) or bits 44:32, yet both are registered at all 18 stages
       of the top's result path: the merge's ``result_data``, the 16 words of
       the result FIFO and ``res_data`` of the result port. In the release
       1.1 netlist they are 252 flops of 73.48 um2 with 116.2 fF of clock
       pin load at SS, and 168 gates of 19.97 um2 feed nothing else. The
       partition has one more, ``u_normalizer.front_square_carry[31]``.
       Release 1.2 carries the partition index in bits 44:43 and leaves 216
       flops at the top.
     - low
     - Release 1.3 (RTL b98884e) registers only the 52 bits that a result
       can set, at all 18 stages, and the result port drives bits 63 and
       42:32 at zero. The partition no longer registers the normalizer's
       ``front_square_carry[31]``.
     - Constant register count (``make constant-registers``) on the
       synthesized netlists of both levels, with its cases (``make
       constant-registers-case``). Figures by unit follow the table.
   * - D1
     - A disable is written while a partition still holds windows: the
       CONFIG record waits only until the gather's slots are idle, so
       results after the write can still name the partition.
     - serious
     - The interface rule judges each result by the value in force when
       its clip was sent: a MATCHED or FLAT result of a clip sent after the
       write never names a partition that the write disabled.
     - ``+test=partition_reenable`` (clips of one class on both sides of
       the write), and every new run, which judges each result at the ports
       by the value sent before its clip
   * - D2
     - With partitions out, throughput is bounded by the slots (17 cycles a
       window each), not by the partitions.
     - minor
     - The plan states the slot floors (5.67 and 8.5) and the measured
       rates, 6.48 with one out and 8.55 with two.
     - ``+test=partition_out +out=0`` to ``3`` and ``+out=1,2``, and the
       combined ``+test=partition_disable``, which prints
       ``FIGURE cycles_per_window_one_out`` and ``_two_out``
   * - D3
     - A new flop hooked to a gated clock leaf takes no clock on a write.
     - serious
     - The ECO's edit stage checks by query that only buffers and inverters
       lie between the leaf and the clock port, and stops otherwise.
     - ``make eco-disable-case``, which gives the stage the leaf of the
       gated ``swath_lines`` register and must see it stop
   * - D4
     - The flow's hold repair legalizes and moves existing cells.
     - serious
     - The ECO's hold stage pads only the ECO's own pins, each delay cell in
       a gap left by the fill, and stops if an endpoint of the release 1.3
       logic falls under the aim.
     - Sign-off's frozen check (placement kind, cells moved 0) and
       ``make eco-disable-case``, which raises the aim to 10 ps and must
       see the stage stop
   * - D5
     - A run of the all-ones value alone passes on release 1.3, and an index
       check on every result fails on LATE and OUT_OF_RANGE results.
     - minor
     - The all-ones run first writes a single bit, and the index check
       applies to MATCHED and FLAT results only.
     - ``+test=partition_all_ones``, and ``make bench-new-case`` (``make eco-bench-case`` in release 1.4), in which
       every new run must fail on the release 1.3 RTL
   * - E1
     - The ECO adds four flops to a routed top whose chains were stitched at
       global placement. Left off a chain, or on one with the old chain
       table, they break full scan or the scan shift check.
     - serious
     - The edit stage stitches the four scan flops into chain 16 between
       two flops of their own leaf and writes the chain table with chain 16
       at 974 flops. The plan gives the new flop count and chain length.
     - ``make scan-shift`` on the ECO top, with its cases
   * - E2
     - The plan's first reasoning said that bank conflicts still decide the
       rate with one partition out. With the four-slot figure of 6.21, a slot
       is held 24.8 cycles a window, so the same stalls with three slots
       would give 8.3, far from the expected figure. Three partitions out was
       not covered.
     - minor
     - The plan derives the slot hold time from the measured rates (24.8,
       19.4, 17.1 and 17.0 cycles with four, three, two and one slot) and
       states the floor of 17 cycles for one slot, which three out meets at
       17.04.
     - The workload runs with partitions out of service, as for D2, with
       three out in ``+test=partition_out +out=K,J,L`` (all four choices)
       and in the combined run.
   * - E3
     - A write of ``match_disable`` under way when a fabric reset comes is
       lost if its record is still in the clip FIFO and written if the
       decoder holds it, and the host cannot tell which.
     - minor
     - The interface tells the host to send the write again after a fabric
       reset.
     - ``+test=partition_fabric_reset`` and the combined run. The hand
       mutant ``held_write_dropped``, which drops a held write on a fabric
       reset, and the release 1.3 RTL fail them.
   * - E4
     - The all-ones rule, the reset behaviour and the slot masking were each
       stated two or three times over the documents.
     - minor
     - Each rule now stands once, under Partitions out of service in the
       interface specification, which the plan and integration notes cite.
     - Documents only.
   * - E5
     - The first wording said that the write's drain covers only the window
       slots, as if it differed from other CONFIG records. A bench written
       from it could wait for the partitions to go idle.
     - minor
     - The interface now gives the same wait as for every CONFIG record.
     - ``+test=partition_reenable``
   * - E6
     - Older than this change: read literally, "while it waits, no new window
       is issued" lets a template row that waits stop an earlier ready clip,
       which then returns LATE, or stalls the stream if pixels stop.
     - minor
     - The interface now says that the row waits for every earlier clip to
       leave the mapper, the issue queue and the slots before it holds
       issue, as the RTL does, so a ready clip ahead of it is issued first
       and scored with the old row.
     - ``+test=template_behind_clip``, which fails on a decoder that raises
       the row's write request before the drain (``make
       bench-template-case``).
   * - V1
     - Spare scan flops left off every chain, with SE and SI tied, are listed
       by the scan trace as scan flops on no chain, and the floorplan check
       fails on a flop on no chain.
     - serious
     - Each spare flop is inserted before the chains are stitched, with SE on
       ``scan_en`` and D tied, so the stitcher puts it on a chain of its own
       clock, and its links get hold repair in the base.
     - ``make scan-shift`` and the floorplan check (``make check-LEVEL``) on
       both levels with the spares.
   * - V2
     - The constant register count reads the synthesized netlists, which hold
       no spares, so listing the spare flops there checks nothing. On the
       final netlist the count goes blind, since SE and SI of every flop can
       toggle.
     - serious
     - The count stays on the synthesized netlists. A check on the final
       netlist shows that the flops that the synthesized netlist lacks are
       exactly the spare flops, each with D tied.
     - ``make constant-registers``, ``make spare-flops`` and its bad cases
       (``make spare-flops-case``).
   * - V3
     - The top's cell area was 24 um2 over 6,650 um2 before any spare, and
       39,150 placed cells left 207 of headroom over the release 1.4 top.
     - serious
     - Both figures are taken without spares (sign-off's figure less the
       spare report's), with the spares' own count and area beside them.
       The area stays listed unless the new layout meets it.
     - The release run's figures and ``make spare-report``.
   * - V4
     - A metal-only fix cannot add a cell, and the first clusters held no
       delay cell: a new state bit at the result port reads about -9 ps at
       FF in its own load loop, and its fabric scan links need about 50 ps.
     - serious
     - Every cluster holds two ``HB1xp67`` and two ``HB4xp67``, clusters
       beside the fabric logic hold ``fab_clk`` flops, and the hold cell
       count leaves the spares out.
     - The spare report's contents and replay, and ``make hold-cells``.
   * - V5
     - A largest-distance figure cannot show that a fix fits: one cluster of
       too few flops can lie within 20 um of the release 1.4 register group,
       and nine of its cells and release 1.2's OR gates were of no listed
       type.
     - serious
     - Clusters hold those functions, and the spare report replays the ECOs
       of releases 1.2 and 1.4, giving each recorded cell its own spare of
       its function within 20 um of where the ECO placed it.
     - ``make spare-report``, and ``make spare-report-case`` with the
       clusters near the decoder removed.
   * - W1
     - The clock tree stage swaps every ``fab_clk`` flop to ``SDFHx3`` in
       RVT, 0.054 um wider, and spare flops abut fixed cluster cells, so the
       stage's placement check fails on overlaps (seen on the first top
       layout: four overlaps in two clusters).
     - serious
     - Fabric spare flops are inserted as ``SDFHx3`` in RVT, and the stage
       leaves fixed flops as they were placed.
     - The top's layout (clock tree stage and sign-off placement).
   * - W2
     - The hold cell count takes every ``HB1xp67`` and ``HB4xp67`` as a
       hold cell and stops on the spare delay cells, whose outputs are open,
       and its placed count includes the spares.
     - serious
     - The count leaves out the spares and gives the placed cells with and
       without them.
     - ``make hold-cells`` and ``make hold-cells-case``.
   * - W3
     - At the partition the first rule took the first row with space and not
       the nearest space, which dropped a grid point at the match control, and
       a uniform 27 um grid leaves most places with about two clusters within
       20 um, too few for a register of four bits.
     - serious
     - The nearest free space is taken by distance, and the partition's grid
       is 20 um over its match control, normalizer and class queue and 34 um
       elsewhere.
     - The partition's replay of a representative fix
       (``make spare-report``).
   * - W4
     - Spares were inserted before the result port region and took the clock
       of most flops nearby, so clusters beside the region, among the result
       FIFO's ``core_clk`` words, had no ``fab_clk`` flop for a fabric fix.
     - serious
     - The region comes first, and a cluster where a second clock has four
       flops or more within 15 um gives one flop to each clock.
     - The spare report's cluster table (clocks of the spare flops).
   * - W5
     - The plan counted 21 cells in release 1.4's ECO and three or four
       clusters for it. The record has 24 cells in three places, which need
       at least five clusters.
     - minor
     - The plan now gives the 24 cells and five clusters.
     - Documents only.
   * - W6
     - The replay takes the places of the release 1.3 and 1.4 layouts, while
       release 1.5 is placed anew, so the logic that those ECOs tapped may now
       stand elsewhere.
     - minor
     - None. The replay places the cells where the records put them, and the
       dense grid covers the spine, where all of that logic lies.
     - Listed as a weakness of the replay.
   * - W7
     - Points of the sparse grid moved into the channels' soft-blocked
       interiors, far from any logic.
     - minor
     - Points in a soft blockage are dropped.
     - The spare report's cluster table.
   * - W8
     - The result port region at half utilization leaves half of its area
       empty, since an exclusive region admits only its members.
     - minor
     - The region is sized at 70% and released after the placement stage,
       so that the flops' hold cells may use its rows. Kept through the
       later stages, it left hold at -54.7 ps at FF where no row near the
       flops had room for a delay cell.
     - The top's layout (hold stage) and the ``res_ready`` path in
       ``runs/reports/setup_slack.rst``.
   * - W9
     - The plan's chain bound was miscounted: 664.5 for 20 clusters, where
       2,622 flops give 665.5 (and the partition's 2,621 give 665.25).
     - minor
     - Corrected. The plan of 667 holds.
     - Documents only.
   * - F1
     - A swath of 65,575 lines with ``swath_lines`` 65,535: a clip at row
       65,519 sent after the last line, 56 lines behind the writer, returns
       MATCHED from lines that the band has overwritten, because
       ``lines_cur`` stops at 65,535 and ``prev_lines`` and ``prev_span``
       with it. A clip of the previous swath at row 65,515, 62 lines behind,
       does the same.
     - serious
     - ``lines_cur`` and ``prev_lines`` have 17 bits and saturate at
       2^17 - 1, ``prev_span + lines_cur`` has 18, so every count compared
       for a row of at most 65,519 is exact. In the RTL
       (``hrc_frame_writer``, ``hrc_issue``) and the reference model.
     - ``+test=long_swath``, which fails on counts that saturate at 65,535
       (``make bench-line-count-case``).
   * - F2
     - The hold false path from ``core_clk`` to ``fab_clk`` also took the
       hold check off ``scan_en`` into every ``fab_clk`` flop's SE pin and
       the clip FIFO entry gates, since ``scan_en`` had its input delay on
       ``core_clk`` only. A ``scan_en`` rise at the fabric edge that ends a
       capture could then load a fabric flop's scan input unseen.
     - serious
     - ``scan_en`` has a second input delay outside shift, minimum 0 against
       ``fab_clk``, so func checks its hold into the fabric registers at FF,
       and the integration notes list it among the exceptions for the chip.
     - Sign-off's timing of the top, and ``make scan-en-hold``, which fails
       unless every flop with an SE pin of each clock has a checked hold path
       from ``scan_en`` (``make scan-en-hold-case`` without the delay).

Constant registers
------------------

The count finds a register whose next state is either its present state or
one fixed constant for every value of its inputs and clock gate enables. A
register that reads such registers counts as well when it passes the same
test with them held at their constants, so the result FIFO and the result
port follow the merge. Each of them holds its constant from its first load
after those ahead of it have theirs. Clock pin load is the sum of the flops'
clock pin capacitance at SS, and the gates are those whose every output ends
at these flops alone.

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 8 10 8 10

   * - netlist
     - unit
     - registers (value held)
     - flops
     - flop area (um2)
     - gates
     - clock load (fF)
   * - top 1.1
     - ``u_band.u_merge``
     - ``result_data[63,44:32]`` = 0
     - 14
     - 4.08
     - 14
     - 6.46
   * - top 1.1
     - ``u_result_fifo``
     - ``g_entry[15:0].word[63,44:32]`` = 0
     - 224
     - 65.32
     - 1
     - 103.28
   * - top 1.1
     - ``u_result_port``
     - ``res_data[63,44:32]`` = 0
     - 14
     - 4.08
     - 140
     - 6.46
   * - top 1.1
     - total
     -
     - 252
     - 73.48
     - 168 (19.97 um2)
     - 116.19
   * - top 1.2
     - ``u_band.u_merge``
     - ``result_data[63,42:32]`` = 0
     - 12
     - 3.50
     - 12
     - 5.53
   * - top 1.2
     - ``u_result_fifo``
     - ``g_entry[15:0].word[63,42:32]`` = 0
     - 192
     - 55.99
     - 0
     - 88.53
   * - top 1.2
     - ``u_result_port``
     - ``res_data[63,42:32]`` = 0
     - 12
     - 3.50
     - 122
     - 5.53
   * - top 1.2
     - total
     -
     - 216
     - 62.99
     - 146 (17.61 um2)
     - 99.59
   * - partition 1.1
     - ``u_normalizer``
     - ``front_square_carry[31]`` = 0
     - 1
     - 0.29
     - 1 (0.09 um2)
     - 0.46

A gate that feeds the flops of two units counts only in the total, so the
totals exceed the sum of the units. The partition figure applies to each of
the four copies. The release 1.2 figures come from the netlist of the RTL
change that fills bits 44:43, before its release run.

On the release 1.3 netlists the count finds no register at either level
(0 of 9,084 flops at the top and 0 of 2,621 in the partition), and ``make
constant-registers`` now fails on any register found. Its case ties the
data input of the merge's ``result_data[31]`` low, and the count must then
find that flop, the 16 result FIFO words and the result port's
``res_word[31]``, 18 flops behind it. With ``res_word[31]`` also fed from
its own inverted output it must find 17 (``runs/area_recovery.rst``).

Runs
====

The testbench runs are the plusargs of the bench in ``design.json``. The
sign-off bench check runs each of them on the RTL, in CI and in every whole
run of either level, and each must end with ``BENCH PASS``. Sign-off
gate-level simulation repeats them on the synthesized and the final netlist.
The project's own checks run from the Makefile. CI runs the reset check, the
partition's floorplan check and equivalence proof and the early sign-off, and
``make signoff`` runs every own check after the sign-off of both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it drives or checks
   * - ``+test=workload``
     - Pixels throughout one long swath with 500 random windows and 400
       windows each of regular arrays at 48, 68 and 128 pixel pitch, checked
       against the reference model. Prints the cycles per window of each
       phase and ``FIGURE cycles_per_window`` over all four. The sign-off
       goals check judges only the last.
   * - ``+test=config``
     - Thresholds, templates, the column offset and ``swath_lines`` changed
       between clips, bright pixels, corners of the 22-bit coordinate range
       under a small rotation, extreme coefficients, and back-to-back windows
       into one partition with classes whose thresholds differ. Then 32
       windows, each of a class of its own, whose nominal threshold is the
       reference model's score with its low four bits clear, or one above
       the score with those bits set, so that any of threshold bits 0 to 3
       read wrongly turns ``nominal_match``. Sixteen of them are paced 20 ns
       apart into one partition and the other sixteen go back to back. Each
       must return MATCHED. A probe of the class and threshold queues in a
       copy of RTL e93dc6a, outside the bench, saw the paced ones all enter
       partition 0, two of each setting in every queue entry, and the others
       spread two to a partition. This part answers partition mutant 101,
       where queue entry 2 never takes bit 1 of the nominal threshold. With
       that write removed by hand and the registers starting at all ones, as
       in the sign-off's mutant runs, the runs of bench commit 92a900a all
       passed, and this run now fails on two windows. The partition's
       mutants check on commit b8b65c2 then caught mutant 101 in this run,
       with 29 of 30 caught over all modules and 18 of 20 in control logic.
   * - ``+test=template_error``
     - A stored bit error in partition 2's copy of nominal row 5 of class 3,
       set through the template macro model by ``+stored_bit_error``. Bursts
       of windows of that class, each held behind a clip that waits two
       lines, fill all four slots. The results that partition 2 scores must
       carry index 2 and the flipped template's scores, and the other
       partitions' results must match the reference model.
   * - ``+test=limits``
     - Rows and columns at and beyond the range limits, rounding ties, small
       ``swath_lines``, late clips, windows on both sides of the flat floor
       and saturation.
   * - ``+test=swath``
     - Clips on both sides of swath boundaries, swath numbers beyond two
       bits, clips held back across one and three swath starts with
       ``res_ready`` low, a clip two swaths ahead, a swath that ends early
       and a final FLUSH.
   * - ``+test=flush``
     - A FLUSH stuck behind a waiting clip and a CONFIG, and a full clip
       FIFO, released by ``clip_flush``.
   * - ``+test=backpressure``
     - ``res_ready`` low for long stretches, high through bursts, toggling
       each cycle and random, with each tag returned once.
   * - ``+test=core_reset``
     - A core reset of 20 cycles (one under the minimum) alone in traffic
       with both FIFOs partly full and ``pix_sof`` in the first cycle after
       it, then three pairs of minimum pulses two, four and eight cycles
       apart. Then twelve minimum pulses, each during a burst of 24 ready
       clips that keeps the four window slots busy, at points stepped by
       three core cycles after the burst's first result. After each one a
       burst of 32 clips must be served at 7.0 core cycles per window or
       better, counted from its fifth result.
   * - ``+test=fabric_reset``
     - A fabric reset alone in traffic, inside a template packet, and twice
       over a waiting clip whose tag is then reused, with a record offered in
       the first cycle after. Also a second pulse a few cycles after the
       first.
   * - ``+test=short_reset``
     - Minimum pulses on each reset pin in traffic (21 core or eight fabric
       cycles), and the swath numbers after the short core reset.
   * - ``+test=mixed +seed=1``, ``+test=mixed +seed=2``
     - Random traffic over swaths of random height, some ending in a partial
       line, with FLUSH records, ``clip_flush`` pulses, threshold writes and
       changing ``res_ready``. Every outcome is judged by the issue rules.
   * - every bench run
     - Takes the project's two-port model of the frame bank in ``macros/``
       from the sign-off configuration. Checks every result against the
       reference model and the issue rules, each tag once, every offered
       result held until taken, and ``clip_ready`` and ``res_valid`` low from
       the seventh cycle of a reset until ``clip_ready`` rises again.
   * - reset check
     - ``tests/reset_known_tb.sv`` in four-state simulation through
       ``tools/checks.mk`` (``make reset-known``): every output of the top is
       known after both resets of power-up, released apart, with the clocks
       running. A case with the fabric reset pin floating must fail. In CI.
   * - floorplan check
     - ``make check-hrc_match`` and ``make check-hrc_top`` on the globally
       placed design: die against the outline setting, the partition's steps
       and the top's aspect ratio, utilization, channel, partition and macro
       placement, keep-outs, pin sides, layers and tracks, the layers of the
       settings and the scan chains. A known bad floorplan must fail, and the
       floorplan stage must stop on a partition outline one step narrower.
       The partition's check and both cases run in CI.
   * - equivalence proof
     - ``make equiv-hrc_match``: the partition's netlist after global
       placement proved equal to its RTL, with ``scan_en`` held at 0. In CI.
   * - early sign-off
     - Constraints, port budgets and exceptions of each level with ideal
       clocks, in CI, on the partition after global placement with its taps
       and on the top's synthesized netlist without them.
   * - sign-off gate-level simulation, slack, clocks, electrical, power,
       IR drop and goals checks
     - Parts of the whole sign-off run of each level
       (``runs/match_signoff.rst``, ``runs/top_signoff.rst``). At the top the
       partitions are timed through their timing models, and the clocks
       check counts only the top's own registers.
   * - scan shift simulation
     - ``make scan-shift``: the placed netlists of the top and the partition,
       linked flat with cell models from Liberty, shift a pattern through
       all 20 chains, compared bit for bit at ``scan_out``, while every
       macro enable pin must stay at 0. Two netlist edits
       (``make scan-shift-case``) must fail.
   * - flat timing
     - ``make flat-timing``: the routed top with the routed netlist and
       parasitics of the partition in every copy, setup and hold in both
       modes at SS and FF, and the skew at the partition boundary against
       30 ps.
   * - constant register count
     - ``make constant-registers``: the synthesized netlist of each level
       with the cell functions of its Liberty files at SS. Random simulation
       drops every register seen loading both values, and the SMT solver
       decides the rest, where an unknown answer, an unknown cell or a
       clock through logic stops the count. Tables by unit in
       ``build/reports/constant_registers``. ``make
       constant-registers-case`` must see a partition netlist with an
       unknown cell type and one cut short rejected, and the top's count
       fall by one when ``res_data[40]`` is fed from its own output.
   * - ``+test=partition_out +out=K``, ``+out=K,J``, ``+out=K,J,L``
     - Since release 1.4, with three out added in release 1.5. The workload's traffic with one, two or three partitions out
       of service: no MATCHED or FLAT result of a clip sent after the write
       may name a disabled partition, each partition in service must score
       windows, and the run prints its cycles per window.
   * - ``+test=partition_reenable``
     - A disable and a re-enable between two bursts of clips of one class,
       with the bursts on both sides of each write. The partition must score
       again after the re-enable.
   * - ``+test=partition_all_ones``
     - A single bit written, then the all-ones value, which must leave the
       first value in force, then a value with three bits set.
   * - ``+test=partition_resets``
     - A core reset with a partition disabled, after which all four must
       score again, and a fabric reset, after which the partition must stay
       out of service.
   * - ``+test=partition_reload``
     - The template library sent again while a partition is out of service,
       then its re-enable, after which its results must match the model.
   * - ``+test=partition_fabric_reset``
     - A ``match_disable`` write under way when a fabric reset comes. Held
       by the decoder behind a waiting clip it must take effect, and still
       in the clip FIFO behind another write it must be lost. With the
       reset stepped across the point where the decoder takes the write,
       one of the two values must stand for every later clip. After each
       reset the write is sent again and its rule must hold.
   * - ``+test=template_behind_clip``
     - A template row sent while clips of its class wait in the issue
       queue. They must return MATCHED with the old row, and the clips
       behind the packet must be scored with the new one.
   * - ``+test=long_swath``
     - One swath of 65,575 lines at full rate with ``swath_lines`` 65,535.
       Two clips near the top of the row range, sent 16 and 20 lines behind
       the writer, must be served, and two clips sent after the last line
       and one sent from the next swath must return LATE.
   * - ``+test=partition_disable``
     - All of the partition runs above in one run, in sign-off's bench,
       which takes twelve runs: eleven of release 1.3's and this one. It
       prints ``FIGURE cycles_per_window_one_out`` (the worst of the four),
       ``_two_out`` (partitions 1 and 2) and ``_three_out`` (partitions 1,
       2 and 3).
   * - Bench checks beyond the twelve
     - ``make bench-all`` runs the twelve runs of ``design.json``, ``+test=mixed
       +seed=2`` and the partition runs above on the RTL with the partition
       monitors bound. ``make bench-new-case`` must see each partition disable
       run fail on the release 1.3 RTL (``tests/cases/release_1_3_rtl.patch``)
       for a result that names a partition out of service, ``make
       bench-mutants`` must see the combined run fail on each of seven hand
       mutants in ``tests/cases/mutants``, and ``make bench-template-case``
       must see ``template_behind_clip`` fail on a decoder that writes the row
       before the drain. ``make bench-line-count-case`` must see
       ``long_swath`` fail on line counts that saturate at 65,535
       (``tests/cases/line_count_saturation.patch``). ``+test=mixed +seed=2``
       and ``+test=long_swath`` run only here, and on the netlists through
       sign-off's equivalence proofs.
   * - Release 1.4 ECO stage cases
     - In release 1.4 only (``eco/release_1_4/eco.mk``, which runs at commit
       54d0d81): the edit stage given
       the gated leaf of the ``swath_lines`` register had to stop before it
       hung the new flops on it, and the hold stage given a 10 ps aim had to
       stop on the release 1.3 endpoints under it rather than pad them.
   * - Spare checks
     - ``make spare-report``: each level's clusters, the spares' count and
       area against 1% to 2% of the standard-cell area, and the replay of the
       ECOs of releases 1.2 and 1.4 at the top and of a representative fix at
       the partition, which must find every cell its own spare within 20 um.
       ``make spare-report-case`` must see the top's replay fail with the
       clusters near the decoder removed. ``make spare-flops``: the flops of
       each final netlist that its synthesized netlist lacks must be exactly
       the spare flops, each with D tied, and ``make spare-flops-case`` must
       see an extra flop and an untied spare fail.
