Release 1.3: constant registers removed
========================================

No result sets bit 63 or bits 42:32, yet up to release 1.2 the top registered them at all 18
stages of its result path, and the partition registered ``u_normalizer.front_square_carry[31]``,
which is always zero (design review N1). Release 1.3 takes them out in the RTL (commit b98884e,
``rtl_freeze.rst``) and lays out both levels again from the RTL with the committed flow.

What was removed
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - unit
     - registers
     - flops
     - now
   * - ``u_band.u_merge``
     - ``result_data[63,42:32]``
     - 12
     - 52-bit register
   * - ``u_result_fifo``
     - ``g_entry[15:0].word[63,42:32]``
     - 192
     - 16 words of 52 bits
   * - ``u_result_port``
     - ``res_data[63,42:32]``
     - 12
     - 52-bit ``res_word``, and the port's 12 bits from one tie cell
   * - ``u_normalizer`` (partition)
     - ``front_square_carry[31]``
     - 1 a copy
     - ``front_square_carry[30:10]``

``make constant-registers`` now fails on any register found, and finds none at either level (0
of 9,084 flops at the top and 0 of 2,621 in the partition). Its case ties the data input of the
merge's ``result_data[31]`` low: the count then fails, naming that flop, the 16 FIFO words and
``res_word[31]``. The same netlist with ``res_word[31]`` also fed from its inverted output must
give 17, without that register. The two partition cases (an unknown cell, a missing
``endmodule``) are still rejected.

Three further changes came with the new layouts. Sign-off's structure check failed on the
twelve constant result outputs, which it now lists under ``[[allow]]`` with their reason. The
scan shift case that ties the test enable of clip FIFO entry 0's clock gate low passed the scan
shift check on the first new top, so that entry's flops still shifted, and the case now ties
the test enables of all 16 entries low, since at most one entry's functional enable is high in
a cycle. It fails there as it should. The ECO stage of the top lets the 64 write mask pins of
each frame bank share one tie cell (below).

Before and after
----------------

Release 1.2 figures come from a rebuild of commit fbe5f87 here, whose partition and top DEFs
matched the release run's by SHA-256, with ``signoff run --only`` on it. Release 1.3 figures come
from the layouts of commit ffbc7d9 in the development build, with the sign-off run of those files
(setup and hold at the worst corner). Flops, clock pin load and clock buffers were counted from
the final netlists, with the clock pin capacitance of the SS Liberty. At the top, power by group
is the top's own, each partition copy counting 24.26 mW (1.2) or 24.14 mW (1.3) apart.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - figure
     - top 1.2
     - top 1.3
     - partition 1.2
     - partition 1.3
   * - synthesized cells
     - 29,900
     - 29,668
     - 19,083
     - 19,165
   * - flops
     - 9,300
     - 9,084
     - 2,622
     - 2,621
   * - placed cells (sign-off)
     - 39,407
     - 38,919
     - 28,083
     - 27,946
   * - placed cells (``make hold-cells``)
     - 39,419
     - 38,931
     -
     -
   * - cell area (um2)
     - 6,713.45
     - 6,670.39
     - 3,315.78
     - 3,298.61
   * - clock pin load at SS (fF)
     - 4,706.4
     - 4,605.7
     - 1,216.9
     - 1,217.0
   * - clock buffers
     - 1,101
     - 735
     - 72
     - 77
   * - hold-repair cells
     - 2,137
     - 2,042
     - 1,025
     - 957
   * - tie cells
     - 513
     - 9
     - 1
     - 1
   * - power: clock (mW)
     - 2.927
     - 2.795
     - 1.413
     - 1.337
   * - power: sequential (mW)
     - 5.426
     - 5.421
     - 4.113
     - 4.114
   * - power: combinational (mW)
     - 5.318
     - 5.683
     - 4.133
     - 4.089
   * - power: macros (mW)
     - 32.643
     - 32.584
     - 14.603
     - 14.600
   * - workload power, whole block (mW)
     - 143.363
     - 143.042
     - 24.262
     - 24.140
   * - setup slack (ps)
     - +37.4
     - +29.4
     - +35.1
     - +39.4
   * - hold slack (ps)
     - +3.82
     - +3.94
     - +8.17
     - +6.77

The partition's cell area and power fell by 0.5%. Its synthesized cell count rose by 82 with
one flop fewer, which is synthesis taking another mapping of the normalizer's front stage.

At the top, the removed flops and their clock load show directly: 216 flops, 100.7 fF of clock
pin load and 0.13 mW of clock power. The clock tree came out with 366 fewer buffers, mostly leaf
buffers (766 to 442). The new placement also closed differently. Setup is 8 ps tighter than on
the release 1.2 layout, so threshold recovery left 17,099 logic cells in RVT against 17,577, and
the top's combinational power rose by 0.37 mW. Placement repair also rebuilt less logic than on
1.2 (the 1.2 top lost 482 logic cells there and 1.3 lost 111), which left 298 more logic cells
and 18.4 um2 more buffer area on the routed top. The top's own power is 0.17 mW above 1.2, and
the whole block's is 0.32 mW below it because each partition copy dropped 0.12 mW.

Shared tie cells
----------------

Placement repair gives every tied macro pin its own tie cell, so the 8 frame banks' write masks
(``wmask_in``, all ones) held 511 ``TIEHIx1`` cells. The pins of one mask stand 0.144 um apart
along 9 um of the bank's edge, and a tie cell has no timing arc and no capacitance limit. The ECO
stage of the top now keeps one tie cell for each bank and routes its net again, with every other
cell in place. That took 504 cells and 22.0 um2 out of the routed top (6,692.44 to 6,670.39 um2,
39,423 to 38,919 placed cells), and sign-off's electrical, routing, LVS and equivalence checks
passed on the result.

Attempts on the cell area
-------------------------

The target for the top's cell area is at most 6,650 um2, and the best layout has 6,670.39 um2.
Each attempt below started from the same netlist and was judged at the final stage.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - attempt
     - cell area (um2)
     - result
   * - first layout of the 1.3 RTL (d369092)
     - 6,692.44
     - 39,423 placed cells; the other targets met
   * - power recovery after the global route repair
       (``repair_timing -recover_power 100``, 10 ps of setup kept)
     - 6,707.87
     - 3,354 cells resized, 2,056 of them up: the recovery trades area
       for leakage by moving cells to RVT
   * - setup slack spent on area by placement and repair, without and
       with a lower price of speed in area (0.6% of area per 1% of period)
     - not routed
     - area after placement within 1.6 um2 of the first layout in both;
       the ECO stage then stopped, in the first on the clock root's slew
       with its largest buffer, in the second on a leaf clock net off M6
       and M7
   * - tie cells shared at placement, 8 and then 64 pins a cell
     - 6,708.16 (64)
     - with 8 the ECO stage stopped on a clock trunk net off M6 and M7;
       with 64 repair placed 384 more buffers and 138 more hold cells
   * - tie cells shared by the ECO stage on the routed top (ffbc7d9)
     - 6,670.39
     - taken: 504 cells out, every other cell in place

What limits the area is the placement and repair of the top: the same netlist lands 20 to 40
um2 apart from one placement to the next, more than the 63 um2 that the removed flops free. The
target stays open under its own key in ``signoff/pending`` with this figure.

Not checked
-----------

The release 1.2 power groups come from a sign-off run without its partitions, whose figures are
each copy's own. The counts of flops, clock pin load and clock buffers come from the netlists and
not from a sign-off check. The attempts that were not taken were not run through sign-off.
