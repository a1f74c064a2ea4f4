# Views and hand-off of the routed levels, included by the root Makefile

# Views of each level
# They stand in the level's views folder, where the level above reads them: the abstract,
# Liberty one corner a session from constraints without port drivers, the constraints of
# each mode at each corner, and the final netlist and parasitics.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# The top places mirrored partitions; the top itself goes into the chip as drawn.
hrc_match.views := 'LEF_SYMMETRY=X Y'
hrc_top.views := LEF_SYMMETRY=

view_files = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).sdc)) \
	$(1).v $(1).spef

define view_rules
view_inputs.$(1) := $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef flow/views.tcl flow/common.tcl \
	$(PNR_HOOKS) constraints/$(1).sdc $(call block_views,$(1))

$(BUILD)/$(1)/stamps/views.sha: $$(view_inputs.$(1)) FORCE
	$$(call write_stamp,$$(view_inputs.$(1)),$(call level_env,$(1)) $($(1).views) $(VIEW_CORNERS) $(VIEW_MODES))

view_env.$(1) = env $(call level_env,$(1)) $($(1).views) STAGE=views STAGE_IN=$(BUILD)/$(1)/final/$(1).odb \
	STAGE_DIR=$(BUILD)/$(1)/views SPEF_FILE=$(BUILD)/$(1)/final/$(1).spef

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views.sha
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$(view_env.$(1)) VIEW=lef $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_lef.log

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/stamps/views.sha
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$(view_env.$(1)) VIEW=$$* PORT_DRIVERS=0 $(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_$$*.log

$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/stamps/views.sha
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$(view_env.$(1)) VIEW=sdc VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
		$(PNR_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_$$*.log

$(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/final/$(1).odb ;

$(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/views/%: $(BUILD)/$(1)/final/%
	@mkdir -p $$(@D)
	cp $$< $$@

.PHONY: views-$(1)
views-$(1): $(addprefix $(BUILD)/$(1)/views/,$(call view_files,$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Hand-off
# Every level's GDS and views in one folder, with a manifest of the commit and the files'
# hashes. The top's GDS holds the partitions' own.
HANDOFF_DIR := $(BUILD)/handoff
RELEASE := 1.5
handoff_files = $(addprefix $(1)/,$(1).gds $(call view_files,$(1)))
released = $(BUILD)/$(1)

define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call released,$(1))/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/%: $(call released,$(1))/views/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff_all := $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(handoff_all))
	@tree=clean; if [ -n "$$(git status --porcelain)" ]; then tree=modified; fi; \
	{ echo "# Gaultheria-HRC release $(RELEASE) hand-off, built from commit $$(git rev-parse HEAD) with a $$tree work tree"; \
	  echo "# sha256 and file, as sha256sum writes them, from $(HANDOFF_DIR)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(handoff_all); } > $(HANDOFF_DIR)/MANIFEST.new
	@mv $(HANDOFF_DIR)/MANIFEST.new $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# Liberty views against the layouts
# scripts/model_check.tcl times a routed level as write_timing_model defines each arc and
# compares port by port. The case edits one setup arc of a copy of the top's SS view and
# must fail.
MODEL_LEVELS := hrc_top hrc_match
MODEL_CORNERS := SS FF
MODEL_LIMIT_PS := 2
MODEL_LIMIT_PERCENT := 2
MODEL_CASE := tests/cases/model_arc_edit.sed
MODEL_DIR = $(REPORTS_DIR)/model

# $(1) level, $(2) corner, $(3) view, $(4) report
model_check = env $(call level_env,$(1)) PORT_DRIVERS=0 CHECK_CORNER=$(2) MODEL_LIB=$(3) \
	NETLIST=$(call released,$(1))/final/$(1).v SPEF=$(call released,$(1))/final/$(1).spef \
	LIMIT_PS=$(MODEL_LIMIT_PS) LIMIT_PERCENT=$(MODEL_LIMIT_PERCENT) REPORT_FILE=$(4) \
	$(REPORT_RUN) scripts/model_check.tcl

define model_rules
.PHONY: model-check-$(1)
model-check-$(1): $(foreach corner,$(MODEL_CORNERS),$(call released,$(1))/views/$(1)_$(corner).lib)
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for corner in $(MODEL_CORNERS); do \
		echo "model check of $(1) at $$$$corner"; \
		rm -f $(MODEL_DIR)/$(1)-$$$$corner.txt; \
		$$(call model_check,$(1),$$$$corner,$(call released,$(1))/views/$(1)_$$$$corner.lib,$(MODEL_DIR)/$(1)-$$$$corner.txt) \
			> $(MODEL_DIR)/$(1)-$$$$corner.log 2>&1 || failed=1; \
		if [ -s $(MODEL_DIR)/$(1)-$$$$corner.txt ]; then \
			grep -E " FAIL |^(Arcs|Largest|Clock-to|  |MODEL)" $(MODEL_DIR)/$(1)-$$$$corner.txt; \
		else tail -20 $(MODEL_DIR)/$(1)-$$$$corner.log; failed=1; fi; \
	done; \
	exit $$$$failed
endef

$(foreach level,$(MODEL_LEVELS),$(eval $(call model_rules,$(level))))

# Every level is checked before the target fails on any of them
.PHONY: model-check model-check-case
model-check:
	@failed=0; for level in $(MODEL_LEVELS); do $(MAKE) --no-print-directory model-check-$$level || failed=1; done; exit $$failed

model-check-case: $(call released,hrc_top)/views/hrc_top_SS.lib
	@mkdir -p $(MODEL_DIR)/case
	sed -f $(MODEL_CASE) $< > $(MODEL_DIR)/case/hrc_top_SS.lib
	@if cmp -s $< $(MODEL_DIR)/case/hrc_top_SS.lib; then echo "$(MODEL_CASE) leaves the view unchanged"; exit 1; fi
	@if $(call model_check,hrc_top,SS,$(MODEL_DIR)/case/hrc_top_SS.lib,$(MODEL_DIR)/case/SS.txt) \
		> $(MODEL_DIR)/case/SS.log 2>&1; then \
		echo "the model check passed the edited view"; exit 1; fi
	@if ! grep -q "^MODEL CHECK FAIL" $(MODEL_DIR)/case/SS.log; then \
		tail -20 $(MODEL_DIR)/case/SS.log; echo "the model check reached no verdict"; exit 1; fi
	@grep -E " FAIL |^MODEL" $(MODEL_DIR)/case/SS.txt
	@echo "the model check rejects $(MODEL_CASE) as expected"
