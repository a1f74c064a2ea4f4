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

WNS is over every endpoint, ports included. The register column is the worst path that
starts and ends at a register, which carries no port budget.

=========  =====  ==========  ==========  ===============  ===============  ===========
level      mode   WNS aged    WNS OCV     registers aged   registers OCV    TNS aged
=========  =====  ==========  ==========  ===============  ===============  ===========
hrc_match  func   +30.9 ps    +54.1 ps    +159.0 ps        +209.3 ps        0
hrc_match  shift  +3751.6 ps  +3760.3 ps  +9207.0 ps       +9257.3 ps       0
hrc_top    func   +101.8 ps   +137.2 ps   +112.7 ps        +165.9 ps        0
hrc_top    shift  -1703.2 ps  -1664.7 ps  +557.6 ps        +582.0 ps        -3000.9 ps
=========  =====  ==========  ==========  ===============  ===============  ===========

The worst paths were the same with and without aging in functional mode:

=========  ======================================================================
level      worst path in func
=========  ======================================================================
hrc_match  ``scan_en`` to the enable of template macro 3's clock gate (port path)
hrc_match  ``u_normalizer.operand_y[3]`` to ``u_normalizer.stage_sum[26]`` (registers)
hrc_top    ``scan_en`` to ``u_clip_fifo.g_entry[11].word[55]`` (port path)
hrc_top    ``u_mapper.operand_coef[11]`` to ``u_mapper.slice_product_2[34]`` (registers)
=========  ======================================================================

Aging costs about 50 ps on the worst register paths of both levels (50.3 ps in the
partition, 53.2 ps at the top), a little over 5% of the 952 ps period. On the port paths
it costs less (23 to 35 ps), because their input delay is not derated.

Shift at the top
----------------

Two endpoints fail in shift, by the same amount with and without aging, so this is a
constraint matter and not a timing one. ``scan_in[19]`` and ``scan_out[19]`` belong to the
``fab_clk`` chain and carry a 2 ns delay on both clocks. The crossing bound between
``core_clk`` and ``fab_clk`` (952 ps, ignoring latency) then applies to the
``core_clk``-referred delay:

* ``scan_in[19]`` to ``u_result_fifo.g_pointer_sync[1].u_wr.first`` (SI) misses by
  1703.2 ps,
* ``u_clip_fifo.g_entry[10].word[30]`` to ``scan_out[19]`` misses by 1297.7 ps.

In functional mode the same ports carry 190 ps and pass. The top's constraints must keep
the chain 19 ports out of the crossing bound, or give them their ``fab_clk`` delay alone.

Not covered here: hold, the FF corner and paths inside the partitions at the top. The
flat timing run covers all three.
