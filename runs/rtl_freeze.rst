RTL freeze
==========

The RTL is frozen at commit e93dc6a. The last functional changes were the aligner's word
sort and row select and the mapper's three-stage multiply (552441b, a70ca59, 82bcc8a), which
the top's first placement called for (size 31,072 cells, aligner row stage +88 ps, mapper
+84 ps). Commit e93dc6a changed only assertions, so that they hold from the random starts of
the gate-level runs, and both synthesized netlists stayed byte for byte the same.

From here on the continuous integration also runs coverage (90% of lines and branches), and
an RTL change needs a reason from a report, a review or a failing test. At the freeze the
bench covered 100% of the lines and branches of both levels, and caught 30 of 30 and 19 of 20
mutants at the top and 29 of 30 and 18 of 20 in the partition.

Release 1.2
-----------

The RTL of release 1.2 is frozen at commit 4a89026, whose one change sets the scoring
partition's index in the merge (``merged[44:43] = 2'(p)``, finding P1 of
``doc/design_review.rst``). The bench came first and failed on the 1.1 RTL in all 12 runs.
The freeze runs were repeated on the 1.2 RTL:

* lint: ``verilator --lint-only -Wall`` on each level gives the same warnings as on the 1.1
  RTL (175 at the top, 135 of them the latch of the kit's clock gate model, and 35 in the
  partition), and six more in the template macro model, all on the stored bit error hook
  of the bench;
* coverage: 887 of 887 lines and 333 of 333 branches at the top;
* mutants: 30 of 30 over all modules and 19 of 20 in control logic at the top, with the
  survivor of releases 1.0 and 1.1 (mutant 91). The draw placed no mutant on the new line,
  so two were made by hand in copies of the merge: the index's low bit inverted, and bit 44
  stuck at 0. Each failed all 12 bench runs in sign-off's bench check, and the first is now
  the case of ``make index-monitor-case``.

The partition's synthesized netlist did not change.

Release 1.3
-----------

Commit b98884e removes the result registers that could only hold a constant (finding N1 of
the design review). The merge, the result FIFO and the result port carry the 52 bits that a
result can set (``hrc_pkg::result_pack`` and ``result_unpack``), the result port drives bits
63 and 42:32 at zero, and the partition no longer registers the normalizer's square carry bit
31. The freeze runs were repeated in a clean clone of b98884e with four threads. Sign-off's
lock item was not run, because the clone did not stand beside the locked files (sign-off gave
it N/A). Compared by hand, the six files in ``tb/`` and both limits files were the same byte
for byte as the locked copies. The lock item passed in the layout runs of the same RTL
(``area_recovery.rst``).

The figures against release 1.2:

==========================================  ==================  ==================
Check                                       Release 1.2         Release 1.3
==========================================  ==================  ==================
Lint warnings at the top                    175 (135 latch)     192 (151 latch)
Lint warnings in the partition              35                  36
Lint warnings in the template macro model   6                   6
Lines covered at the top                    887 of 887          888 of 888
Branches covered at the top                 333 of 333          333 of 333
Lines covered in the partition              not recorded        210 of 210
Branches covered in the partition           not recorded        83 of 83
Mutants caught at the top                   30 of 30            30 of 30
Control mutants caught at the top           19 of 20            19 of 20
Mutants caught in the partition             29 of 30 (freeze)   29 of 30
Control mutants caught in the partition     18 of 20 (freeze)   18 of 20
==========================================  ==================  ==================

Lint
~~~~

The lint command was not recorded for release 1.2, so we took the one that gives its counts
again on b727434, and ran it on b98884e::

  verilator --lint-only -Wall --top-module hrc_top <files of design.json> macros/*.v
  verilator --lint-only -Wall --top-module hrc_match <files of designs/hrc_match.json> \
      macros/ICGx1_ASAP7_75t_L.v macros/fakeram_256x128.v

There are 17 more warnings at the top and one more in the partition, and none of them shows
a fault. The 16 new latch warnings are the entry clock gates of the result FIFO. With
``WIDTH`` at 52 that FIFO is a module of its own, so Verilator reports its 16 gates apart
from those of the 64-bit clip FIFO, where release 1.2 reported the gates of both FIFOs once::

  %Warning-LATCH: macros/ICGx1_ASAP7_75t_L.v:11:3: Latch inferred for signal
    'hrc_top.u_result_fifo.g_entry[0].u_gate.u_cell.enable_latched'

The other new warning is on a changed line. ``result_pack`` reads no bit 63 or 42:32 of its
argument, which is its purpose. The package is read at both levels, so it shows in both::

  %Warning-UNUSEDSIGNAL: rtl/hrc_pkg.sv:44:71: Bits of function variable are not used:
    'result'[63,42:32]

The merge, the result port, the FIFO and the normalizer's variance line give no warning.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both levels were run with ``signoff run signoff/NAME.toml --only design,bench,coverage,mutants
-j 4``, and every item passed. The bench check passed all 16 items at the top (the 12 runs,
the dut, both clocks and the reset) and all 14 in the partition (11 runs). The top's
survivor is mutant 91, as in releases 1.0 to 1.2, and the partition keeps three:

=========  =======  ============================================================================
Level      Mutant   Change
=========  =======  ============================================================================
Top        91       ``rst_n`` stuck at 1 in ``hrc_window_slot.sv:111``, in the logic of a
                    slot's ``busy``
Partition  3        ``operand_y[12]`` stuck at 0 in ``~operand_y`` (``hrc_normalizer.sv:186``)
Partition  90       the class queue's ``push`` stuck at 1 as the enable of ``thr_failure``
                    (``hrc_class_queue.sv:46``)
Partition  93       ``front_valid[1]`` inverted as the enable of ``front_flat``
                    (``hrc_normalizer.sv:142``)
=========  =======  ============================================================================

At the top, mutant 94 was proved equivalent, and 20 and 98 (a frame bank's write enable
under ``scan_en``) were set aside by rule and drawn again. In the partition, 22 was proved
equivalent and 9 was set aside.

No mutant of either draw lies on a line changed by b98884e. The nearest are the result
FIFO's entry 8 gate enable (top mutants 12 and 97), the result port's ``res_valid`` (26) and
the enable of ``front_square_carry`` on the normalizer's unchanged line 101 (partition mutant
109), all caught. We therefore drew again with ``--only mutants --seed N``:

=========  ====  ===========  ===========  ===============================================
Level      Seed  All          Control      Survivors
=========  ====  ===========  ===========  ===============================================
Top        1     29 of 30     16 of 20     15, 90, 92, 100 and 104
Top        2     29 of 30     18 of 20     2, 100 and 108
Partition  1     29 of 30     20 of 20     28
Partition  2     29 of 30     19 of 20     31 and 102 (the same change, drawn twice)
=========  ====  ===========  ===========  ===============================================

Two of these draws landed on changed lines, and both were caught in the ``flush`` run: top
mutant 21 of seed 2 inverts bit 25 of ``result_pack(merged)`` in the merge, and partition
mutant 33 of seed 2 inverts bit 30 of the variance subtraction. Every draw still passes the
bars. The other survivors lie in lines that b98884e did not change, but three of them (15 of
top seed 1, 2 and 108 of top seed 2) are in the reset handshake of the result FIFO
(``u_result_fifo.u_rd_reset`` and ``u_wr_reset``), whose module is unchanged. These seeds were
not run on the release 1.2 RTL, so we cannot say whether any survivor is new.

Hand mutants
~~~~~~~~~~~~

We also made mutants by hand on the changed lines, each in its own copy of the clone, and
ran sign-off's bench check on each (``--only design,bench``). Every one was caught:

============================================================  ==============  ==============
Hand mutant                                                   Top runs        Partition runs
                                                              failed          failed
============================================================  ==============  ==============
``result_unpack`` drives bit 63 at 1                          12 of 12        not run
``result_unpack`` drives bit 31 at 0                          12 of 12        not run
``result_pack`` stores bit 43 at 0                            1 of 12         not run
``result_pack`` swaps bits 44 and 43                          1 of 12         not run
``front_square_carry`` one place up in the variance           12 of 12        11 of 11
``front_square_carry`` one place down in the variance         12 of 12        11 of 11
============================================================  ==============  ==============

Note that the two mutants of the partition index (bits 44:43) failed only the
``template_error`` run. Sign-off's bench has no partition probes, so it takes the index from
the result itself and can judge it only where the stored bit error shows the partition::

  ERROR 5647.800 ns: tag 4 swath 0 row 7 col 40 class 3: result 0041b00009b2071a from
    partition 2 agrees with the intact template

The check meant for these bits in every run is ``make index-monitor``, which binds the window
monitor into each partition. Run in the copies of these two mutants, it failed all 12 runs of
each::

  FAIL  +test=workload: ERROR 5560.300 ns: tag 2 swath 0 row 7 col 141 class 4: result
    00224000f0a502c2, expected 00224800f0a502c2 (its window went to partition 1)
  INDEX MONITOR FAIL

What was not run
~~~~~~~~~~~~~~~~

Sign-off's lock item (see above), gate-level simulation and every check after synthesis
were not run for this record. They ran in the layout runs of the same RTL, which also ran
``make index-monitor`` on it (``area_recovery.rst``).

Release 1.5
-----------

Commit 311fac2 applies the two patches of release 1.4 to ``rtl/`` and ``tb/``, so the
partition disable register is part of the mainline. Before the commit, ``diff -r`` of both
folders against the patched copy that release 1.4's make had built (``build/hrc_top_eco/src``
of the development build of 54d0d81) found no difference. ``tests/cases/release_1_3_rtl.patch``
takes a copy of ``rtl/`` back to release 1.3, which ``make bench-new-case`` needs.

Sign-off's bench takes twelve runs. ``design.json`` keeps the eleven of release 1.3 but
``mixed +seed=2`` and adds ``partition_disable``, the run that holds every partition disable
sequence. ``mixed +seed=2`` and the ten partition disable runs run in ``make bench-all``,
which binds the partition monitors into the RTL as ``make index-monitor`` does.

Both levels were run with ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4`` on 311fac2, and every item passed. The lint
command of release 1.3 was run on the release 1.3 RTL and on 311fac2 with today's
Verilator (5.046). At the top both give the same 198 warnings, which differ from release
1.3's 192 only through the newer Verilator. The partition gains one warning, the
configuration address ``CFG_MATCH_DISABLE`` in the shared package, which only the top uses.

==========================================  ==================  ==================
Check                                       Release 1.3         Release 1.5
==========================================  ==================  ==================
Lint warnings at the top (Verilator 5.046)  198                 198
Lint warnings in the partition              42                  43
Lines covered at the top                    888 of 888          893 of 893
Branches covered at the top                 333 of 333          336 of 336
Lines covered in the partition              210 of 210          210 of 210
Branches covered in the partition           83 of 83            83 of 83
Mutants caught at the top                   30 of 30            30 of 30
Control mutants caught at the top           19 of 20            19 of 20
Mutants caught in the partition             29 of 30            29 of 30
Control mutants caught in the partition     18 of 20            18 of 20
==========================================  ==================  ==================

The survivors are those of release 1.3: mutant 91 at the top (``hrc_window_slot.sv:111``,
the aligner's reset held off), and mutants 3, 90 and 93 in the partition. The draw placed
no mutant on the partition disable lines, so sign-off's mutants say nothing about them.

The bench then gained the runs of release 1.5 (commits 84ac577 to 042950c): each random
draw in a statement of its own, so that both simulators give the same stimulus,
``partition_fabric_reset``, ``template_behind_clip`` and three partitions out of service. On
e6642e4, with the RTL unchanged, the checks of release 1.4 and the new ones ran from the
mainline (``tools/bench_checks.mk``)::

   BENCH ALL PASS: 28 runs on the RTL
   every partition disable run fails on the release 1.3 RTL as expected   (15 runs)
   BENCH MUTANTS PASS: every hand mutant caught                           (7 mutants)

``core_reset_kept`` is now caught at the ports: the combined run writes ``match_disable``
first, so the mutant's register, which has no reset, holds a known value, and after a core
reset with partition 0 out of service that partition scores no window. In release 1.4 it was
caught only by an RTL assertion (``hrc_gather.sv:189``).

Line counts past 65,535 lines
-----------------------------

Commit 05356f2 widens ``lines_cur`` and ``prev_lines`` to 17 bits and
``span_from_previous`` to 18 (``hrc_frame_writer``, ``hrc_band``, ``hrc_issue``), and the
reference model stops saturating its count (``runs/line_counts_scan_en.rst``). The lint
command above gives the top the same 198 warnings on becc1ff and on 05356f2, line for line
apart from line numbers. The record run of 56184a9 judged the RTL with sign-off's function
checks:

==========================================  ==================  ==================
Check                                       Release 1.5 RTL     05356f2
==========================================  ==================  ==================
Lines covered at the top                    893 of 893          893 of 893
Branches covered at the top                 336 of 336          336 of 336
Mutants caught at the top                   30 of 30            30 of 30
Control mutants caught at the top           19 of 20            19 of 20
Mutants caught in the partition             29 of 30            29 of 30
Control mutants caught in the partition     18 of 20            18 of 20
==========================================  ==================  ==================

The survivors are the same four (top 91, partition 3, 90 and 93). ``make bench-all`` passed
its 29 runs, and ``+test=long_swath`` fails on the RTL before the commit (``make
bench-line-count-case``).
