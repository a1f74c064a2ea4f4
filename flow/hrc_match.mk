# Matcher partition settings by stage

# Synthesis
hrc_match.macros := $(TEMPLATE_MACRO)
hrc_match.blocks :=
hrc_match.synth :=

# Routing layers for signals, clock trunks on M5 and M6
hrc_match.layers := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M5-M6

# Macro keep-outs, shared by the floorplan and the taps
hrc_match.halo := MACRO_HALO_X=2.5 MACRO_HALO_Y=2.0

# Supply straps, shared by the floorplan, which keeps pins off them, and the power grid
# M5 and M6 straps (width, spacing, pitch, offset); the M6 straps are the block's supply pins.
# M5 straps at 5.4 um left 0.503% of drop on VSS beside the failure macros, where the hold
# buffers of the macro inputs crowd, against the partition's 0.5%; they stand at 2.7 um.
hrc_match.straps := \
	PDN_PIN_LAYER=M6 \
	'PDN_STRAPS=M5 0.12 0.072 2.7 0.300 M6 0.288 0.096 5.4 0.513' \
	PDN_TRIM=

# Floorplan
# The outline was frozen with the RTL. Its height holds the 84 um template macros and the
# 28 um pin strip above them in whole 8.64 um steps, and its width gave the synthesized
# netlist 56% in whole 1.728 um steps. M4 and M6 tracks sit half a pitch in, so that mirrored
# copies keep every pin on track.
hrc_match.floorplan := \
	CORE_UTILIZATION=56 \
	DIE_WIDTH=133.056 \
	DIE_HEIGHT=112.32 \
	WIDTH_STEP=1.728 \
	HEIGHT_STEP=8.64 \
	MACRO_GAP=5 \
	$(hrc_match.halo) \
	'TRACK_OFFSETS=M4 0.024 M6 0.032' \
	PIN_EDGE=east \
	PIN_STRIP=28 \
	'PIN_LAYERS=M4 M6' \
	$(hrc_match.layers) \
	CLOCK_PORT=core_clk \
	CLOCK_PIN_LAYER=M6 \
	$(hrc_match.straps) \
	PIN_STRAP_MARGIN=0.3

# Power grid
# M1 rails and M2 followpins under the straps
hrc_match.pdn := \
	$(hrc_match.halo) \
	$(hrc_match.straps) \
	'PDN_CONNECTS=M1 M2 0 M2 M5 0 M5 M6 0' \
	PDN_MACROS=$(TEMPLATE_MACRO)

# Taps
hrc_match.tap := \
	$(hrc_match.halo) \
	TAP_DISTANCE=25

# Scan swap
hrc_match.scan := \
	SCAN_ENABLE=scan_en

# Spare clusters
# A staggered grid of 20 um over the boxes that hold the flops of the match control, the
# normalizer and the class queue, where a fix of the classification would go, and of 34 um
# elsewhere
hrc_match.spares := \
	'SPARE_CELLS=$(call spare_cells,L)' \
	SPARE_PITCH=34 \
	SPARE_DENSE_PITCH=20 \
	'SPARE_DENSE_UNITS=u_control. u_normalizer. u_class_queue.' \
	SPARE_ROW_WIDTH=4.4 \
	SPARE_DOMAIN_RADIUS=15 \
	SPARE_DOMAIN_MIN=4 \
	SCAN_ENABLE=scan_en

# Global placement and scan stitching
# Four chains on core_clk; the partition has no synchronizer and no asynchronous port. The
# stage fails on a chain longer than planned, and the top counts each partition chain at
# that length.
hrc_match.scan_length := 667
hrc_match.global := \
	$(hrc_match.layers) \
	PLACE_DENSITY=0.62 \
	$(hrc_match.spares) \
	'SCAN_CHAINS=core_clk {0 1 2 3}' \
	'SCAN_LENGTHS=core_clk $(hrc_match.scan_length)' \
	ASYNC_PORTS=

# Placement and repair
hrc_match.place := \
	$(hrc_match.layers) \
	SETUP_MARGIN=0 \
	SLVT_LIMIT=25

# Clock tree and repair after it
# Trunk nets on M5 and M6, leaf nets on M2 to M4, and estimates at M5's resistance. The skew
# bound keeps the pin registers close to the mean arrival that the port budgets count from. The
# upper half of the tree's levels keep the tree builder's rule of double spacing.
hrc_match.cts := \
	$(hrc_match.layers) \
	$(hrc_match.halo) \
	CLOCK_NDR=half \
	CLOCK_LEAF_LAYERS=M2-M4 \
	CLOCK_RC_LAYER=M5 \
	CLOCK_SKEW=20 \
	CLOCK_SLEW_AIM=54 \
	GATE_BUFFER=BUFx12f_ASAP7_75t_L \
	SETUP_MARGIN=0 \
	HOLD_SLACK_MARGIN=10 \
	HOLD_CELLS= \
	HOLD_BUFFER_PERCENT=20 \
	SLVT_LIMIT=25

# Global route and repair on its estimates
hrc_match.groute := \
	$(hrc_match.layers) \
	CLOCK_RC_LAYER=M5 \
	'ROUTE_ADJUSTMENTS=M2-M6 0.25' \
	SETUP_MARGIN=0 \
	HOLD_SLACK_MARGIN=10 \
	HOLD_CELLS= \
	HOLD_BUFFER_PERCENT=20 \
	SLVT_LIMIT=25

# Detailed route and repair on extracted wires
# Routing starts only within 2% of the period of closing setup on the global routes.
hrc_match.route := \
	$(hrc_match.layers) \
	CLOCK_RC_LAYER=M5 \
	'ROUTE_ADJUSTMENTS=M2-M6 0.25' \
	ROUTE_SLACK_FLOOR=19 \
	SETUP_MARGIN=0 \
	HOLD_SLACK_MARGIN=5 \
	SLVT_LIMIT=25

# Hold repair on sign-off's extraction
# The route stage's margin again, since hold inside a partition reads a few picoseconds worse
# in flat timing than alone. Only ends under it are padded.
hrc_match.hold := \
	$(hrc_match.layers) \
	CLOCK_RC_LAYER=M5 \
	'ROUTE_ADJUSTMENTS=M2-M6 0.25' \
	HOLD_SLACK_MARGIN=5 \
	HOLD_MISSED_ONLY=1 \
	HOLD_CELLS= \
	HOLD_BUFFER_PERCENT=20 \
	SLVT_LIMIT=25

# Fill, checks and netlist
hrc_match.final := \
	$(hrc_match.layers) \
	CLOCK_RC_LAYER=M5 \
	'FILL_CELLS=$(FILL_CELLS)' \
	SLVT_LIMIT=25
