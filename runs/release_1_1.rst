Release 1.1
===========

Release 1.1 is built from commit dde5495, on the RTL, testbench and outline of release 1.0.
It changes the top's layout flow to take back the cells and power that hold repair spent
(``top_hold_recovery.rst``). The partition's routed layout is the same file as in release
1.0. The release run was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of that
commit, with ``build/`` empty, beside the locked limits, so that the lock check compared
the project's copies, the testbench included, with them. ``make handoff`` followed in the
same clone.

Record run
----------

The record was written first, by ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
6c9b0bf, in 64 minutes (dde5495 commits the file that it wrote). Both levels gave SIGNOFF
PASS, and every own check passed with each bad case rejected (SIGNOFF TARGET PASS)::

   SIGNOFF PASS hrc_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routed DEF of the top from that clean build is the same file as the one of run p of
``top_hold_recovery.rst``, and the partition's is the same file as release 1.0's.

Sign-off under the release bars
-------------------------------

Both levels passed every check that applies, with the lock (the testbench's copies
included) and the outline goals judged, and the record check against ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed
   PASS  goals        1 of 1 items passed     (hrc_match, die 14,945 um2 against 14,950)
   PASS  record       15 of 15 items passed
   SIGNOFF PASS hrc_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed   (setup +37.4 ps at SS, hold +3.8 ps at FF)
   PASS  power        4 of 4 items passed     (143.4 mW on the workload)
   PASS  clocks       16 of 16 items passed   (skew 38.7 ps, insertion 327 ps, slew 35.3 ps)
   PASS  ir           2 of 2 items passed     (1.65% VDD, 1.52% VSS, at most 2.5)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed     (die 76,740 um2 against 76,800; 6.21 cycles a window)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both levels are the record run's to the last digit, and the routed DEFs are
the same files. Antenna does not apply, because ASAP7 has no antenna rules. ``frozen``,
``rebuilt`` and ``faults`` have no entries in the configurations. The top's DRC check took 32
minutes (1,944 s).

Own checks
----------

Every own check passed, and each bad case was rejected, in 62 minutes for the whole
``make signoff``::

   RESET KNOWN PASS: every output known for 400 fab_clk cycles after reset, clip_ready=1 res_valid=0
   SCAN SHIFT PASS
   CLOCK WIRES PASS        (hrc_match and hrc_top)
   FLAT TIMING PASS        (func and shift, SS and FF; boundary skew 25.0 ps at SS, 17.3 ps at FF)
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
   the hold cell count rejects hold_cells_dangling hold_cells_chain_break as expected
   the floorplan stage stops on the narrow outline as expected
   the global stage rejects tests/cases/scan_length_short.env as expected
   the ECO stage mends eco_trunk_low and fails on eco_trunk_blocked as expected
   the model check rejects tests/cases/model_arc_edit.sed as expected
   SIGNOFF TARGET PASS

The scan shift simulation traced and shifted all 20 chains at their stitched lengths on the
final netlists. The hold cell count of this run is the table in ``top_hold_recovery.rst``.
The setup slack report (``runs/reports/setup_slack.rst``) and the clock wire report
(``runs/reports/clock_wires.rst``) were refreshed from these layouts, in the record run's
copy of them.

The flow's timer warns (STA-1122) that the kit's RVT FF Liberty gives ``XNOR2`` and
``XOR2`` an A-to-Y timing group that the SS Liberty read first lacks, and passes it by;
584 such cells are RVT at the top. Timed at FF with only the FF libraries read, the top's
hold came out at +3.82 ps, the same as sign-off's, so this run does not rest on that group.

Hand-off
--------

``make handoff`` wrote 26 files, 236 MB, in 45 seconds, with the manifest::

   # Gaultheria-HRC hand-off, built from commit dde54952dc9ea2f72972df01c9cce4705f4213b3 with a clean work tree
   # sha256 and file, as sha256sum writes them, from build/handoff

For each level it holds the GDS, the LEF abstract, Liberty at SS, TT and FF, the
constraints of ``func`` and ``shift`` at each corner, the final netlist and the SPEF, as
the integration notes list them. None of it is committed. ``make model-check`` ran within
``make signoff`` and passed at SS and FF for both levels; the integration notes give its
figures and the views' insertion delays.

Figures
-------

=========================  ==================  ==================  ==================
figure                     ``hrc_match``       ``hrc_top`` 1.1     ``hrc_top`` 1.0
=========================  ==================  ==================  ==================
setup, func at SS          +35.1 ps            +37.4 ps            +50.9 ps
setup, shift at SS         +3,752.5 ps         +473.4 ps           +551.9 ps
hold at FF                 +8.2 ps             +3.8 ps             +8.6 ps
hold at SS                 +23.5 ps            +3.9 ps
flat setup, func at SS                         +21.7 ps            +55.5 ps
flat hold at FF                                +3.8 ps             +9.0 ps
boundary skew SS / FF                          25.0 / 17.3 ps      18.7 / 13.4 ps
clock skew (own registers) 6.8 ps              38.7 ps             38.6 ps
insertion delay at SS      170 ps              327 ps              317 ps
clock slew at TT           34.7 ps             35.3 ps             32.4 ps
power on the workload      24.3 mW             143.4 mW            143.7 mW
IR drop VDD / VSS          0.19% / 0.18%       1.65% / 1.52%       1.65% / 1.52%
die area                   14,945 um2          76,740 um2          76,740 um2
synthesized cells          19,083              29,475              29,475
placed cells (sign-off)    28,083              39,402              47,260
cell area (sign-off)       3,316 um2           6,713 um2           7,263 um2
hold repair cells                              2,137               10,138
=========================  ==================  ==================  ==================

The top's hold slack is smaller than on release 1.0, because repair now aims 4 ps past
zero on the global routes and 2 ps on the extracted wires, from what routing was seen to
move (``doc/plan.rst``, Hold). The flat setup figure and the project's setup slack report
read the top's worst register path at +21.7 ps, where the sign-off command reads +37.4 ps;
the cause was not looked into. The figures are the sign-off command's unless a script is
named in ``README.rst``.

Not covered
-----------

The template macros and frame banks have typical-only views, so timing through them, the
workload power and the IR drop are estimates, and the GDS holds empty cells for them. The
clock-to-output arcs of the timing views carry no derates, as the integration notes say,
and at the top they now differ from sign-off's derated arrival by up to 100.7 ps at SS.
Four mutants survive within the sign-off bars, as in release 1.0: the top's mutant 91, a
core reset that does not clear one gather slot's row state, which cannot show at the ports
within the minimum reset pulse (``doc/design_review.rst``, R1), and the partition's
mutants 3, 90 and 93 (``match_signoff.rst``). The ten scan segments that start 105 to
222 um from their scan inputs were not changed.
