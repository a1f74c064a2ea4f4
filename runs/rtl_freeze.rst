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
