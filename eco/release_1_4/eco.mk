# Partition disable ECO on the routed release 1.3 top, included by the root Makefile
#
# The release 1.3 RTL, bench and scripts stay as they are, so that make rebuilds the 1.3 top
# as the ECO's start. The patches in eco/ are applied to a copy of rtl/ and tb/, the copy is
# synthesized for the equivalence check, and the ECO stages edit the routed 1.3 database.

ECO_DIR := $(BUILD)/hrc_top_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/partition_disable_rtl.patch eco/partition_disable_bench.patch
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Patched copy
$(ECO_DIR)/stamps/src.sha: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call write_stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, for the equivalence check of the ECO netlist
$(ECO_DIR)/stamps/synth.sha: $(ECO_SRC)/patched tools/synth.tcl constraints/hrc_top.sdc $(call block_views,hrc_top) FORCE
	$(call write_stamp,$(ECO_RTL_FILES) tools/synth.tcl constraints/hrc_top.sdc $(call block_views,hrc_top),$(call level_env,hrc_top) $(SYNTH_LIBS) $(SYNTH_GOAL) $(SYNTH_EFFORT))

$(ECO_DIR)/synth/hrc_top.v: $(ECO_DIR)/stamps/synth.sha
	@mkdir -p $(@D) $(ECO_DIR)/logs
	env $(call level_env,hrc_top) SYNTH_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		'SYNTH_LIBS=$(SYNTH_LIBS)' 'RTL_FILES=$(ECO_RTL_FILES)' 'BLACKBOXES=$(hrc_top.blocks)' \
		'MACRO_LIBS=$(foreach m,$(hrc_top.macros),$(call MACRO_LIB,$(m))) $(foreach b,$(hrc_top.blocks),$(BUILD)/$(b)/views/$(b)_SS.lib)' \
		$(SYNTH_RUN) 2>&1 | tee $(ECO_DIR)/logs/synth.log

.PHONY: synth-hrc_top_eco
synth-hrc_top_eco: $(ECO_DIR)/synth/hrc_top.v

# Settings of the ECO stages
# The new logic takes LVT cells, and its flops the record register's scan flop at twice the
# drive, since each also feeds the driver of a long net. Hold cells are the top's delay cells,
# and the stage pads only pins of the ECO.
ECO_START_DIR := $(BUILD)/hrc_top/final
eco_env = $(call level_env,hrc_top) BUILD_DIR=$(ECO_DIR)

hrc_top_eco.edit := \
	$(hrc_top.layers) \
	CLOCK_RC_LAYER=M6 \
	'ROUTE_ADJUSTMENTS=M2-M7 0.25' \
	ECO_LOGIC_FLAVOUR=L \
	ECO_FLOP=SDFHx2_ASAP7_75t_L \
	'ECO_LEAF_FLOP=u_decoder.record[52]' \
	ECO_POINTS=$(ECO_DIR)/points/points.tcl \
	SCAN_CHAINS_IN=$(call placed_dir,hrc_top)/global/scan_chains.rpt

hrc_top_eco.hold := \
	$(hrc_top.layers) \
	CLOCK_RC_LAYER=M6 \
	'ROUTE_ADJUSTMENTS=M2-M7 0.25' \
	HOLD_SLACK_MARGIN=$(HOLD_AIM_EXTRACTED) \
	'HOLD_CELLS=HB1xp67_ASAP7_75t_$(SLOW_FLAVOUR) HB2xp67_ASAP7_75t_$(SLOW_FLAVOUR) HB3xp67_ASAP7_75t_$(SLOW_FLAVOUR) HB4xp67_ASAP7_75t_$(SLOW_FLAVOUR)' \
	ECO_EDIT_DB=$(ECO_DIR)/edit/hrc_top.odb

hrc_top_eco.final := $(hrc_top.final)

# Points of the netlist that the edit taps, found by their logic function
ECO_POINT_LIBS = $(call level_libs,hrc_top,TT)

$(ECO_DIR)/stamps/points.sha: $(ECO_START_DIR)/hrc_top.v scripts/eco_points.py FORCE
	$(call write_stamp,$(ECO_START_DIR)/hrc_top.v scripts/eco_points.py,$(ECO_POINT_LIBS))

$(ECO_DIR)/points/points.tcl: $(ECO_DIR)/stamps/points.sha
	@mkdir -p $(@D) $(ECO_DIR)/logs
	python3 scripts/eco_points.py --netlist $(ECO_START_DIR)/hrc_top.v --liberty $(ECO_POINT_LIBS) \
		--output $@ 2>&1 | tee $(ECO_DIR)/logs/points.log

# One ECO stage: $(1) stage, $(2) script, $(3) input database, $(4) further inputs
define eco_stage_rules
$(ECO_DIR)/stamps/$(1).sha: $(2) flow/common.tcl $(PNR_HOOKS) constraints/hrc_top.sdc $(3) $(4) $(call block_views,hrc_top) FORCE
	$$(call write_stamp,$(2) flow/common.tcl $(PNR_HOOKS) constraints/hrc_top.sdc $(3) $(4) $(call block_views,hrc_top),$(eco_env) $(hrc_top_eco.$(1)))

$(ECO_DIR)/$(1)/hrc_top.odb: $(ECO_DIR)/stamps/$(1).sha
	@mkdir -p $$(@D) $(ECO_DIR)/logs
	env $(eco_env) $(hrc_top_eco.$(1)) STAGE=$(1) STAGE_IN=$(3) STAGE_DIR=$$(@D) STAGE_SPEF=$(ECO_DIR)/hold/edited.spef \
		$(PNR_RUN) $(2) 2>&1 | tee $(ECO_DIR)/logs/$(1).log

.PHONY: $(1)-hrc_top_eco
$(1)-hrc_top_eco: $(ECO_DIR)/$(1)/hrc_top.odb
endef

$(eval $(call eco_stage_rules,edit,flow/disable_edit.tcl,$(ECO_START_DIR)/hrc_top.odb,flow/free_sites.tcl $(ECO_DIR)/points/points.tcl $(call placed_dir,hrc_top)/global/scan_chains.rpt))
$(eval $(call eco_stage_rules,hold,flow/disable_hold.tcl,$(ECO_DIR)/edit/hrc_top.odb,flow/free_sites.tcl $(ECO_DIR)/hold/edited.spef))
$(eval $(call eco_stage_rules,final,flow/final.tcl,$(ECO_DIR)/hold/hrc_top.odb,))

# Sign-off's extraction of the edited and of the final DEF
$(ECO_DIR)/edit/hrc_top.def: $(ECO_DIR)/edit/hrc_top.odb ;
$(ECO_DIR)/final/hrc_top.def: $(ECO_DIR)/final/hrc_top.odb ;
$(eval $(call rcx_rules,hrc_top,eco-edited,$(ECO_DIR)/edit/hrc_top.def,$(ECO_DIR)/hold/edited.spef))
$(eval $(call rcx_rules,hrc_top,eco-final,$(ECO_DIR)/final/hrc_top.def,$(ECO_DIR)/final/hrc_top.spef))

# GDS, with the partitions' own
$(ECO_DIR)/stamps/gds.sha: $(ECO_DIR)/final/hrc_top.def flow/gds.py $(call level_gds,hrc_top) $(BUILD)/hrc_match/final/hrc_match.gds FORCE
	$(call write_stamp,$(ECO_DIR)/final/hrc_top.def flow/gds.py $(call level_gds,hrc_top) $(BUILD)/hrc_match/final/hrc_match.gds,$(eco_env) $(GDS_ALLOW_EMPTY))

$(ECO_DIR)/final/hrc_top.gds: $(ECO_DIR)/stamps/gds.sha
	env $(eco_env) KLAYOUT_TECH=$(KLAYOUT_TECH) 'CELL_GDS=$(call level_gds,hrc_top)' \
		'BLOCK_GDS=$(BUILD)/hrc_match/final/hrc_match.gds' 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)' \
		GDS_DEF=$(ECO_DIR)/final/hrc_top.def GDS_FILE=$@ \
		$(STREAM_RUN) flow/gds.py 2>&1 | tee $(ECO_DIR)/logs/gds.log

$(ECO_DIR)/final/hrc_top.v: $(ECO_DIR)/final/hrc_top.odb ;

.PHONY: hrc_top_eco gds-hrc_top_eco
gds-hrc_top_eco: $(ECO_DIR)/final/hrc_top.gds
hrc_top_eco: gds-hrc_top_eco $(ECO_DIR)/final/hrc_top.spef $(ECO_DIR)/synth/hrc_top.v

# Views of the ECO top, as the top's
eco_view_inputs := $(ECO_DIR)/final/hrc_top.odb $(ECO_DIR)/final/hrc_top.spef flow/views.tcl flow/common.tcl \
	$(PNR_HOOKS) constraints/hrc_top.sdc $(call block_views,hrc_top)

$(ECO_DIR)/stamps/views.sha: $(eco_view_inputs) FORCE
	$(call write_stamp,$(eco_view_inputs),$(eco_env) $(hrc_top.views) $(VIEW_CORNERS) $(VIEW_MODES))

eco_view_env = env $(eco_env) $(hrc_top.views) STAGE=views STAGE_IN=$(ECO_DIR)/final/hrc_top.odb \
	STAGE_DIR=$(ECO_DIR)/views SPEF_FILE=$(ECO_DIR)/final/hrc_top.spef

$(ECO_DIR)/views/hrc_top.lef: $(ECO_DIR)/stamps/views.sha
	@mkdir -p $(@D) $(ECO_DIR)/logs
	$(eco_view_env) VIEW=lef $(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO_DIR)/logs/views_lef.log

$(ECO_DIR)/views/hrc_top_%.lib: $(ECO_DIR)/stamps/views.sha
	@mkdir -p $(@D) $(ECO_DIR)/logs
	$(eco_view_env) VIEW=$* PORT_DRIVERS=0 $(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO_DIR)/logs/views_$*.log

$(ECO_DIR)/views/hrc_top_%.sdc: $(ECO_DIR)/stamps/views.sha
	@mkdir -p $(@D) $(ECO_DIR)/logs
	$(eco_view_env) VIEW=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO_DIR)/logs/views_$*.log

$(ECO_DIR)/views/hrc_top.v $(ECO_DIR)/views/hrc_top.spef: $(ECO_DIR)/views/%: $(ECO_DIR)/final/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views-hrc_top_eco
views-hrc_top_eco: $(addprefix $(ECO_DIR)/views/,$(call view_files,hrc_top))

# Cases that the ECO stages must stop on
# The edit stage is given a flop behind the swath_lines register's clock gate as the leaf's
# owner, and must stop before it hangs the new flops on a gated clock. The hold stage is given
# an aim above the hold slack of the release 1.3 logic, and must stop rather than pad it.
ECO_CASE_DIR := $(ECO_DIR)/cases
ECO_GATED_FLOP := u_decoder.swath_lines[0]

.PHONY: eco-disable-case
eco-disable-case: $(ECO_START_DIR)/hrc_top.odb $(ECO_DIR)/points/points.tcl $(ECO_DIR)/edit/hrc_top.odb $(ECO_DIR)/hold/edited.spef
	@rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)/gated $(ECO_CASE_DIR)/aim
	@if env $(eco_env) $(hrc_top_eco.edit) 'ECO_LEAF_FLOP=$(ECO_GATED_FLOP)' STAGE=edit STAGE_IN=$(ECO_START_DIR)/hrc_top.odb \
		STAGE_DIR=$(ECO_CASE_DIR)/gated $(PNR_RUN) flow/disable_edit.tcl > $(ECO_CASE_DIR)/gated/edit.log 2>&1; then \
		echo "the edit stage hung the new flops on the gated leaf of $(ECO_GATED_FLOP)"; exit 1; fi
	@grep "would take a gated clock" $(ECO_CASE_DIR)/gated/edit.log \
		|| { tail -20 $(ECO_CASE_DIR)/gated/edit.log; echo "the edit stage failed for another reason"; exit 1; }
	@if env $(eco_env) $(hrc_top_eco.hold) HOLD_SLACK_MARGIN=10 STAGE=hold STAGE_IN=$(ECO_DIR)/edit/hrc_top.odb \
		STAGE_DIR=$(ECO_CASE_DIR)/aim STAGE_SPEF=$(ECO_DIR)/hold/edited.spef $(PNR_RUN) flow/disable_hold.tcl \
		> $(ECO_CASE_DIR)/aim/hold.log 2>&1; then \
		echo "the hold stage padded or passed the release 1.3 logic under a 10 ps aim"; exit 1; fi
	@grep "endpoints of the release 1.3 logic fall under the hold aim" $(ECO_CASE_DIR)/aim/hold.log | cut -c1-300 \
		|| { tail -20 $(ECO_CASE_DIR)/aim/hold.log; echo "the hold stage failed for another reason"; exit 1; }
	@echo "the ECO stages stop on the gated leaf and on the 1.3 endpoints under the aim as expected"

# Close pictures of the new cells with their nets: the register beside the decoder's record
# register, and the gates at the issue stage's slot choice
ECO_IMAGES := register slots
eco_image_focus.register := u_decoder.match_disable*
eco_image_nets.register := eco_match_disable_n_* eco_match_disable_next_* eco_disable_*
eco_image_focus.slots := eco_slot_*
eco_image_nets.slots := eco_slot_free_* eco_match_disable_?

eco_image = env $(eco_env) IMAGE_DEF=$(ECO_DIR)/final/hrc_top.def IMAGE_FILE=$(ECO_DIR)/images/hrc_top_eco_$(1).png \
	'IMAGE_FOCUS=$(eco_image_focus.$(1))' 'IMAGE_FOCUS_NETS=$(eco_image_nets.$(1))' IMAGE_MARGIN=6 IMAGE_RESOLUTION=0.04 \
	$(VIEWER_RUN) flow/image.tcl 2>&1 | tee $(ECO_DIR)/logs/image_$(1).log

.PHONY: image-hrc_top_eco
image-hrc_top_eco: $(ECO_DIR)/final/hrc_top.odb
	@mkdir -p $(ECO_DIR)/images
	$(foreach image,$(ECO_IMAGES),$(call eco_image,$(image)) && ) true
