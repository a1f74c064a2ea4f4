Flat timing and the partition clock pins
========================================

Flat timing of the top with its four partitions (``make flat-timing``) failed on layout
939fef8 in two ways::

   setup WNS    -75.2 ps  TNS   -23104.4 ps   1908 failing endpoints  worst scan_en -> u_match3/g_template[3].u_ram.u_ram/we_in
   Largest skew across the boundary: 40.1 ps, limit 30 ps

scan_en
-------

The top's constraints gave scan_en an input delay on core_clk and a second one on fab_clk.
Each path from scan_en into a core register was then also a fab_clk to core_clk crossing,
bounded at 952 ps with the clock latency ignored. Into the partitions' macro enables that
bound lost the 290 ps of capture latency that the core_clk delay gets, and missed. At the
top alone these paths end at the partition pins, so only flat timing saw them.

Three exceptions that kept both delays were tried, each with a bound of one fab_clk period
on the paths from the other clock's delay:

================================  =========================================================
``-through``                      result in ``signoff run --only timing``
================================  =========================================================
``[get_ports scan_en]``           exceptions: matches no path in any mode
``[get_nets scan_en]``            constrained and exceptions: the timer crashed (signal 11)
the net's load pins               exceptions: matches no path in any mode
================================  =========================================================

The sign-off audit treats each as an exception that covers nothing, although the flow's
timer applied them. scan_en now has only the core_clk delay (commit a506e74). Its paths to
the fabric registers are crossings under the 952 ps bound, which is tighter than a fab_clk
delay would be, and the flow met it.

Partition clock pins
--------------------

The tree builder balances each partition's clock pin as a sink with the insertion delay of
the partition's Liberty model. On its own estimates it left the partitions' registers 15 to
23 ps ahead of the top's mean at SS, and routing moved them 28 to 40 ps ahead. The clock
tree stage now buffers each partition clock pin (BUFx4f, one at a time) until its registers
come at least 10 ps after the top's mean at SS on the estimates (commit bc660b8). Two or
three buffers a pin were needed.

Results
-------

==============================  ============  ============  ============
flat timing                     939fef8       a506e74       7c75828
==============================  ============  ============  ============
setup, func at SS               -75.2 ps      +72.1 ps      +68.4 ps
hold, func at FF                +9.5 ps       +9.5 ps       +9.5 ps
boundary skew at SS             40.1 ps       23.7 ps       22.2 ps
boundary skew at FF             13.2 ps       19.6 ps       19.7 ps
==============================  ============  ============  ============

The whole sign-off run of the top on layout a506e74 passed, its timing checks among them (slack,
constrained, exceptions, clocks, sdc). The buffer count a pin is set on placement estimates
and moves by about 17 ps a buffer at SS, so the boundary skew differs by a few ps from one
layout to the next.
