Release 1.3
===========

Release 1.3 is built from commit 762fd50: the RTL frozen at b98884e (``rtl_freeze.rst``), the
bench of release 1.2 unchanged, and both levels laid out again from the RTL by the flow of
ffbc7d9, with the hold stage on sign-off's extraction and the shared tie cells of the top's ECO
stage (``area_recovery.rst``). The commits after 762fd50 add only run records and documents.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of ffbc7d9 beside the locked
limits and bench, with ``build/`` empty, and ended with SIGNOFF TARGET PASS in 64 minutes.
762fd50 commits the ``runs/signoff.csv`` that it wrote. Its final DEFs of both levels equal
those of the development build by SHA-256. Verdict lines::

   PASS  lock         3 of 3 items passed
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hrc_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF TARGET PASS

Sign-off under the release bars
-------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 762fd50 beside the locked limits
and bench, ``build/`` empty, 55 minutes for the whole target. Both final DEFs equal those of the
record run by SHA-256. ``signoff/pending`` held the one row of the top's cell area under a key
of the project's own, which names no check. Verdict lines from ``build/signoff-hrc_match.log``
and ``build/signoff-hrc_top.log``::

   PASS  lock         3 of 3 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS hrc_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed   (setup +29.4 ps at SS, hold +3.94 ps at FF)
   PASS  power        4 of 4 items passed     (143.042 mW on the workload)
   PASS  clocks       16 of 16 items passed   (skew 34.6 ps)
   PASS  ir           2 of 2 items passed     (1.64%)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition gave setup +39.4 ps and hold +6.77 ps, 3,298.61 um2 of cells and 24.140 mW. The
top gave 6,670.39 um2 of cells and 38,919 placed cells. Nothing is frozen in this release, and
ASAP7 has no antenna rules.

Own checks
----------

From the same ``make signoff``, the target's own lines::

   RESET KNOWN PASS: every output known for 400 fab_clk cycles after reset
   SCAN SHIFT PASS         (20 chains, 1,276 shift cycles, 48 macro enable pins held at 0)
   CLOCK WIRES PASS        (hrc_match and hrc_top)
   FLAT TIMING PASS        (func and shift, SS and FF; boundary skew 15.7 ps at SS, 14.0 ps at FF)
   hrc_match floorplan check passed
   hrc_top floorplan check passed
   MODEL CHECK PASS        (hrc_top and hrc_match, SS and FF)
   CONSTANT REGISTERS PASS hrc_top: 0 flops, at most 0
   CONSTANT REGISTERS PASS hrc_match: 0 flops, at most 0
   INDEX MONITOR PASS
   every bad case rejected as expected (reset, scan shift x4, setup report, clock wires,
   hold cells, floorplan, scan length, ECO trunk, model, constant registers, index monitor)
   SIGNOFF TARGET PASS

Flat timing (both netlists, the final SPEF of each level): func setup +25.2 ps and hold +5.9 ps
at SS, hold +3.9 ps at FF; shift setup +195.7 ps at SS. ``make hold-cells``: 2,042 hold-repair
cells, 62 on the core chains' links, 38,931 placed cells with partitions and macros counted
once. The constant register case found the 18 flops behind the tied ``result_data[31]`` and 17
with ``res_word[31]`` toggling.

Hand-off
--------

``make handoff`` in the same clone wrote the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and constraints of both levels with a manifest of 28 lines. The SPEF of each level and the
partition's views now come from sign-off's extractor (OpenRCX) on the final DEF.

Not done or weaker
------------------

* The top's cell area is 6,670.39 um2 against at most 6,650 um2. It stays open in
  ``signoff/pending`` under its own key, after four attempts (``area_recovery.rst``).
* The top's setup slack is +29.4 ps, 8 ps under release 1.2's, on a new placement. The
  project's setup slack report reads the top's worst path at +25.2 ps on the same parasitics,
  and the 4 ps between the two readings were not looked into (``reports/setup_slack.rst``).
* The sign-off bench, mutants and gate simulation judge the partition index only through the
  ``template_error`` run; the index on every result is checked by ``make index-monitor``.
  Two hand mutants of the index failed only that run in sign-off's bench, and every run of the
  index monitor (``rtl_freeze.rst``).
* The scan shift case with one FIFO entry's gate test enable tied low passed on the new top
  and was widened to all 16 entries (``area_recovery.rst``). Why entry 0's flops still shifted
  was not looked into.
* Release 1.1 weaknesses stand: mutant survivors (top 91; partition 3, 90, 93), typical-only
  macro views and empty macro GDS cells.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of 1b8221f gave CI PASS on all ten steps in 8
minutes.
