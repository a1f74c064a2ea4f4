# Spare cells, included by the root Makefile

SPARES_DIR := $(BUILD)/reports/spares
SPARE_LEVELS := hrc_match hrc_top
SPARE_REACH ?= 20
SPARE_SHARE ?= 1 2

# A level's final files, or those in ROUTED.LEVEL, and its synthesized netlist or SYNTH_NETLIST.LEVEL
spare_def = $(call routed,$(1),.def)
spare_synth = $(or $(SYNTH_NETLIST.$(1)),$(BUILD)/$(1)/synth/$(1).v)

# Views of a level: cell and macro LEFs, a partition's own LEF at the top, and the slow Liberty
spare_lefs = $(call level_lefs,$(1)) $(foreach m,$($(1).macros),$(call MACRO_LEF,$(m))) \
	$(foreach b,$($(1).blocks),$(BUILD)/$(b)/views/$(b).lef)
spare_signoff = $(wildcard $(BUILD)/signoff/$(1)/report.json)

# $(1) level, $(2) DEF, $(3) report
spare_report_run = python3 scripts/spare_report.py --level $(1) --def $(2) --output $(3) \
	--lef $(call spare_lefs,$(1)) --liberty $(call level_libs,$(1),SS) --replay scripts/spare_replay/$(1).csv \
	--reach $(SPARE_REACH) --share $(SPARE_SHARE) $(if $(call spare_signoff,$(1)),--signoff-report $(call spare_signoff,$(1)))

# $(1) level, $(2) final netlist, $(3) report
spare_flops_run = python3 scripts/spare_flops.py --level $(1) --def $(call spare_def,$(1)) \
	--synth $(call spare_synth,$(1)) --final $(2) --output $(3) \
	--lef $(call spare_lefs,$(1)) --liberty $(call level_libs,$(1),SS) --block $($(1).blocks) $($(1).macros)

define spare_rules
.PHONY: spare-report-$(1) spare-flops-$(1) image-spares-$(1)
spare-report-$(1):
	@mkdir -p $(SPARES_DIR)
	@$(call spare_report_run,$(1),$(call spare_def,$(1)),$(SPARES_DIR)/$(1).rpt) 2>&1 | tee $(SPARES_DIR)/$(1).log

spare-flops-$(1):
	@mkdir -p $(SPARES_DIR)
	@$(call spare_flops_run,$(1),$(call routed,$(1),.v),$(SPARES_DIR)/$(1)_flops.rpt) 2>&1 | tee $(SPARES_DIR)/$(1)_flops.log

image-spares-$(1):
	@mkdir -p $(BUILD)/$(1)/images
	python3 scripts/spare_image.py --def $(call spare_def,$(1)) --lef $(call spare_lefs,$(1)) \
		$(if $(filter hrc_top,$(1)),--eco scripts/spare_replay/hrc_top.csv) --output $(BUILD)/$(1)/images/$(1)_spares.png
endef

$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_rules,$(level))))

.PHONY: spare-report spare-flops spare-report-case spare-flops-case eco-cells
spare-report:
	@failed=0; for level in $(SPARE_LEVELS); do $(MAKE) --no-print-directory spare-report-$$level || failed=1; done; exit $$failed

spare-flops:
	@failed=0; for level in $(SPARE_LEVELS); do $(MAKE) --no-print-directory spare-flops-$$level || failed=1; done; exit $$failed

# The top without the clusters that have a cell within 25 um of release 1.4's register group
# must leave cells of the replay over, and without any cluster it must fail for that.
SPARE_CASE_DIR := $(SPARES_DIR)/cases
SPARE_CASE_GROUP := u_decoder\.match_disable.*

spare-report-case:
	@mkdir -p $(SPARE_CASE_DIR)
	@python3 scripts/spare_case.py --def $(call spare_def,hrc_top) --replay scripts/spare_replay/hrc_top.csv \
		--near '$(SPARE_CASE_GROUP)' --radius 25 --output $(SPARE_CASE_DIR)/decoder.def
	@if $(call spare_report_run,hrc_top,$(SPARE_CASE_DIR)/decoder.def,$(SPARE_CASE_DIR)/decoder.rpt) \
		> $(SPARE_CASE_DIR)/decoder.log 2>&1; then \
		echo "the spare report passed the top without the clusters at the decoder"; exit 1; fi
	@grep -E "^SPARE REPORT FAIL hrc_top: [0-9]+ of [0-9]+ replay cells left over" $(SPARE_CASE_DIR)/decoder.log \
		|| { tail -5 $(SPARE_CASE_DIR)/decoder.log; echo "the spare report failed the decoder case for another reason"; exit 1; }
	@if [ "$$(grep -c 'u_decoder\.match_disable.* LEFT OVER' $(SPARE_CASE_DIR)/decoder.log)" != 4 ]; then \
		echo "the decoder case does not leave all four register bits over"; exit 1; fi
	@python3 scripts/spare_case.py --def $(call spare_def,hrc_top) --replay scripts/spare_replay/hrc_top.csv \
		--near '.*' --radius 1000 --output $(SPARE_CASE_DIR)/none.def
	@if $(call spare_report_run,hrc_top,$(SPARE_CASE_DIR)/none.def,$(SPARE_CASE_DIR)/none.rpt) \
		> $(SPARE_CASE_DIR)/none.log 2>&1; then \
		echo "the spare report passed the top without spares"; exit 1; fi
	@grep "^SPARE REPORT FAIL hrc_top: .* holds no spare_ cells" $(SPARE_CASE_DIR)/none.log \
		|| { tail -5 $(SPARE_CASE_DIR)/none.log; echo "the spare report failed the top without spares for another reason"; exit 1; }
	@echo "the spare report fails on the top without the clusters at the decoder and without spares, as expected"

# Each case edits a copy of the top's final netlist: one flop more than synthesis and the
# spares gave, and one spare flop with D on scan_en
spare-flops-case:
	@mkdir -p $(SPARE_CASE_DIR)
	@sed -f tests/cases/spare_flops_extra.sed $(call routed,hrc_top,.v) > $(SPARE_CASE_DIR)/extra.v
	@awk -f tests/cases/spare_flops_untie.awk $(call routed,hrc_top,.v) > $(SPARE_CASE_DIR)/untie.v
	@for case in extra untie; do \
		if cmp -s $(call routed,hrc_top,.v) $(SPARE_CASE_DIR)/$$case.v; then echo "the $$case case leaves the netlist unchanged"; exit 1; fi; \
	done
	@if $(call spare_flops_run,hrc_top,$(SPARE_CASE_DIR)/extra.v,$(SPARE_CASE_DIR)/extra.rpt) > $(SPARE_CASE_DIR)/extra.log 2>&1; then \
		echo "the spare flop check passed a flop that is no spare"; exit 1; fi
	@grep "^SPARE FLOPS FAIL hrc_top: case_extra_flop is new in the final netlist and no spare flop" $(SPARE_CASE_DIR)/extra.log \
		|| { tail -5 $(SPARE_CASE_DIR)/extra.log; echo "the spare flop check failed the extra flop for another reason"; exit 1; }
	@if $(call spare_flops_run,hrc_top,$(SPARE_CASE_DIR)/untie.v,$(SPARE_CASE_DIR)/untie.rpt) > $(SPARE_CASE_DIR)/untie.log 2>&1; then \
		echo "the spare flop check passed a spare flop with its D untied"; exit 1; fi
	@grep "^SPARE FLOPS FAIL hrc_top: spare_.* has its D on scan_en, driven by" $(SPARE_CASE_DIR)/untie.log \
		|| { tail -5 $(SPARE_CASE_DIR)/untie.log; echo "the spare flop check failed the untied flop for another reason"; exit 1; }
	@echo "the spare flop check fails on an extra flop and on an untied spare flop, as expected"

# The cells of the top's functional ECOs, from release 1.2's record and release 1.4's layouts.
# ECO_BASE_DEF is the release 1.3 top's final DEF and ECO_DEF the release 1.4 top's.
eco-cells:
	@test -n "$(ECO_BASE_DEF)" -a -n "$(ECO_DEF)" || { echo "eco-cells needs ECO_BASE_DEF and ECO_DEF"; exit 1; }
	python3 scripts/eco_cells.py --index-record runs/eco_partition_index.rst --base $(ECO_BASE_DEF) --eco $(ECO_DEF) \
		--count 24 --lef $(call spare_lefs,hrc_top) --output scripts/spare_replay/hrc_top.csv
