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
