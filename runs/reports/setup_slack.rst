Setup slack with and without the aging derate
=============================================

The long-life grade stacks a 7% late derate on every cell delay at SS, data and clock,
on top of the standard OCV. This report shows what that factor costs on the routed
layouts of both levels. Each figure comes from the level's routed netlist and extracted
parasitics at SS (0.63 V, 100 C) with propagated clocks, in one timing session per mode
and derate, as sign-off reads them. ``make setup-slack`` runs ``scripts/setup_slack.tcl``
and writes the table to ``build/reports/setup_slack.txt``. The top was read as routed,
with the views of the routed partition that it was built on.

With the full derate, cells take 1.05 x 1.07 late and 0.95 early, nets 1.05 late and
0.95 early, and the typical-only macros 1.10 x 1.07 late and 0.90 early. The OCV-only run
drops the 1.07 and keeps everything else. The constraints apply the factor only when
``SIGNOFF_ROLE`` is ``slow``, so the OCV-only run reads the same slow Liberty with the
role set to ``typical``, which the constraints use for nothing else. The script reads the
factor back from the constraints and stops if it is not the one asked for.

The top is timed with the partitions by their Liberty views, as at sign-off, so its
figures leave out the paths inside the partitions. The flat timing report covers those.
The macros have typical views only, so paths through them are estimates.

Results
-------

WNS is over every endpoint, ports included. The register columns give the worst path that
starts and ends at a register, which carries no port budget.

=========  =====  ==========  ==========  ==============  =============  ==========
level      mode   WNS aged    WNS OCV     registers aged  registers OCV  TNS aged
=========  =====  ==========  ==========  ==============  =============  ==========
hrc_match  func   +32.7 ps    +59.9 ps    +169.9 ps       +217.1 ps      0
hrc_match  shift  +3735.1 ps  +3755.2 ps  +9217.9 ps      +9265.1 ps     0
hrc_top    func   +70.5 ps    +107.8 ps   +149.5 ps       +204.9 ps      0
hrc_top    shift  +547.3 ps   +569.4 ps   +552.9 ps       +577.7 ps      0
=========  =====  ==========  ==========  ==============  =============  ==========

The worst paths over all endpoints start at ``scan_en``, which is timed outside shift as a
slow data input:

=========  ========================================================================
level      worst path in func
=========  ========================================================================
hrc_match  ``scan_en`` to the chip enable of template macro 3, both runs
hrc_match  ``u_normalizer.operand_y[3]`` to ``u_normalizer.stage_sum[26]`` (registers)
hrc_top    ``scan_en`` to the scan enable of a clip FIFO word, a crossing into
           ``fab_clk`` bounded by one core period, both runs
=========  ========================================================================

The table is from the final layouts (partition 2cde3af, top 7c75828). Aging costs 47.2 ps
on the worst register path of the partition and 55.4 ps at the top, 5% and 6% of the 952 ps
period. On the port paths it costs less (27 to 37 ps), because their input delay is not
derated.

Shift at the top
----------------

On the top's earlier layout (2cde3af) two endpoints failed in shift by 1.7 and 1.3 ns with
and without aging alike, a constraint matter and not a timing one. ``scan_in[19]`` and
``scan_out[19]`` belong to the ``fab_clk`` chain but also carried a ``core_clk`` delay,
which the 952 ps crossing bound then caught. The constraints now time every scan port
against its own chain's clock only (939fef8), and shift passes with +547.3 ps on the final
layout.

Not covered here: hold, the FF corner and paths inside the partitions at the top. The
flat timing run covers all three.
