=============================
Gaultheria-HRC design review
=============================

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Findings O1 to O7 concern ordinary
operation, R1 to R8 limits, errors and mode changes, and B1 to B7 the
budgets. A second review of the plan added cases S1 to S5. Each finding led
to the fix shown, which the plan and the interface specification now
contain. The last column names the testbench runs and checks that cover it,
as listed at the end. Checks that have not run yet are marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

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
     - ``+test=workload``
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
     - every bench run, and sign-off gate-level
       simulation
   * - R1
     - A core reset alone clears the FIFO pointers in the core while the
       fabric side keeps its pointers. Old records are read again and stale
       results come out.
     - serious
     - Each FIFO resets as a whole by handshake, with both clocks running.
     - ``+test=core_reset``,
       ``+test=fabric_reset``, reset check
   * - R2
     - A template header decoded before a fabric reset takes the next
       clips' bits as template data, and two fabric resets wrap a one-bit
       epoch so an old result escapes under a reused tag.
     - serious
     - Each record carries its opcode, a row is written only when complete,
       any reset drops a partial packet, and a fabric reset marks all clips
       in the core discarded.
     - ``+test=fabric_reset``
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
     - ``+test=core_reset``,
       ``+test=short_reset``
   * - R6
     - Scan shift toggles the macro enable flops and writes random words
       into the template macros.
     - minor
     - Macro enables held low while ``scan_en`` is high. Templates are
       undefined after a shift until loaded again.
     - scan shift simulation, not yet
       written
   * - R7
     - A one-cycle reset reaches the top and the partitions in different
       cycles, and the merge loses its pairing with the partitions.
     - minor
     - The pin must stay low for at least 20 ns (21 core cycles). The registered reset
       in the partition then overlaps the reset of the top. The first fix
       stretched the reset inside, which S5 replaced.
     - ``+test=short_reset``,
       ``+test=core_reset``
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
       wider M8/M9 over the spine, gated bank clocks, macro estimates added
       to Liberty only where it gives less.
     - sign-off power and IR drop: 0.19%
       in the partition, 1.66% at the top
       (``runs/top_ir.rst``). The top's
       mesh is at the width limit over the
       whole die, spine included.
   * - B2
     - A 36 um spine puts the gather region at 82 to 90% and has no room
       for the top's hold buffers.
     - serious
     - A spine sized from the top's netlist at 56% with room for the hold
       buffers (67.392 um in a 333.504 x 232.512 um die at the first
       placement, 47.5% used), FIFOs outside the channels, ``wmask_in`` tied
       high.
     - floorplan check
       (``make check-hrc_top``)
   * - B3
     - Partition clock pins balanced as ordinary sinks make the partition
       flops late by their insertion delay, and all 736 boundary inputs
       miss hold at FF by over 100 ps.
     - serious
     - The top delivers each partition clock pin early by the partition's
       insertion delay from its timing model at each corner.
     - sign-off clock check on the top;
       flat timing gives a boundary skew
       of 22.2 ps at SS and 19.7 ps at FF
       (``runs/top_flat.rst``)
   * - B4
     - With pins on M4 only at two-track spacing, the east mouth has 83
       slots for 134 pins.
     - serious
     - Pins on M4 and M6 at one-track spacing, placed by script, which
       gives 287 tracks at the 7.872 um mouth, 194 of them clear of the
       supply straps.
     - floorplan check
       (``make check-hrc_top``)
   * - B5
     - A 105 um partition edge is not a whole number of rows or tracks, so
       mirrored copies cannot keep their M4 and M6 pins on track.
     - minor
     - Width a multiple of 1.728 um, height a multiple of 8.64 um, matched
       track offsets.
     - floorplan check
       (``make check-hrc_match``,
       ``make check-hrc_top``)
   * - B6
     - An ICGx1 alone breaks the 60 ps clock transition limit beyond about
       5 fF.
     - minor
     - A buffer tree behind every clock gate.
     - early sign-off (the limit in the
       SDC), sign-off electrical check
   * - B7
     - With 16 products a partition takes 32 cycles a window, and the block
       needs 8.0 cycles per window against the 7.0 target.
     - minor
     - The target is stated for 32 products, and a choice of 16 would
       restate it.
     - ``+test=workload``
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
     - ``+test=config``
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

Runs
====

The testbench runs are the plusargs of the bench in ``design.json``, and each
ends with ``BENCH PASS``. The other checks belong to the flow, the CI run or
the sign-off run of a level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it drives or checks
   * - ``+test=workload``
     - Pixels throughout a long swath with random windows and regular arrays,
       checked against the reference model. Prints
       ``FIGURE cycles_per_window``.
   * - ``+test=config``
     - Configuration and template rows between clips, mapper settings and
       extreme coefficients, bright pixels, and back-to-back windows into one
       partition with classes whose thresholds differ.
   * - ``+test=limits``
     - Rows and columns at and beyond the range limits, rounding ties, small
       ``swath_lines``, late clips, windows on both sides of the flat floor
       and saturation.
   * - ``+test=swath``
     - Clips on both sides of swath boundaries, swath numbers beyond two
       bits, clips held back across several swaths, a swath that ends early
       and a final FLUSH.
   * - ``+test=flush``
     - A FLUSH stuck behind a waiting clip and a CONFIG, and a full clip
       FIFO, released by ``clip_flush``.
   * - ``+test=backpressure``
     - ``res_ready`` low for long stretches, high through bursts, toggling
       each cycle and random, with each tag returned once.
   * - ``+test=core_reset``
     - A core reset alone in traffic with both FIFOs partly full,
       ``pix_sof`` in the first cycle after it, and a second minimum pulse a
       few cycles after the first.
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
     - Uses the project's two-port model of the frame bank in ``macros/``.
   * - reset check
     - ``tests/reset_known_tb.sv`` in four-state simulation through
       ``tools/checks.mk`` (``make reset-known``): every output of the top is
       known after both resets with the clocks running. A case with the
       fabric reset pin floating must fail.
   * - floorplan check
     - ``make check-hrc_match`` and ``make check-hrc_top`` on the globally
       placed design: die, utilization, channel, partition and macro
       placement, keep-outs, pin sides, layers and tracks, scan chains and
       routing layers.
   * - equivalence proof
     - ``make equiv-hrc_match``: the partition's netlist after global
       placement proved equal to its RTL, with ``scan_en`` held at 0.
   * - early sign-off
     - Constraints, port budgets, exceptions and taps of each level before
       routing, in CI on the placed partition and the top's synthesized
       netlist.
   * - sign-off gate-level simulation, clock, electrical, power and IR drop
       checks
     - Parts of the whole sign-off run of each level
       (``runs/match_signoff.rst``, ``runs/top_signoff.rst``).
   * - scan shift simulation
     - ``make scan-shift``: a pattern through all 20 chains of the flat
       routed netlist, with no macro enable rising in shift.
   * - flat timing
     - ``make flat-timing``: timing across the hierarchy at SS and FF in
       both modes, with the skew at the partition boundary.
