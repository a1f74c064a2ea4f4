Setup slack with and without the aging derate
=============================================

The long-life grade stacks a 7% late derate on every cell delay at SS, data and clock
alike, on top of the standard OCV. This report gives the setup slack of both modes (func
and shift) with and without that factor, for each level and for the top timed flat with
its four partitions, and names the worst register path and the worst port path of each
run.

Layouts and run
---------------

Every figure below comes from the one run listed here, which reads the top that release 1.4 hands off. To refresh the report on other
layouts, rerun the command, replace the table under Results with
``build/reports/setup_slack.txt`` and change the commits in this table.

=====================  ==============================================================
layouts                the partition of release 1.3 and the top after the release 1.4
                       ECO, built from commit 54d0d81 in the release run of 1.4
                       (``build/hrc_match/final`` and ``build/hrc_top_eco/final``,
                       equal by SHA-256 to those of the record run)
parasitics             ``build/LEVEL/final/LEVEL.spef``, which sign-off's extractor
                       gives the final DEF since release 1.3 (``make rcx-LEVEL``)
command                ``make setup-slack``, run by ``make signoff`` in the record run
tables                 ``build/reports/setup/LEVEL.txt`` for ``hrc_match``,
                       ``hrc_top`` and ``flat``, all three in
                       ``build/reports/setup_slack.txt``
=====================  ==============================================================

How each run is timed
---------------------

Each mode and derate is a timing session of its own (``scripts/setup_slack.tcl``), on the
routed netlist and extracted parasitics at SS (0.63 V, 100 C) with propagated clocks, as
sign-off reads them. The top alone is timed with the partitions by their Liberty views, as
at sign-off. The flat run links the partition's routed netlist into every copy and reads
its SPEF onto each, with the top's constraints. The template macros inside the partitions
get the partition's derates there, because the top's constraints do not name them.

With aging, cells take 1.05 x 1.07 late and 0.95 early, nets 1.05 late and 0.95 early,
and the typical-only macros 1.10 x 1.07 late and 0.90 early. The OCV-only run drops the
1.07 and keeps everything else. The constraints apply the factor only when
``SIGNOFF_ROLE`` is ``slow``, so the OCV-only run reads the same slow Liberty with the
role set to ``typical``, which the constraints use for nothing else. The script reads the
factor back from the constraints (the aging column) and stops if it is not the one asked
for.

Every run gives two rows. A register path starts at a register or macro clock pin and
ends anywhere but an output port. At the top alone a partition's Liberty view counts as a
register, which is fair because every partition pin is registered on both sides. A port
path starts at an input port or ends at an output port. WNS, TNS and the count of failing
endpoints are over every endpoint and are the same on both rows. Crossings under their
952 ps bound and the reset paths are included in their class.

Results
-------

All 24 rows pass, with no failing endpoint::

   table     mode  run  aging   WNS ps    TNS ps  ends  path     slack ps  start -> end
   hrc_match func  aged 1.070     39.3       0.0     0  register    177.3  u_control.first_row[0]$_DFF_P_/QN -> u_nominal_total.total[19]$_DFFE_PP_/D
   hrc_match func  aged 1.070     39.3       0.0     0  port         39.3  scan_en -> g_template[1].u_ram.u_ram/ce_in
   hrc_match func  ocv  1.000     65.2       0.0     0  register    228.6  u_normalizer.operand_y[6]$_DFF_P_/QN -> u_normalizer.stage_sum[31]$_DFF_P_/D
   hrc_match func  ocv  1.000     65.2       0.0     0  port         65.2  scan_en -> g_template[1].u_ram.u_ram/ce_in
   hrc_match shift aged 1.070   3727.1       0.0     0  register   9225.3  u_control.first_row[0]$_DFF_P_/QN -> u_nominal_total.total[19]$_DFFE_PP_/D
   hrc_match shift aged 1.070   3727.1       0.0     0  port       3727.1  g_two_arrays.u_failure_array.weights[78]$_DFF_P_/QN -> scan_out[0]
   hrc_match shift ocv  1.000   3757.5       0.0     0  register   9276.6  u_normalizer.operand_y[6]$_DFF_P_/QN -> u_normalizer.stage_sum[31]$_DFF_P_/D
   hrc_match shift ocv  1.000   3757.5       0.0     0  port       3757.5  g_two_arrays.u_failure_array.weights[78]$_DFF_P_/QN -> scan_out[0]
   hrc_top   func  aged 1.070     25.1       0.0     0  register     25.1  u_band.g_bank[7].u_bank.u_macro/rdata_out[55] -> u_band.u_gather.g_aligner[0].u_aligner.g_parity[1].g_byte[6].byte_held[7]$_DFF_P_/D
   hrc_top   func  aged 1.070     25.1       0.0     0  port         36.3  scan_en -> u_clip_port.fifo_data[59]$_DFF_P_/SE
   hrc_top   func  ocv  1.000     74.3       0.0     0  register     92.1  u_band.g_bank[7].u_bank.u_macro/rdata_out[55] -> u_band.u_gather.g_aligner[0].u_aligner.g_parity[1].g_byte[6].byte_held[7]$_DFF_P_/D
   hrc_top   func  ocv  1.000     74.3       0.0     0  port         74.3  scan_en -> u_clip_port.fifo_data[59]$_DFF_P_/SE
   hrc_top   shift aged 1.070    195.7       0.0     0  register    195.7  u_result_fifo.g_entry[0].word[17]$_DFF_P_/QN -> u_result_port.res_word[17]$_DFFE_PP_/D
   hrc_top   shift aged 1.070    195.7       0.0     0  port        445.8  core_rst_n -> u_core_reset_sync.first$_DFF_P_/D
   hrc_top   shift ocv  1.000    241.9       0.0     0  register    241.9  u_result_fifo.g_entry[0].word[17]$_DFF_P_/QN -> u_result_port.res_word[17]$_DFFE_PP_/D
   hrc_top   shift ocv  1.000    241.9       0.0     0  port        473.3  core_rst_n -> u_core_reset_sync.first$_DFF_P_/D
   flat      func  aged 1.070     25.1       0.0     0  register     25.1  u_band.g_bank[7].u_bank.u_macro/rdata_out[55] -> u_band.u_gather.g_aligner[0].u_aligner.g_parity[1].g_byte[6].byte_held[7]$_DFF_P_/D
   flat      func  aged 1.070     25.1       0.0     0  port         38.2  scan_en -> u_clip_port.fifo_data[59]$_DFF_P_/SE
   flat      func  ocv  1.000     74.9       0.0     0  register     92.1  u_band.g_bank[7].u_bank.u_macro/rdata_out[55] -> u_band.u_gather.g_aligner[0].u_aligner.g_parity[1].g_byte[6].byte_held[7]$_DFF_P_/D
   flat      func  ocv  1.000     74.9       0.0     0  port         74.9  scan_en -> u_clip_port.fifo_data[59]$_DFF_P_/SE
   flat      shift aged 1.070    195.7       0.0     0  register    195.7  u_result_fifo.g_entry[0].word[17]$_DFF_P_/QN -> u_result_port.res_word[17]$_DFFE_PP_/D
   flat      shift aged 1.070    195.7       0.0     0  port        447.7  core_rst_n -> u_core_reset_sync.first$_DFF_P_/D
   flat      shift ocv  1.000    241.9       0.0     0  register    241.9  u_result_fifo.g_entry[0].word[17]$_DFF_P_/QN -> u_result_port.res_word[17]$_DFFE_PP_/D
   flat      shift ocv  1.000    241.9       0.0     0  port        473.8  core_rst_n -> u_core_reset_sync.first$_DFF_P_/D

What the 7% costs, in ps, from the table:

=========  =====  ========  =============  =========
table      mode   WNS       register path  port path
=========  =====  ========  =============  =========
hrc_match  func   25.9      51.3           25.9
hrc_match  shift  30.4      51.3           30.4
hrc_top    func   49.2      67.0           38.0
hrc_top    shift  46.2      46.2           27.5
flat       func   49.8      67.0           36.7
flat       shift  46.2      46.2           26.1
=========  =====  ========  =============  =========

On the worst register path in func aging costs 5% of the 952 ps period in the partition
and 7% at the top. Port paths lose less, because their input and output delays are not
derated.

Reading the table
-----------------

In func the partition's worst path is a port path from ``scan_en``, which is timed
outside shift as a slow input with a fifth of the core period, into the enable of template
macro 1. At the top the worst path runs from a frame bank's read data into the aligner's
byte register, at +25.1 ps with aging, 0.1 ps less than on the release 1.3 top. The bank's view is typical only and carries the
macro derates. The sign-off command reads the ECO top's worst setup at +29.3 ps
(``runs/release_1_4.rst``). Both now read the same parasitics, and the 4 ps between the two
readings were not looked into. The top's worst port path ends at the scan enable of a clip
port register, a crossing into ``fab_clk`` under the 952 ps bound.

The flat table shows the same worst paths as the top alone. No path inside a partition or
across its boundary is worse than those at the top.

In shift both clocks have a 10 ns period, but the crossing and reset bounds stay at one
core period. The top's worst paths are therefore a result FIFO word into the result port
register and the reset pin into its synchronizer, both under that 952 ps bound. Note that
the timer still checks the D pins against the shift clock with ``scan_en`` held at 1, so
the partition's register row in shift is the func path at 10 ns.

The fabric port path from ``res_ready``
---------------------------------------

Release 1.3's record gives the top's fabric port path as +49.6 ps at SS, func with aging,
against 1,250 ps of input delay in the 2.5 ns period. We timed it again on the release 1.3
routed top with its final SPEF, one corner a session as ``scripts/setup_slack.tcl`` does, and
read the same +49.6 ps at ``u_result_port.res_word[42]``. The data path takes 1,048.9 ps: the
port buffer and three slew buffers, 135 um west along the east channel and 45 um up the spine
to the result FIFO's read enable (at x = 192.7 um), two fanout buffers, the read mux gate of bit
42 (193.5, 198.6), four slew buffers back 80 um south and 93 um east, the register's load mux,
and a 111 ps ``HB4xp67`` at its D pin. The register stands at (286.1, 118.4), 44 um from the
east edge.

The read logic stays in the spine because everything it drives is there: the read pointer,
``res_valid``, the read mux and 23 of the register's load gates among the 16 FIFO entries,
which the merge writes from (181, 160). The floorplan keeps the FIFO out of the east channel on
purpose, since the FIFO in the channel once left 1,820 tracks of overflow
(``runs/top_channel.rst``). The result register has no such anchor. Each bit takes D from the
read mux in the spine and drives a ``res_data`` pin at the east edge, so global placement split
the 52 bits: 26 in the spine, 14 in the channel mouth and 12 just west of it. Bit 42 already
stood at its place after global placement, and the mouth was only 28% full, so crowding did
not push it out. The 20 worst endpoints of this path are all among the 26 bits out of the
spine. The spine bits keep about 195 ps on it.

The ``HB4xp67`` repairs the register's own hold loop at FF: its inverted output through an
inverter and the load mux back to D, a ``fab_clk`` path with 75 ps of hold uncertainty. With
the cell it meets hold by +24.7 ps, and without it the path would read about -9.3 ps. An
``HB1xp67`` in its place reads -5.0 ps, so the larger cell is needed. Every other start point
through it keeps 181 ps or more, and the scan input has its own delay cells. The ECO stage's
threshold recovery later moved 15 of the path's cells from LVT to RVT, which slowed it further.

Release 1.2 did not have this path. Its register was ``res_data``, 64 bits, and all of it stood
beside the result FIFO in the south spine, so the worst ``res_ready`` path ended there at
+223.0 ps (on the release 1.2 build, whose SPEF came from the router's extraction). Release 1.3
replaced it with the 52-bit ``res_word`` (commit b98884e), and its new layout put the FIFO in the
north spine and half of the register toward the pins.

Release 1.5 fixed the path at its cause (``doc/plan.rst``, Result port region). The 53
flops of ``res_word`` and ``res_valid`` are held in an exclusive region at the centre of
the result FIFO's words through placement, and the ECO stage's threshold recovery leaves
the 288 cells in the fanout of ``res_ready`` in LVT. On the development layout of f78b8af
sign-off's setup report at SS (func, with aging) gives the path +342.3 ps at
``u_result_port.res_word[14]``, against +49.6 ps in release 1.3 and +49.8 ps in release 1.4.
The data path now runs from the port buffer through five slew buffers along the east
channel to the read enable (an ``OA21x2`` and an ``OR2x4``), three fanout buffers, the
register's load logic and one ``HB4xp67``, all in the spine, and takes 756 ps against 1,049
ps. The release run's figure is in ``runs/release_1_5.rst``.

====================================  ============  ============  ============
``res_ready`` to ``res_word`` at SS   release 1.3   release 1.4   release 1.5
====================================  ============  ============  ============
slack (sign-off, func with aging)     +49.6 ps      +49.8 ps      +342.3 ps
data path                             1,048.9 ps    about 1,049   756.1 ps
register bits outside the spine       26 of 52      26 of 52      0
====================================  ============  ============  ============

In release 1.4 the cause was placement, so its ECO, which may move no cell and resize none, left
the path as it is. A timing trial that put the 15 cells back to LVT in place read +204.9 ps,
with +21.5 ps of hold kept at bit 42, but that is a resize and was not taken. A later layout
should hold ``res_word`` and ``res_valid`` in a placement region beside the read mux in the
spine, as in release 1.2, or make the channel's blockage hard for these cells, and keep the
threshold recovery off this enable tree. The LVT trial was timing only, with no power,
legality or DRC check, and the top was timed with the partitions' Liberty views, not flat.

Parasitics against sign-off
---------------------------

Since release 1.3 the final SPEF of each level is the one that sign-off's extractor gives,
so this report, the hand-off, the partition's views and the model check read the same
parasitics as sign-off. The rest of this section is the study on release 1.1 that led there.

On release 1.1 both readings of the top's worst path have the same cells, the same clock
arrivals and the same reconvergence credit of 32 ps. Only the data arrival differs, by
16.4 ps, and every net on the path carries 3 to 5% more load in this report. The SPEF that
the report reads was written by the final stage from place and route's own extraction.
Sign-off reads the final DEF into a new database and extracts it again with OpenRCX.

We ruled out the usual suspects first. Both use the kit's ``rcx_patterns.rules``, which
holds a single model, and neither scales it by corner. Both see the same via resistances
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8, the values of the
kit's ``setRC.tcl``). The final database and the final DEF give the same capacitance on
every net when both are extracted by place and route, so the router's patches and the
database against the DEF make no difference. Nor do the fillers, and the constraints add
nothing to wires beyond the 1.05 late net derate that both readings apply. The settings of
place and route's extraction that were tried are listed in ``tools/README.rst``. None of
them came within 2% of sign-off's total unless it left neighbours out.

What is left is the extractor itself. With the same layout, rules and vias, place and
route's extraction reads 9.1% more capacitance over the whole top and 1.7% less
resistance. Far more of it goes to ground and less is coupling, and the excess grows
toward the lower layers:

==========================  ===============  ==========  ==========
nets of the top (40,345)    place and route  sign-off    difference
==========================  ===============  ==========  ==========
total wire capacitance      68.23 pF         62.56 pF    +9.1%
of it to ground             46.39 pF         29.08 pF    +60%
of it as coupling           21.84 pF         33.48 pF    -35%
resistance (sum)                                         -1.7%
==========================  ===============  ==========  ==========

Fitted per micron of wire over all nets, the excess is 22% on M2, 11% on M3, 6% on M4,
7% on M5, 3% on M6 and none on M7. On the path, the output of ``load_slew4267``
(``net4263``, 21 um on M5, 9 um on M6, 8 um on M4, 7 um on M2 and 3 um on M3) has
8.79 fF of wire against 7.83 fF at sign-off.

Sign-off is the judge, so the margins of the release rest on its reading: +37.4 ps of
setup and +3.8 ps of hold at the top. The heavier extraction made this report pessimistic
for setup, by 16 ps on the worst path, but optimistic for hold, since extra load slows the
short paths too. It also fed the partitions' timing models. What the report adds to
sign-off is the run without aging, the split into register and port paths and the flat
timing of the top with the partitions' netlists, and these are only as good as the SPEF
that they read.

In release 1.2 the mend was in the reports. ``make rcx-LEVEL`` extracted the level's final
DEF again with OpenRCX, the rules file and the via resistances of ``setRC.tcl``, into
``build/LEVEL/rcx/LEVEL.spef`` (``flow/rcx.tcl``), and the setup slack report and flat
timing read that file. The flow's own extraction stayed as it was: the route and ECO stages
repair on it, which errs on the safe side for setup, and the final stage's SPEF, the
partition's timing views and the hand-off SPEF come from it. For hold, the 2 ps that the
top's repair aims past zero on extracted wires covers the 0.4 to 0.8 ps that the flat hold
figures lost here. The flow was left alone because the partition of release 1.2 must keep
the layout and views of release 1.1. On release 1.1 the new SPEF of both levels equals the
one that sign-off wrote, net for net, apart from its date line.

Before and after, on copies of the release 1.1 final files (setup in ps, aged, func or
shift at SS):

==============================  ==========  ==========  ==========
reading                         before      after       sign-off
==============================  ==========  ==========  ==========
top, worst path (func)          +21.7       +37.5       +37.4
its data arrival                1216.1      1199.6      1199.7
load after ``load_slew4267``    18.6 fF     17.7 fF     17.7 fF
load after ``_40781_``          6.9 fF      6.7 fF      6.7 fF
top, func without aging (WNS)   +86.9       +96.4       (not run)
top, shift                      +465.9      +473.3      +473.4
flat, func                      +21.7       +37.5       (not run)
partition, func (WNS)           +32.7       +34.9       +35.1
partition, shift (WNS)          +3735.1     +3752.3     +3752.5
flat hold, func at SS           +3.6        +3.2        (not run)
flat hold, shift at SS          +4.4        +3.9        +3.9 (top)
boundary skew, SS               25.0        22.7        (not run)
==============================  ==========  ==========  ==========

The worst register path of every table stays the same. The before figures are those of the
release run, made again with ``make setup-slack flat-timing
REPORTS_DIR=build/reports-before``. The after figures come from ``make rcx-hrc_top
rcx-hrc_match`` (under a minute for both levels at 4 threads) and then
``make setup-slack flat-timing`` and ``make setup-slack-case``, which still stops on the
renamed port. ``make rcx-hrc_match RC_TCL=/dev/null`` was seen to stop on the missing via
resistances before it wrote anything. The Results table above is still that of the
release run.

Not checked: no repair step and no timing view reads the new SPEF. TT and FF were not compared against sign-off's corner files, and the
place and route engine was not taken apart further than the per-layer fit.

When a run fails
----------------

A run stops without writing its rows, and the make target fails, when any of these
happens:

- a netlist, SPEF or SDC cannot be read, or the timer stops on an error,
- reading the SPEF or the SDC gives a warning other than the one listed in
  ``tools/reports.mk``, for example a net or port that is not in the netlist,
- a driver with loads has no parasitics,
- the constraints applied another aging factor than the one asked for,
- no constrained path, no register path or no port path is found, a slack is not finite,
  or the worst path belongs to neither class.

The table is then built only from rows that hold a register row and a port row with a
number in every figure. ``make setup-slack-case``, which runs with ``make reports``,
renames the partition's ``scan_en`` port in a copy of its netlist
(``tests/cases/setup_port_renamed.sed``) and passes only when both modes stop on it::

   Error: setup_slack.tcl, 68 read_spef gave 1 warnings: [WARNING STA-1650]
   build/hrc_match/final/hrc_match.spef: there is no net scan_en.

By hand the report was also seen to stop on a missing SPEF (``cannot read
.../hrc_match.spef``), on a SPEF with the parasitics of ``scan_en`` taken out (``1 drivers
with loads have no parasitics, such as scan_en``), and the table check on a row file cut
to one row or with a dash for a slack.

Not covered
-----------

Hold, the FF and TT corners and the boundary skew are not in this report. Flat timing
(``make flat-timing``, ``runs/top_flat.rst``) covers them. The template macros and frame
banks have typical views only, so every path through them is an estimate under the 1.10
macro derate, and the worst port path of the partition in func ends at such a macro.
Slack at the shift clock's D pins and the crossings is reported as the timer gives it, with
no attempt to tell shift paths proper from the rest.
