Release 1.4
===========

Release 1.4 is built from commit 54d0d81. The partition and the release 1.3 top are built from
the same RTL and flow as release 1.3, and the top of release 1.4 is the release 1.3 top after
the partition disable ECO (``eco_partition_disable.rst``). The commits after 54d0d81 add only
run records and documents.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of dfca004 beside the locked
limits and bench, with ``build/`` empty, and ended with SIGNOFF TARGET PASS in about 97
minutes. 54d0d81 commits the ``runs/signoff.csv`` that it wrote, now with 18 rows of the ECO
top. The ECO top's final DEF equals that of the development build by SHA-256. Verdict lines::

   SIGNOFF PASS hrc_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hrc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF TARGET PASS

Sign-off under the release bars
-------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 54d0d81 beside the locked limits
and bench, ``build/`` empty, about 107 minutes for the whole target. The final DEFs of the
partition and the ECO top equal those of the record run by SHA-256, and the release 1.3 top's
equals release 1.3's. ``signoff/pending`` held the two rows of the tops' cell area under keys
of the project's own, which name no check. Verdict lines from ``build/signoff-*.log``::

   PASS  lock         3 of 3 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS hrc_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed   (setup +29.3 ps at SS, hold +3.94 ps at FF)
   PASS  frozen       7 of 7 items passed     (24 cells added, none removed, resized or moved)
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed   (skew 34.7 ps)
   PASS  power        4 of 4 items passed     (143.052 mW on the workload)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed     (1.64%)
   PASS  mutants      2 of 2 items passed     (100% of 30, 95% of 20 in control logic)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed     (cycles per window 6.21, one out 6.48, two out 8.56)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hrc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partition gave setup +39.4 ps and hold +6.77 ps, 3,298.61 um2 of cells and 24.140 mW, as
in release 1.3. The release 1.3 top gave +29.4 ps and +3.94 ps, 6,670.39 um2 and 143.041 mW.
The ECO top gave 6,674.27 um2 of cells and 38,943 placed cells, with 49 nets routed again.

Own checks
----------

From the same ``make signoff``, the target's own lines::

   RESET KNOWN PASS: every output known for 400 fab_clk cycles after reset
   SCAN SHIFT PASS         (ECO top, 20 chains, chain 16 at 974 flops)
   CLOCK WIRES PASS        (hrc_match and the ECO top)
   FLAT TIMING PASS        (func and shift, SS and FF; boundary skew 15.8 ps at SS, 13.9 ps at FF)
   hrc_match floorplan check passed
   hrc_top floorplan check passed
   MODEL CHECK PASS        (the ECO top and hrc_match, SS and FF)
   CONSTANT REGISTERS PASS hrc_top: 0 flops, at most 0   (synthesized patched RTL, 9,088 flops)
   CONSTANT REGISTERS PASS hrc_match: 0 flops, at most 0
   INDEX MONITOR PASS
   ECO BENCH PASS: 22 runs on the patched RTL
   every new run fails on the release 1.3 RTL as expected
   ECO MUTANTS PASS: every hand mutant caught
   the ECO stages stop on the gated leaf and on the 1.3 endpoints under the aim as expected
   every other bad case rejected as expected (reset, scan shift x5, setup report, clock wires,
   hold cells, floorplan, scan length, ECO trunk, model, constant registers, index monitor)
   SIGNOFF TARGET PASS

Flat timing of the ECO top (both netlists, the final SPEF of each level): func setup +25.1 ps
and hold +6.0 ps at SS, hold +3.9 ps at FF; shift setup +195.7 ps at SS. ``make hold-cells``:
2,042 hold-repair cells, 38,955 placed cells, 62 hold cells on core chain links. ``make
handoff`` in the same clone wrote the 28-line manifest with the ECO top's GDS and views and the
partition's.

CI ran on 54d0d81 in a fresh clone with an empty HOME and passed, the ECO step with lock,
design and bench of ``hrc_top_eco`` (67 s), in about 12 minutes while the release run shared
the machine.

Not checked
-----------

The list of ``runs/eco_partition_disable.rst`` stands. Release 1.3's listed weaknesses stand
too: typical-only macro views, empty macro GDS cells, the top's mutant 91 and the partition's
3, 90 and 93 surviving within the bars, and the 4 ps between the setup report and sign-off.
