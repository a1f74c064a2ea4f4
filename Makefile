# Gaultheria-HRC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/kit.mk
include flow/hrc_match.mk
include flow/hrc_top.mk

BUILD ?= build

SIGNOFF_HELPER_DIR ?= /opt/signoff
LEVELS := hrc_match hrc_top
STAGES := floorplan pdn tap scan global place cts groute route hold final
stages.hrc_match := $(STAGES)
stages.hrc_top := floorplan pdn tap scan global place cts groute route eco hold final
IMAGE_STAGE ?= final
RTL_FILES ?= rtl/hrc_pkg.sv $(filter-out rtl/hrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: help FORCE ci-flow $(LEVELS)
FORCE:

help:
	@echo "make LEVEL        the level to GDS (the top on the partition's routed views)"
	@echo "make synth-LEVEL | floorplan-LEVEL | ... | place-LEVEL | cts-LEVEL | groute-LEVEL | route-LEVEL | final-LEVEL"
	@echo "make eco-hrc_top   the router's fixes on the top's routed database, ahead of final"
	@echo "make gds-LEVEL | views-LEVEL | check-LEVEL | image-LEVEL | clean-LEVEL"
	@echo "make handoff      GDS and views of both levels in $(BUILD)/handoff, with a manifest"
	@echo "make model-check  the Liberty views of both levels against their layouts at SS and FF"
	@echo "make rcx-LEVEL     the level's final parasitics, from its DEF by sign-off's extractor"
	@echo "make constant-registers  the registers that can only hold or load a constant, by unit"
	@echo "make spare-report | spare-flops | image-spares-LEVEL  the spare clusters, their flops and a picture"
	@echo "make ci-flow      the partition through global placement, with the floorplan check"
	@echo "LEVEL is one of: $(LEVELS)"

# Content stamps
# A stamp holds the hash of every input and the settings of one step. It is rewritten only
# when that content changes, so a step reruns on a real change and never on a new timestamp.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Settings that every step of a level sees
level_env = DESIGN=$(1) \
	BUILD_DIR=$(BUILD)/$(1) \
	SDC_FILE=constraints/$(1).sdc \
	SIGNOFF_HELPER_DIR=$(SIGNOFF_HELPER_DIR) \
	TECH_LEF=$(TECH_LEF) \
	'CELL_LEFS=$(call level_lefs,$(1))' \
	'LIBS_SS=$(call level_libs,$(1),SS)' \
	'LIBS_TT=$(call level_libs,$(1),TT)' \
	'LIBS_FF=$(call level_libs,$(1),FF)' \
	'MACRO_LEFS=$(foreach m,$($(1).macros),$(call MACRO_LEF,$(m))) $(foreach b,$($(1).blocks),$(BUILD)/$(b)/views/$(b).lef)' \
	'MACRO_LIBS=$(foreach m,$($(1).macros),$(call MACRO_LIB,$(m)))' \
	'BLOCK_LIBS=$(foreach b,$($(1).blocks),$(BUILD)/$(b)/views/$(b)_SS.lib)' \
	'BLOCKS=$($(1).blocks)' \
	'DONT_USE=$(call level_dont_use,$(1))' \
	'DONT_USE_BEFORE_REPAIR=$(DONT_USE_BEFORE_REPAIR)' \
	RC_TCL=$(RC_TCL) \
	RCX_RULES=$(RCX_RULES) \
	SITE=$(SITE) \
	TAP_CELL=$(TAP_CELL)

block_views = $(foreach b,$($(1).blocks),$(foreach view,.lef _SS.lib _TT.lib _FF.lib,$(BUILD)/$(b)/views/$(b)$(view)))

# Synthesis of one level
define synth_rules
$(BUILD)/$(1)/stamps/synth.sha: $(RTL_FILES) tools/synth.tcl constraints/$(1).sdc $(call block_views,$(1)) FORCE
	$$(call write_stamp,$(RTL_FILES) tools/synth.tcl constraints/$(1).sdc $(call block_views,$(1)),$(call level_env,$(1)) $($(1).synth) $(SYNTH_LIBS) $(SYNTH_GOAL) $(SYNTH_EFFORT))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	env $(call level_env,$(1)) $($(1).synth) SYNTH_DIR=$$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		'SYNTH_LIBS=$(SYNTH_LIBS)' 'RTL_FILES=$(RTL_FILES)' 'BLACKBOXES=$($(1).blocks)' \
		'MACRO_LIBS=$(foreach m,$($(1).macros),$(call MACRO_LIB,$(m))) $(foreach b,$($(1).blocks),$(BUILD)/$(b)/views/$(b)_SS.lib)' \
		$(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/logs/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

# One layout stage: $(1) level, $(2) stage, $(3) the previous stage's result
define stage_rules
$(BUILD)/$(1)/stamps/$(2).sha: $(call stage_script,$(1),$(2)) flow/common.tcl $(stage_sources.$(2)) $(PNR_HOOKS) constraints/$(1).sdc $(3) $(call stage_spef,$(1),$(2)) $(call block_views,$(1)) FORCE
	$$(call write_stamp,$(call stage_script,$(1),$(2)) flow/common.tcl $(stage_sources.$(2)) $(PNR_HOOKS) constraints/$(1).sdc $(3) $(call stage_spef,$(1),$(2)) $(call block_views,$(1)),$(call level_env,$(1)) $($(1).$(2)))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/stamps/$(2).sha
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	env $(call level_env,$(1)) $($(1).$(2)) STAGE=$(2) STAGE_IN=$(3) STAGE_DIR=$$(@D) STAGE_SPEF=$(call stage_spef,$(1),$(2)) \
		$(PNR_RUN) $(call stage_script,$(1),$(2)) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1).odb
endef

# Floorplan and scan check on the globally placed design
placed_dir = $(or $(placed_dir.$(1)),$(BUILD)/$(1))

define check_rules
.PHONY: check-$(1) image-$(1) clean-$(1)
check-$(1): $(call placed_dir,$(1))/global/$(1).odb
	env $(call level_env,$(1)) $($(1).floorplan) $($(1).global) 'CHECK_DEF=$(call placed_dir,$(1))/global/$(1).def' \
		$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/logs/check_floorplan.log

image-$(1): $(BUILD)/$(1)/$(IMAGE_STAGE)/$(1).odb
	@mkdir -p $(BUILD)/$(1)/images
	env $(call level_env,$(1)) 'IMAGE_DEF=$(BUILD)/$(1)/$(IMAGE_STAGE)/$(1).def' 'IMAGE_FILE=$(BUILD)/$(1)/images/$(1)_$(IMAGE_STAGE).png' \
		$(VIEWER_RUN) flow/image.tcl 2>&1 | tee $(BUILD)/$(1)/logs/image.log
	convert $(BUILD)/$(1)/images/$(1)_$(IMAGE_STAGE).png -resize 900x $(BUILD)/$(1)/images/$(1)_$(IMAGE_STAGE)_small.png

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

# Parasitics by sign-off's extractor
# The hold stage repairs on the routed DEF extracted by sign-off's extractor with the kit's rules
# and via resistances, and the final DEF is extracted the same way for the hand-off, the views,
# the model check and the reports. The router's own extraction, which its repair rounds use,
# gives the same wires about 9% more capacitance and reads hold better than sign-off.
# $(1) level, $(2) name, $(3) DEF, $(4) SPEF
define rcx_rules
$(BUILD)/$(1)/stamps/rcx-$(2).sha: $(3) flow/rcx.tcl FORCE
	$$(call write_stamp,$(3) flow/rcx.tcl,$(call level_env,$(1)))

$(4): $(BUILD)/$(1)/stamps/rcx-$(2).sha
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	env $(call level_env,$(1)) RCX_DEF=$(3) RCX_SPEF=$$@ \
		$(RCX_RUN) flow/rcx.tcl 2>&1 | tee $(BUILD)/$(1)/logs/rcx-$(2).log
endef

stage_spef = $(if $(filter hold,$(2)),$(BUILD)/$(1)/hold/routed.spef)

# Scripts that a stage sources besides its own and the common one
stage_sources.global := flow/scan_units.tcl flow/spares.tcl flow/region.tcl
stage_sources.cts := flow/scan_units.tcl flow/scan_order.tcl

# Each stage reads the result of the one before it
previous.pdn := floorplan
previous.tap := pdn
previous.scan := tap
previous.global := scan
previous.place := global
previous.cts := place
previous.groute := cts
previous.route := groute
previous.hold := route
previous.final := hold
previous.eco := route
previous.hrc_top.hold := eco
previous_stage = $(or $(previous.$(1).$(2)),$(previous.$(2)))
stage_script = $(or $(script.$(1).$(2)),flow/$(2).tcl)
stage_input = $(if $(call previous_stage,$(1),$(2)),$(BUILD)/$(1)/$(call previous_stage,$(1),$(2))/$(1).odb,$(BUILD)/$(1)/synth/$(1).v)

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(stages.$(level)),$(eval $(call stage_rules,$(level),$(stage),$(call stage_input,$(level),$(stage))))))
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

routed_def = $(BUILD)/$(1)/$(call previous_stage,$(1),hold)/$(1).def
$(foreach level,$(LEVELS),$(eval $(call routed_def,$(level)): $(BUILD)/$(level)/$(call previous_stage,$(level),hold)/$(level).odb ;))
$(foreach level,$(LEVELS),$(eval $(call rcx_rules,$(level),routed,$(call routed_def,$(level)),$(BUILD)/$(level)/hold/routed.spef)))
$(foreach level,$(LEVELS),$(eval $(call rcx_rules,$(level),final,$(BUILD)/$(level)/final/$(level).def,$(BUILD)/$(level)/final/$(level).spef)))

.PHONY: $(addprefix rcx-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval rcx-$(level): $(BUILD)/$(level)/final/$(level).spef))

# GDS by KLayout: the final DEF with the kit's cell layouts, and a block's own GDS at the top.
# The kit's macros have no layout.
STREAM_RUN = klayout -zz -r

define gds_rules
gds_inputs.$(1) := $(BUILD)/$(1)/final/$(1).def flow/gds.py $(call level_gds,$(1)) $(foreach b,$($(1).blocks),$(BUILD)/$(b)/final/$(b).gds)

$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final/$(1).odb ;

$(BUILD)/$(1)/stamps/gds.sha: $$(gds_inputs.$(1)) FORCE
	$$(call write_stamp,$$(gds_inputs.$(1)),$(call level_env,$(1)) $(GDS_ALLOW_EMPTY))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/stamps/gds.sha
	env $(call level_env,$(1)) KLAYOUT_TECH=$(KLAYOUT_TECH) 'CELL_GDS=$(call level_gds,$(1))' \
		'BLOCK_GDS=$(foreach b,$($(1).blocks),$(BUILD)/$(b)/final/$(b).gds)' 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)' \
		GDS_DEF=$(BUILD)/$(1)/final/$(1).def GDS_FILE=$$@ \
		$(STREAM_RUN) flow/gds.py 2>&1 | tee $(BUILD)/$(1)/logs/gds.log

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/final/$(1).gds
$(1): gds-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Continuous integration: the partition through global placement, its floorplan check,
# the check seen failing on a known bad floorplan, and the floorplan stage seen stopping on
# an outline one width step narrower than the frozen one
ci-flow: global-hrc_match check-hrc_match check-case floorplan-case

.PHONY: check-case floorplan-case
check-case:
	@mkdir -p $(BUILD)/hrc_match/logs
	@if env $(call level_env,hrc_match) $(hrc_match.floorplan) $(hrc_match.global) CHECK_DEF=tests/cases/floorplan_bad.def \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/hrc_match/logs/check_case.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
		grep FAIL $(BUILD)/hrc_match/logs/check_case.log; echo "check_floorplan rejects the bad case as expected"; \
	fi
# The stage runs on the synthesized netlist into a folder of its own and must stop
FLOORPLAN_CASE_DIR := $(BUILD)/hrc_match/floorplan-case

floorplan-case: $(BUILD)/hrc_match/synth/hrc_match.v
	@mkdir -p $(FLOORPLAN_CASE_DIR) $(BUILD)/hrc_match/logs
	@if env $(call level_env,hrc_match) $(hrc_match.floorplan) DIE_WIDTH=131.328 STAGE=floorplan STAGE_IN=$< \
		STAGE_DIR=$(FLOORPLAN_CASE_DIR) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/hrc_match/logs/floorplan_case.log 2>&1; then \
		echo "the floorplan stage accepted an outline too small for the netlist"; exit 1; \
	fi
	@grep "the netlist needs" $(BUILD)/hrc_match/logs/floorplan_case.log
	@echo "the floorplan stage stops on the narrow outline as expected"
# The top's ECO stage on bad copies of the routed DEF. Trunk wire moved off M6 and M7 must be found and
# routed again, and where M6 and M7 are also blocked around the net's driver the stage must fail.
ECO_CASES := eco_trunk_low eco_trunk_blocked

.PHONY: eco-case
eco-case: $(BUILD)/hrc_top/route/hrc_top.odb
	@for case in $(ECO_CASES); do \
		dir=$(BUILD)/hrc_top/eco_case/$$case; \
		mkdir -p $$dir; \
		sed -f tests/cases/$$case.sed $(BUILD)/hrc_top/route/hrc_top.def > $$dir/case.def; \
		if cmp -s $(BUILD)/hrc_top/route/hrc_top.def $$dir/case.def; then echo "$$case.sed leaves the DEF unchanged"; exit 1; fi; \
		env $(call level_env,hrc_top) CASE_DEF=$$dir/case.def CASE_DB=$$dir/route.odb \
			$(PNR_RUN) scripts/def_to_odb.tcl > $$dir/read.log 2>&1 || { tail -20 $$dir/read.log; exit 1; }; \
		env $(call level_env,hrc_top) $(hrc_top.eco) STAGE=eco STAGE_IN=$$dir/route.odb STAGE_DIR=$$dir \
			$(PNR_RUN) flow/eco.tcl > $$dir/eco.log 2>&1; \
		echo $$? > $$dir/status; \
		grep -E "^ECO: [0-9]+ clock trunk|still leave" $$dir/eco.log; \
	done
	@low=$(BUILD)/hrc_top/eco_case/eco_trunk_low; \
	if [ "$$(cat $$low/status)" != 0 ] || ! grep -qE "^ECO: [1-9][0-9]* clock trunk" $$low/eco.log; then \
		tail -20 $$low/eco.log; echo "the ECO stage did not find and mend eco_trunk_low"; exit 1; fi
	@blocked=$(BUILD)/hrc_top/eco_case/eco_trunk_blocked; \
	if [ "$$(cat $$blocked/status)" = 0 ] || ! grep -q "still leave" $$blocked/eco.log; then \
		tail -20 $$blocked/eco.log; echo "the ECO stage passed eco_trunk_blocked"; exit 1; fi
	@echo "the ECO stage mends eco_trunk_low and fails on eco_trunk_blocked as expected"

# Constant registers
# Every register of a synthesized netlist whose next state can only be its own or one constant,
# by unit, with the area and clock pin load that it costs at SS. A level passes with none.
# CONSTANT_NETLIST.LEVEL reads another netlist of that level.
CONSTANT_DIR ?= $(BUILD)/reports/constant_registers
CONSTANT_LEVELS := hrc_top hrc_match
constant_netlist = $(or $(CONSTANT_NETLIST.$(1)),$(BUILD)/$(1)/synth/$(1).v)
constant_run = python3 scripts/constant_registers.py --liberty $(call level_libs,$(1),SS) --block $($(1).blocks) $($(1).macros)
constant_count = $$(sed -n 's/^CONSTANT REGISTERS \([0-9]*\) flops/\1/p' $(1))

define constant_rules
.PHONY: constant-registers-$(1)
constant-registers-$(1):
	@mkdir -p $(CONSTANT_DIR)
	$(call constant_run,$(1)) --limit 0 --netlist $(call constant_netlist,$(1)) --output $(CONSTANT_DIR)/$(1).rpt \
		2>&1 | tee $(CONSTANT_DIR)/$(1).log
endef

$(foreach level,$(CONSTANT_LEVELS),$(eval $(call constant_rules,$(level))))

.PHONY: constant-registers constant-registers-case
constant-registers:
	@failed=0; for level in $(CONSTANT_LEVELS); do $(MAKE) --no-print-directory constant-registers-$$level || failed=1; done; exit $$failed

# The partition netlist with an unknown cell type and without its endmodule must be rejected.
# The top's merge register result_data[31] with its data input tied low must fail the check,
# found with the 16 result FIFO words and the result port register that only copy it. With the
# port register also fed from its own inverted output, that register toggles and drops out.
CONSTANT_REJECT_CASES := constant_registers_unknown_cell constant_registers_truncated
CONSTANT_CASE_DIR := $(CONSTANT_DIR)/cases
CONSTANT_TIED := u_band.u_merge.result_data[31] u_result_port.res_word[31] \
	$(foreach entry,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_result_fifo.g_entry[$(entry)].word[31])

constant-registers-case: $(call constant_netlist,hrc_match) $(call constant_netlist,hrc_top)
	@mkdir -p $(CONSTANT_CASE_DIR)
	@for case in $(CONSTANT_REJECT_CASES); do \
		sed -f tests/cases/$$case.sed $(call constant_netlist,hrc_match) > $(CONSTANT_CASE_DIR)/$$case.v; \
		if cmp -s $(call constant_netlist,hrc_match) $(CONSTANT_CASE_DIR)/$$case.v; then echo "$$case.sed leaves the netlist unchanged"; exit 1; fi; \
		if $(call constant_run,hrc_match) --netlist $(CONSTANT_CASE_DIR)/$$case.v --output $(CONSTANT_CASE_DIR)/$$case.rpt \
			> $(CONSTANT_CASE_DIR)/$$case.log 2>&1; then \
			echo "the constant register count accepted $$case"; exit 1; \
		fi; \
		grep "CONSTANT REGISTERS ERROR" $(CONSTANT_CASE_DIR)/$$case.log || { tail -5 $(CONSTANT_CASE_DIR)/$$case.log; exit 1; }; \
	done
	@sed -f tests/cases/constant_registers_tie.sed $(call constant_netlist,hrc_top) > $(CONSTANT_CASE_DIR)/constant_registers_tie.v
	@sed -f tests/cases/constant_registers_toggle.sed $(CONSTANT_CASE_DIR)/constant_registers_tie.v > $(CONSTANT_CASE_DIR)/constant_registers_toggle.v
	@if cmp -s $(call constant_netlist,hrc_top) $(CONSTANT_CASE_DIR)/constant_registers_tie.v; then \
		echo "constant_registers_tie.sed leaves the netlist unchanged"; exit 1; fi
	@if cmp -s $(CONSTANT_CASE_DIR)/constant_registers_tie.v $(CONSTANT_CASE_DIR)/constant_registers_toggle.v; then \
		echo "constant_registers_toggle.sed leaves the netlist unchanged"; exit 1; fi
	@for case in tie toggle; do \
		if $(call constant_run,hrc_top) --limit 0 --netlist $(CONSTANT_CASE_DIR)/constant_registers_$$case.v \
			--output $(CONSTANT_CASE_DIR)/constant_registers_$$case.rpt > $(CONSTANT_CASE_DIR)/constant_registers_$$case.log 2>&1; then \
			echo "the constant register check passed constant_registers_$$case"; exit 1; fi; \
		grep "^CONSTANT REGISTERS FAIL" $(CONSTANT_CASE_DIR)/constant_registers_$$case.log \
			|| { tail -5 $(CONSTANT_CASE_DIR)/constant_registers_$$case.log; exit 1; }; \
	done
	@tie=$(CONSTANT_CASE_DIR)/constant_registers_tie.rpt; toggle=$(CONSTANT_CASE_DIR)/constant_registers_toggle.rpt; \
	for flop in $(CONSTANT_TIED); do \
		grep -qF "$$flop" $$tie || { echo "the tied case misses $$flop"; exit 1; }; \
	done; \
	if [ "$(call constant_count,$$tie)" -ne $(words $(CONSTANT_TIED)) ]; then \
		echo "the tied case counts $(call constant_count,$$tie) flops against $(words $(CONSTANT_TIED))"; exit 1; fi; \
	if [ "$(call constant_count,$$toggle)" -ne $$(( $(words $(CONSTANT_TIED)) - 1 )) ]; then \
		echo "the toggling case counts $(call constant_count,$$toggle) flops against $$(( $(words $(CONSTANT_TIED)) - 1 ))"; exit 1; fi; \
	if grep -qF 'u_result_port.res_word[31]' $$toggle; then echo "the toggling res_word[31] is still counted"; exit 1; fi; \
	echo "the count rejects both bad netlists, finds the $(words $(CONSTANT_TIED)) registers behind the tied result_data[31], and drops the toggling res_word[31] as expected"

include tools/checks.mk
include ci.mk
include tools/scan.mk
include tools/reports.mk
include handoff.mk
include tools/bench_checks.mk
include spares.mk

# Sign-off of every level from the sources
# Each level is built to GDS and judged by the sign-off command, the partition first, since the
# top is built on its views. The project's own checks follow. Every step runs, and the target
# fails if any of them failed; only SIGNOFF PASS counts, not OPEN. Each make call stands on a
# line of its own, so that make -n passes -n down and runs no sign-off.
# SIGNOFF_ARGS passes options such as --record or --release to both runs.
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=
SIGNOFF_OWN_CHECKS := reset-known reset-known-case scan-shift scan-shift-case reports clock-wires-case hold-cells hold-cells-case \
	check-hrc_match check-hrc_top floorplan-case scan-length-case eco-case model-check model-check-case \
	constant-registers constant-registers-case index-monitor index-monitor-case \
	bench-all bench-new-case bench-mutants bench-template-case bench-line-count-case \
	spare-report spare-report-case spare-flops spare-flops-case

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory hrc_match || echo hrc_match >> $(BUILD)/signoff.failed
	-signoff run signoff/hrc_match.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff-hrc_match.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff-hrc_match.log || echo signoff-hrc_match >> $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory hrc_top || echo hrc_top >> $(BUILD)/signoff.failed
	-signoff run signoff/hrc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff-hrc_top.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff-hrc_top.log || echo signoff-hrc_top >> $(BUILD)/signoff.failed
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || echo $$check >> $(BUILD)/signoff.failed; done
	@if [ -s $(BUILD)/signoff.failed ]; then echo "SIGNOFF TARGET FAIL: $$(tr '\n' ' ' < $(BUILD)/signoff.failed)"; exit 1; fi
	@echo "SIGNOFF TARGET PASS"
