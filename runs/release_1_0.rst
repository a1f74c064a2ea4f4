Release 1.0
===========

Release 1.0 is built from commit a0da2cd. The release run was ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit, with ``build/`` empty, beside the
locked limits so that the lock check compared the project's copies with them. It rebuilt
both levels from the committed files, the partition to GDS and its views, then the top on
those views with its ECO stage, ran the sign-off command on each level under the release
bars, and then every own check. ``make handoff`` followed in the same clone.

Record run
----------

The sign-off command refuses ``--record`` together with ``--release``, because a release
compares its figures with the record. The record was therefore written first, by ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone of 3b827e4 (b8f4b48 commits the file it
wrote). Both levels gave SIGNOFF PASS there::

   SIGNOFF PASS hrc_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two own checks failed in that run, and a0da2cd mends both without touching a layout:

- The setup slack report stopped on the top, on a warning that the timer had not given
  before the chains were balanced (``STA-3792``, a partition's timing model cannot take two
  of its inputs as switching together). A scan segment ends on a flop beside the partition
  pins whose output also feeds a functional input of the same partition through an
  inverter, such as a descriptor threshold bit. The report now allows that warning
  (``tools/reports.mk``).
- ``make eco-case`` failed, because routing the edited root net again pushed a neighbouring
  trunk net onto M5. The ECO stage now repeats for such nets, up to three rounds
  (``runs/top_clock_route.rst``).

The routed DEF of both levels from a0da2cd is the same file as from 3b827e4, and the ECO
stage found no net on the real layout either time.

Sign-off under the release bars
-------------------------------

Both levels passed every check that applies, with the lock and the outline goals judged and
the record check against ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed
   PASS  goals        1 of 1 items passed     (hrc_match, die 14,945 um2 against 14,950)
   PASS  record       15 of 15 items passed
   SIGNOFF PASS hrc_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed   (setup +50.9 ps at SS, hold +8.6 ps at FF)
   PASS  clocks       16 of 16 items passed   (skew 38.6 ps, insertion 317 ps, slew 32.4 ps)
   PASS  power        4 of 4 items passed     (143.7 mW on the workload)
   PASS  ir           2 of 2 items passed     (1.65% VDD, 1.52% VSS, at most 2.5)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed     (die 76,740 um2 against 76,800; 6.21 cycles a window)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Antenna does not apply, because ASAP7 has no antenna rules. ``frozen``, ``rebuilt`` and
``faults`` have no entries in the configurations. The mutants check passed at both levels
with four survivors in the partition and one at the top, listed under Not covered.

Own checks
----------

Every own check passed, and each bad case was rejected::

   RESET KNOWN PASS: every output known for 400 fab_clk cycles after reset, clip_ready=1 res_valid=0
   SCAN SHIFT PASS
   CLOCK WIRES PASS        (hrc_match and hrc_top)
   FLAT TIMING PASS        (func and shift, SS and FF; boundary skew 18.7 ps at SS, 13.4 ps at FF)
   hrc_match floorplan check passed
   hrc_top floorplan check passed
   MODEL CHECK PASS        (hrc_top and hrc_match, SS and FF)
   the reset check rejects the floating fabric reset pin as expected
   the scan shift check rejects tests/cases/scan_shift_gate.sed as expected
   the scan shift check rejects tests/cases/scan_shift_partition_enable.sed as expected
   the scan shift check rejects tests/cases/scan_shift_segment_break.sed as expected
   the scan shift check rejects tests/cases/scan_shift_segment_pin.sed as expected
   the setup slack report rejects tests/cases/setup_port_renamed.sed as expected
   the clock wire check rejects tests/cases/clock_trunk_low.sed as expected
   the floorplan stage stops on the narrow outline as expected
   the global stage rejects tests/cases/scan_length_short.env as expected
   the ECO stage mends eco_trunk_low and fails on eco_trunk_blocked as expected
   the model check rejects tests/cases/model_arc_edit.sed as expected
   SIGNOFF TARGET PASS

The setup slack report (``runs/reports/setup_slack.rst``) and the clock wire report
(``runs/reports/clock_wires.rst``) are the tables of this run.

Hand-off
--------

``make handoff`` wrote 26 files, 237 MB, with the manifest::

   # Gaultheria-HRC hand-off, built from commit a0da2cde5c4f39457b3cd11fecc79853d3b78191 with a clean work tree
   # sha256 and file, as sha256sum writes them, from build/handoff

For each level it holds the GDS, the LEF abstract, Liberty at SS, TT and FF, the
constraints of ``func`` and ``shift`` at each corner, the final netlist and the SPEF, as
the integration notes list them. None of it is committed.

Figures
-------

=========================  ==================  ==================
figure                     ``hrc_match``       ``hrc_top``
=========================  ==================  ==================
setup, func at SS          +35.1 ps            +50.9 ps
setup, shift at SS         +3,752.5 ps         +551.9 ps
hold at FF                 +8.2 ps             +8.6 ps
flat setup, func at SS                         +55.5 ps
flat hold at FF                                +9.0 ps
clock skew (own registers) 6.8 ps              38.6 ps
insertion delay at SS      170 ps              317 ps
clock slew at TT           34.7 ps             32.4 ps
power on the workload      24.3 mW             143.7 mW
IR drop VDD / VSS          0.19% / 0.18%       1.65% / 1.52%
die area                   14,945 um2          76,740 um2
synthesized cells          19,083              29,475
placed cells               28,083              47,260
=========================  ==================  ==================

Not covered
-----------

The template macros and frame banks have typical-only views, so timing through them, the
workload power and the IR drop are estimates, and the GDS holds empty cells for them. The
clock-to-output arcs of the timing views carry no derates, as the integration notes say.
Five mutants survive within the sign-off bars. At the top, a core reset that does not clear
one gather slot's row state cannot show at the ports within the minimum reset pulse
(``doc/design_review.rst``, R1). In the partition, three sit in redundant sign logic of
the normalizer and in logic whose effect no window spacing of the gather can show
(``match_signoff.rst``), and one leaves bit 2 of a queued nominal threshold unwritten,
which no run of the testbench showed then. After the release, b8b65c2 extended
``+test=config`` so that the partition's mutants check catches that one
(``match_signoff.rst``).
