# Top level settings by stage

# Synthesis
# The partition is a hardened block, read through its abstract.
hrc_top.macros := $(TEMPLATE_MACRO) $(BANK_MACRO)
hrc_top.blocks := hrc_match
hrc_top.synth :=

# Routing layers for signals, clock trunks on M6 and M7
hrc_top.layers := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7

# Macro keep-outs, shared by the floorplan and the taps
# The banks need hold buffers on about 640 inputs, so their halo leaves room beside the pins.
hrc_top.halo := MACRO_HALO_X=2.0 MACRO_HALO_Y=1.0

# Floorplan
# The channel is the widest multiple of 0.192 um (three M4 and M6 track steps) under 8 um, so
# that the northern partitions keep their pins on track. HOLD_MARGIN adds that share of the
# top's cells for the banks' hold buffers when the spine is sized.
hrc_top.floorplan := \
	CORE_UTILIZATION=56 \
	HOLD_MARGIN=25 \
	CHANNEL=7.872 \
	WIDTH_STEP=1.728 \
	BANK_GAP=1.0 \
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
	'PINS_NORTH=scan_out*'
