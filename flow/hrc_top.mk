# Top level settings by stage

# Synthesis
# The partition is a hardened block, read through its abstract.
hrc_top.macros := $(TEMPLATE_MACRO) $(BANK_MACRO)
hrc_top.blocks := hrc_match
hrc_top.synth :=

# Slow flavour for the fabric flops and the delay cells of hold repair
SLOW_FLAVOUR ?= R
hrc_top.flavours := $(SLOW_FLAVOUR)

# Routing layers for signals, clock trunks on M6 and M7
hrc_top.layers := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7

# Macro keep-outs, shared by the floorplan and the taps
# The banks need hold buffers on about 640 inputs, so their halo leaves room beside the pins.
hrc_top.halo := MACRO_HALO_X=2.0 MACRO_HALO_Y=1.0

# Supply straps, shared by the floorplan, which keeps pins off them, and the power grid
# The spine has the partition's M5 and M6 straps. M7 straps cross the partitions' M6 pins,
# and the M8 and M9 mesh over the whole die carries the bumps. M8 and M9 straps are 1.9 um,
# just under the kit's 2 um width limit, at the 1 um spacing that wide wires need, so the
# mesh covers two thirds of each layer and a 16 um pad lands on two or three straps of its
# net. With 1.6 um straps every 25 um the top dropped 5.8% from its bumps.
# The last M5 strap would end 0.1 um from the east edge, where its via pads at every rail
# hemmed in the M4 pins of the east mouth (51 routing violations), so the M5 straps stop
# 2 um short of that edge. Moving them half a pitch instead put a strap at the pin edge of
# the east bank column.
hrc_top.straps := \
	PDN_PIN_LAYER=M9 \
	'PDN_STRAPS=M5 0.12 0.072 5.4 0.300 M6 0.288 0.096 5.4 0.513 M7 0.544 0.2 10.8 1.0 M8 1.9 1.0 5.8 2.0 M9 1.9 1.0 5.8 2.0' \
	'PDN_TRIM=M5 2.0'

# Floorplan
# The outline was frozen with the RTL: two partitions wide plus a 63.936 um spine, and two
# partitions high plus a 7.872 um channel, the widest multiple of 0.192 um (three M4 and M6
# track steps) under the 8 um limit, so that the northern partitions keep their pins on track.
# HOLD_MARGIN adds that share of the top's cells for the banks' hold buffers when the stage
# checks that the netlist fits the spine and channels. Global placement uses only
# the first CHANNEL_MOUTH um of each channel, for the port registers, their buffers and the
# hold buffers of the fabric inputs: the result FIFO and 1,600 hold buffers once spread along
# the east channel and left 1,800 tracks of overflow, and a 20 um mouth was too full to reach
# the pins.
hrc_top.floorplan := \
	CORE_UTILIZATION=56 \
	HOLD_MARGIN=25 \
	DIE_WIDTH=330.048 \
	DIE_HEIGHT=232.512 \
	CHANNEL_LIMIT=8.0 \
	CHANNEL_MOUTH=40 \
	WIDTH_STEP=1.728 \
	BANK_GAP=1.0 \
	BANK_COLUMN_GAP=0.432 \
	$(hrc_top.halo) \
	$(hrc_top.layers) \
	'TRACK_OFFSETS=M4 0.024 M6 0.032' \
	'BLOCK_ORIENTS=R0 MX MY R180' \
	'PIN_LAYERS=M4 M6' \
	'VERTICAL_PIN_LAYERS=M5 M7' \
	CLOCK_PORT=core_clk \
	CLOCK_PIN_LAYER=M7 \
	'PINS_WEST=pix_*' \
	'PINS_EAST=clip_* res_* fab_clk fab_rst_n' \
	'PINS_SOUTH=core_rst_n scan_en scan_in*' \
	'PINS_NORTH=scan_out*' \
	$(hrc_top.straps) \
	PIN_STRAP_MARGIN=0.3

# Power grid
# The cut pitches keep the M6 to M7 and M8 to M9 vias apart by the kit's spacing. Between the
# wide M8 and M9 straps a cut every 0.228 um still gives 64 cuts a crossing.
hrc_top.pdn := \
	$(hrc_top.halo) \
	$(hrc_top.straps) \
	'PDN_CONNECTS=M1 M2 0 M2 M5 0 M5 M6 0 M6 M7 0.078 M7 M8 0 M8 M9 0.228' \
	'PDN_MACROS=$(BANK_MACRO)' \
	'BLOCK_CONNECTS=M6 M7 0.078'

# Taps
hrc_top.tap := \
	$(hrc_top.halo) \
	TAP_DISTANCE=25

# Scan swap
hrc_top.scan := \
	SCAN_ENABLE=scan_en

# Spare clusters
# A staggered grid of 20 um over the boxes that hold the flops of the decoder, the issue stage,
# the merge, the result port and the two FIFOs, and of 60 um elsewhere. Every cluster has a
# core_clk flop, and its second flop is on fab_clk where four fabric flops lie within 15 um.
hrc_top.spares := \
	'SPARE_CELLS=$(call spare_cells,$(SLOW_FLAVOUR))' \
	SPARE_PITCH=60 \
	SPARE_DENSE_PITCH=20 \
	'SPARE_DENSE_UNITS=u_decoder. u_band.u_issue. u_band.u_merge. u_result_port. u_clip_fifo. u_result_fifo.' \
	SPARE_FIRST_CLOCK=core_clk \
	SPARE_ROW_WIDTH=4.4 \
	SPARE_DOMAIN_RADIUS=15 \
	SPARE_DOMAIN_MIN=4 \
	SCAN_ENABLE=scan_en

# Result port region
# The result register and res_valid take their data from the result FIFO's read mux, which
# the read-enable tree from res_ready drives in the spine. Left free, global placement pulled
# half of the register toward the res_data pins, and the res_ready path then crossed the east
# channel twice. An exclusive region at 70% utilization holds the 53 flops at the centre of the
# FIFO's words, where the read mux sits, west of the spine's east edge at 197.0 um less the
# 2 um halo.
hrc_top.region := \
	REGION_NAME=result_port \
	'REGION_MEMBERS=u_result_port.res_word u_result_port.res_valid' \
	'REGION_ANCHOR=u_result_fifo.g_entry' \
	REGION_UTILIZATION=0.7 \
	REGION_EAST_LIMIT=195.0

# Global placement and scan stitching
# Chains 0 to 18 on core_clk and chain 19 on fab_clk. Chains 0 to 15 take a segment of top
# flops ahead of their partition chain, sized so that all 19 core chains come out about as
# long. The stage fails on a chain longer than planned. The reset pins are asynchronous, so
# their first synchronizer stage is kept off a chain's end.
hrc_top.global := \
	$(hrc_top.layers) \
	PLACE_DENSITY=0.62 \
	$(hrc_top.spares) \
	$(hrc_top.region) \
	'SCAN_CHAINS=core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} fab_clk {19}' \
	'SCAN_LENGTHS=core_clk 1000 fab_clk 1250' \
	'BLOCK_SCAN_LENGTHS=hrc_match $(hrc_match.scan_length)' \
	'ASYNC_PORTS=core_rst_n fab_rst_n'

# Placement and repair
hrc_top.place := \
	$(hrc_top.layers) \
	SETUP_MARGIN=0 \
	SLVT_LIMIT=25

# Hold repair
# fab_clk carries 75 ps of hold uncertainty, so every register path in that domain, the scan
# chain's included, needs about 60 ps of added delay at FF. Plain buffers ran out at 8,000
# with 5,800 ends still failing; the delay cells HB1 to HB4 do it with fewer cells.
# Hold margins
# Per endpoint, global routing moved hold at FF by at most 7.3 ps from the placement estimate
# (1% of endpoints by 1.7 ps or more), and detailed routing by at most 5.3 ps from the global
# routes (1% by 1.9 ps). Repair on the global routes aims 4 ps past zero, and after the tree
# 2 ps more, since with the same aim at both, half the cells padded after the tree fell just
# under it on the global routes and took a second cell. On extracted wires repair aims 2 ps
# past zero, for the difference to sign-off's extraction.
HOLD_AIM_PLACED := 6
HOLD_AIM_ROUTED := 4
HOLD_AIM_EXTRACTED := 2

hrc_top.hold_repair := \
	'HOLD_CELLS=HB1xp67_ASAP7_75t_$(SLOW_FLAVOUR) HB4xp67_ASAP7_75t_$(SLOW_FLAVOUR)' \
	HOLD_MISSED_ONLY=1 \
	HOLD_BUFFER_PERCENT=10

# Clock tree and repair after it
# Trunk nets on M6 and M7, leaf nets on M2 to M4, and estimates at M6's resistance. The
# partitions' clock pins are sinks whose own insertion delay the tree makes up for. Routing
# moved them about 14 ps earlier at SS than the tree's estimate, so the buffers at those pins
# aim 10 ps late, to end near the top's registers. Only the root nets keep the tree builder's
# rule of double spacing: on every level it left the trunk nets at the result FIFO's clock gates
# short of M6 and M7 tracks.
# Hold repair after the tree keeps its cells where they take setup slack, since setup is
# repaired on the global routes: held back by the scan enable paths into the fabric flops, it
# left the clip FIFO's 1,021 scan links unpadded.
# Setup waits for the global routes: the scan enable paths into the fabric port read 18 ps worse
# on the placement estimates after the tree than on the global routes, and repair after the
# tree put 1,400 buffers all over the design to close them.
# The scan chains are ordered again along the tree (flow/scan_order.tcl). A join between leaf
# groups pays the constraints' 5% early and late derates on the clock paths that the groups do
# not share. A link within a group met hold at FF by about 16 ps with no cell, 10 ps over the
# aim after the tree, and a join may spend 8 ps of that.
hrc_top.cts := \
	$(hrc_top.layers) \
	$(hrc_top.halo) \
	CLOCK_NDR=root_only \
	'SCAN_CHAINS=core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} fab_clk {19}' \
	'ASYNC_PORTS=core_rst_n fab_rst_n' \
	'SLOW_FLOPS=fab_clk SDFHx3_ASAP7_75t_$(SLOW_FLAVOUR)' \
	'SLOW_FLOP_SLACK=10 10' \
	SCAN_ORDER_OCV=0.05 \
	SCAN_JOIN_BUDGET=8 \
	BLOCK_CLOCK_OFFSET=10 \
	BLOCK_CLOCK_BUFFER=BUFx4f_ASAP7_75t_L \
	CLOCK_LEAF_LAYERS=M2-M4 \
	CLOCK_RC_LAYER=M6 \
	CLOCK_SKEW=20 \
	CLOCK_SLEW_AIM=54 \
	GATE_BUFFER=BUFx12f_ASAP7_75t_L \
	SETUP_REPAIR_AFTER_TREE=0 \
	SETUP_MARGIN=0 \
	HOLD_SLACK_MARGIN=$(HOLD_AIM_PLACED) \
	HOLD_ALLOW_SETUP=1 \
	$(hrc_top.hold_repair) \
	SLVT_LIMIT=25

# Global route and repair on its estimates
hrc_top.groute := \
	$(hrc_top.layers) \
	CLOCK_RC_LAYER=M6 \
	'ROUTE_ADJUSTMENTS=M2-M7 0.25' \
	SETUP_MARGIN=0 \
	HOLD_SLACK_MARGIN=$(HOLD_AIM_ROUTED) \
	$(hrc_top.hold_repair) \
	SLVT_LIMIT=25

# Detailed route and repair on extracted wires
hrc_top.route := \
	$(hrc_top.layers) \
	CLOCK_RC_LAYER=M6 \
	'ROUTE_ADJUSTMENTS=M2-M7 0.25' \
	ROUTE_SLACK_FLOOR=19 \
	SETUP_MARGIN=0 \
	HOLD_SLACK_MARGIN=$(HOLD_AIM_EXTRACTED) \
	HOLD_MISSED_ONLY=1 \
	SLVT_LIMIT=25

# Clock buffers resized where their nets break the slew limit once extracted, logic cells
# with setup to spare in RVT, each half of a frame bank's write mask on one tie cell, and clock
# trunk nets off their layers routed again
# RVT cells are about a quarter slower than LVT at SS, so a cell needs 60 ps of slack to be
# swapped, and any left under 20 ps after the swaps go back.
# The fanout of res_ready keeps LVT, since the port's path to the result register is the
# tightest of fab_clk.
# The trunk nets are found as the clock wire check finds them, with its pin access distance,
# and a round is repeated for any neighbour that routing pushes off the trunk layers.
hrc_top.eco := \
	$(hrc_top.layers) \
	CLOCK_RC_LAYER=M6 \
	'ROUTE_ADJUSTMENTS=M2-M7 0.25' \
	PIN_ACCESS_UM=0.5 \
	'CLOCK_BUFFER_SIZES=BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L' \
	'VT_RECOVERY=L R' \
	'VT_RECOVERY_SLACK=60 20' \
	VT_RECOVERY_KEEP=res_ready \
	TIE_GROUP=32 \
	ECO_ROUNDS=3

# Hold repair on sign-off's extraction
# The last repair reads the routed wires as sign-off extracts them, which read hold worse than
# the router's own extraction, and pads only the ends under the aim of the extracted wires.
hrc_top.hold := \
	$(hrc_top.layers) \
	CLOCK_RC_LAYER=M6 \
	'ROUTE_ADJUSTMENTS=M2-M7 0.25' \
	HOLD_SLACK_MARGIN=$(HOLD_AIM_EXTRACTED) \
	$(hrc_top.hold_repair) \
	SLVT_LIMIT=25

# Fill, checks and netlist
hrc_top.final := \
	$(hrc_top.layers) \
	CLOCK_RC_LAYER=M6 \
	'FILL_CELLS=$(FILL_CELLS) FILLER_ASAP7_75t_$(SLOW_FLAVOUR) FILLERxp5_ASAP7_75t_$(SLOW_FLAVOUR)' \
	SLVT_LIMIT=25
