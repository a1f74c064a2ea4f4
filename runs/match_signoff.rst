Partition sign-off, first whole run
===================================

``hrc_match`` went to GDS with the clock tree, routing and fill of the flow (commit
0b1fc1a) and through one whole ``signoff run signoff/hrc_match.toml``. The verdict was
``SIGNOFF FAIL``: 24 checks passed, four failed::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: win_tmpl_write
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.50343 % (at most 0.5), 3.52 mV at hold9546 (91.773, 63.72)
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: ... hrc_merge.sv:184: Assertion failed in hrc_tb.dut.u_band.u_merge.pick_one_hot
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for hrc_match

Timing passed at every corner in both modes: setup +34.8 ps at SS, hold +9.6 ps at FF,
clock skew 11.1 ps, insertion 167 ps at SS, clock slew 35 ps. DRC, LVS and routing were
clean.

Layout fixes
------------

``win_tmpl_write`` was the one input whose first load was logic, not a buffer. The place
stage now puts a buffer on every port before repair, as sign-off asks.

The VSS drop peaked in the column of datapath beside the failure macros (x = 84 to 96 um),
where the hold buffers of the macro inputs crowd and the nearest M5 strap stood up to
5.4 um away. The M5 straps now stand at 2.7 um.

A partial run (``--only electrical,ir,slack,clocks,routing,placement``) on the rebuilt
layout (commit 48e81c9) passed all six.

=====================  ==============  ==============
figure                 before          after
=====================  ==============  ==============
setup (SS, signoff)    +34.8 ps        +33.1 ps
hold (FF, signoff)     +9.6 ps         +9.2 ps
IR drop VSS            0.503 %         0.225 %
port buffers           1 missing       none missing
clock skew             11.1 ps         7.8 ps
clock insertion (SS)   167 ps          171 ps
clock slew             35.0 ps         32.4 ps
placed cells           28,122          27,919
utilization            60.2 %          60.0 %
=====================  ==============  ==============

Later layouts
-------------

The partition was rebuilt twice more: once when the RTL changed under it (check guards in the
matcher, edited in the working tree by another change) and once with the clock trees built to
54 ps (commit 2cde3af). That last layout passed a partial run of twelve checks (placement,
macros, grid, equiv, electrical, parasitics, slack, lvs, routing, clocks, drc, ir):

=====================  ==============
figure                 2cde3af
=====================  ==============
setup (SS)             +35.1 ps
hold (FF)              +8.2 ps
IR drop                0.194 %
clock skew             6.8 ps
clock insertion (SS)   170 ps
clock slew             34.7 ps
port skew              3.6 ps
placed cells           28,083
utilization            60.1 %
=====================  ==============

Open
----

``gatesim`` fails in every run of the bench, on the synthesized and the routed netlist
alike, at an assertion of the merge in the top's RTL (``pick_one_hot``), which the
partition's netlist reaches from a random start. This is not a layout fault and is left to
the RTL, where check guards were being added at the time. ``record`` needs a run with
``--record`` and its row committed in ``runs/signoff.csv``; that run was not made. The whole
run was not repeated, so ``bench``, ``coverage``, ``mutants``, ``power`` and the constraint
checks (``sdc``, ``constrained``, ``exceptions``) stand on the first layout only.

Whole run on the final layout
-----------------------------

The whole run was made again on the final layout (commit 2cde3af, RTL frozen at e93dc6a),
after the assertions were made to hold from a random start and with the specification's
3 mW per template macro counted for power and IR drop (each instance gets 2.9 mW on top of
Liberty's 0.13 to 1.38 mW on the workload). It passed::

   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed  (0.194 % VDD, 0.184 % VSS, at most 0.5)
   PASS  slack        33 of 33 items passed (setup +35.1 ps at SS, hold +8.2 ps at FF)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS hrc_match: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Power on the workload came to 24.3 mW with the macro top-up (12.7 mW without). Its
figures are recorded in ``runs/signoff.csv``. Three mutants survive, within the bars: one
in redundant sign-correction logic of the normalizer's multiplier, and two in the class
queue and the normalizer's front end whose effect no window spacing that the gather allows
can show. The template macros have typical views only, so paths and power through them are
estimates. The drc note says the deck ran on 36 of the die's 168 windows.

The partition's passing report was later removed by a mistaken dry run of ``make signoff``
(``runs/top_signoff.rst``), and the whole run was made once more into its own folder on the
same layout. It passed again, now with the record check against ``runs/signoff.csv``::

   PASS  record       15 of 15 items passed
   SIGNOFF PASS hrc_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults


Release runs and a fourth survivor
----------------------------------

The partition's layout did not change after 2cde3af. Its whole runs at 08a9a17, at
3b827e4 with ``--record`` and at a0da2cd under the release bars (``release_1_0.rst``) all
gave SIGNOFF PASS, with the lock and the outline goal judged. Their mutants check passed
with four survivors, one more than the record above names::

   note: survivor 101 (control): rtl/hrc_class_queue.sv:48: bit 2 of 'thr_nominal[write_index] <= push_thr_nominal' stuck at 0 as the condition of ...

The check's table (``mutants.csv``) places it exactly: "bit 2" is bit 2 of the entry
decode, and the mutant drops the write of bit 1 of the nominal threshold into queue entry 2
only, which then keeps the value of its random start. No run classified a window whose
nominal score lay within 2 LSB of its threshold. After the release, ``+test=config`` got a
section of 32 windows, each against a nominal threshold set at its model score or one
above it, so that any of the threshold's bits 0 to 3 read wrongly flips the decision
(b8b65c2). On a copy of the RTL with that write dropped by hand the run failed::

   ERROR 3512.800 ns: tag 43 swath 0 row 25 col 211 class 2: result 02b10000f660069e, expected 02b12000f660069e
   BENCH FAIL

A run of ``signoff run signoff/hrc_match.toml --only design,bench,mutants`` on that
commit then listed mutant 101 as caught by ``test=config``, with the three survivors above
left. The section's windows reach queue entries through the partitions' own traffic, so
only the kill in the sign-off's draw shows that entry 2 is covered. The layouts of the
release did not change.
