Release 1.2
===========

Release 1.2 is built from commit fbe5f87: the RTL frozen at 4a89026 (``rtl_freeze.rst``), the
bench with the partition index check, the partition of release 1.1 unchanged, and the top of
release 1.1 (commit dde5495) with five gates added by the scripted ECO
(``eco_partition_index.rst``). The commits after fbe5f87 add only run records and documents.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of e530db6 beside the locked
limits, with ``build/`` empty, and ended with SIGNOFF TARGET PASS: both levels passed with the
record written, and every own check passed with each bad case rejected. fbe5f87 commits the
``runs/signoff.csv`` that it wrote. The machine that ran it was replaced before its log was
copied, so its verdict lines are not quoted here; the release run below repeats every one of
its checks on the same files, and its record check found the figures equal.

Sign-off under the release bars
-------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of fbe5f87 beside the locked limits,
``build/`` empty, 31 minutes for the whole target. The start of the ECO was rebuilt from the
tree of dde5495 and its DEF matched the release 1.1 hash. Verdict lines from
``build/signoff-hrc_match.log`` and ``build/signoff-hrc_top.log``::

   PASS  lock         2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS hrc_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed     (cells_added 5, removed 0, resized 0, moved 0, nets_rerouted 10)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed   (setup +37.4 ps at SS, hold +3.82 ps at FF)
   PASS  power        4 of 4 items passed     (143.363 mW on the workload)
   PASS  clocks       16 of 16 items passed   (skew 38.7 ps)
   PASS  ir           2 of 2 items passed     (1.65%)
   PASS  mutants      2 of 2 items passed     (survivor 91, control, as in release 1.1)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrc_top: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` compared the ECO'd top with the rebuilt release 1.1 start, keeping ports, pins, pin
order, outline, placement and clock tree, with no exception listed. Antenna does not apply
(ASAP7 has no antenna rules); ``rebuilt`` and ``faults`` have no entries.

Own checks
----------

From the same ``make signoff``, the target's own lines::

   RESET KNOWN PASS: every output known for 400 fab_clk cycles after reset
   SCAN SHIFT PASS
   CLOCK WIRES PASS        (hrc_match and hrc_top)
   FLAT TIMING PASS        (func and shift, SS and FF; boundary skew 22.7 ps at SS, 17.1 ps at FF)
   hrc_match floorplan check passed
   hrc_top floorplan check passed
   MODEL CHECK PASS        (hrc_top and hrc_match, SS and FF)
   CONSTANT REGISTERS hrc_top: 216 flops of 9300
   INDEX MONITOR PASS      (12 bench runs, template_error among them)
   every bad case rejected as expected (reset, scan shift x4, setup report, clock wires,
   hold cells, floorplan, scan length, ECO trunk, model, constant registers, index monitor)
   SIGNOFF TARGET PASS

Flat timing (both netlists, OpenRCX parasitics): func setup +37.5 ps and hold +3.2 ps at SS,
hold +3.8 ps at FF; shift setup +473.3 ps at SS. ``make hold-cells``: 2,137 hold-repair cells,
149 on the core chains' links, 39,419 placed cells with partitions and macros counted once.

Hand-off
--------

``make handoff`` in the same clone wrote the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and constraints of both levels with a manifest of 28 lines. The partition's files are those
of release 1.1 (``make partition-unchanged`` passed in the run).

Not done or weaker
------------------

* The record run's log was lost with its machine; only its ``runs/signoff.csv`` survives.
* The hand-off SPEF and the partition's views come from the flow's own extraction, which
  reads about 9% more capacitance than sign-off; the reports read an OpenRCX re-extraction
  (``reports/setup_slack.rst``).
* The sign-off bench, mutants and gate simulation judge the index only through the
  ``template_error`` run; the index on every result is checked by ``make index-monitor``.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of fbe5f87 gave CI PASS on all ten steps in
5 minutes.
