# Reports on the routed levels, included by the root Makefile

REPORTS_DIR := $(BUILD)/reports
REPORT_THREADS ?= 4
REPORT_RUN = $(PNR) -threads $(REPORT_THREADS) -no_splash -no_init -exit

# A level's routed files; ROUTED.LEVEL names another folder, such as a copy taken while the
# flow is rewriting them
routed = $(or $(ROUTED.$(1)),$(BUILD)/$(1)/final)/$(1)$(2)

.PHONY: reports setup-slack clock-wires clock-wires-case flat-timing power-sources
reports: setup-slack clock-wires flat-timing

# Setup slack at SS with and without the aging derate
# Each mode and derate is read in a session of its own, as at sign-off; the rows are then
# put into one table per level.
SETUP_MODES := func shift
SETUP_DERATES := aged ocv
setup_header = printf '%-10s %-6s %-4s %5s %8s %9s %6s %8s %8s  %s\n' level mode run aging "WNS ps" "TNS ps" ends arrival "reg WNS" "worst path"

define setup_rules
$(REPORTS_DIR)/setup/$(1)/%.row: FORCE
	@mkdir -p $$(@D)
	@echo "setup slack of $(1), $$*"
	@env $(call level_env,$(1)) NETLIST=$(call routed,$(1),.v) SPEF=$(call routed,$(1),.spef) \
		REPORT_MODE=$$(word 1,$$(subst -, ,$$*)) DERATE=$$(word 2,$$(subst -, ,$$*)) REPORT_DIR=$$(@D) \
		$(REPORT_RUN) scripts/setup_slack.tcl > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }

.PHONY: setup-slack-$(1)
setup-slack-$(1): $(foreach mode,$(SETUP_MODES),$(foreach derate,$(SETUP_DERATES),$(REPORTS_DIR)/setup/$(1)/$(mode)-$(derate).row))
	@{ $(setup_header); cat $$^; } | tee $(REPORTS_DIR)/setup/$(1).txt
endef

$(foreach level,$(LEVELS),$(eval $(call setup_rules,$(level))))

setup-slack: $(foreach level,$(LEVELS),setup-slack-$(level))
	@{ $(setup_header); $(foreach level,$(LEVELS),tail -n +2 $(REPORTS_DIR)/setup/$(level).txt;) } \
		| tee $(REPORTS_DIR)/setup_slack.txt

# Clock wire length by layer, trunk nets on their own layers
# Trunk wire below the trunk layers passes as pin access within this distance of a pin.
PIN_ACCESS_UM := 0.5
CLOCK_WIRES_CASE := tests/cases/clock_trunk_low.sed

clock_wires = env $(call level_env,$(1)) $($(1).cts) PIN_ACCESS_UM=$(PIN_ACCESS_UM) WIRE_DEF=$(2) \
	REPORT_FILE=$(3) $(REPORT_RUN) scripts/clock_wires.tcl

define clock_wire_rules
.PHONY: clock-wires-$(1)
clock-wires-$(1):
	@mkdir -p $(REPORTS_DIR)/clock
	@echo "clock wires of $(1)"
	@$(call clock_wires,$(1),$(call routed,$(1),.def),$(REPORTS_DIR)/clock/$(1).txt) > $(REPORTS_DIR)/clock/$(1).log 2>&1 \
		|| { tail -30 $(REPORTS_DIR)/clock/$(1).log; exit 1; }
	@cat $(REPORTS_DIR)/clock/$(1).txt
endef

$(foreach level,$(LEVELS),$(eval $(call clock_wire_rules,$(level))))

clock-wires: $(foreach level,$(LEVELS),clock-wires-$(level))

# The case moves part of the partition's root clock net onto M3 and must fail
clock-wires-case:
	@mkdir -p $(REPORTS_DIR)/clock/case
	sed -f $(CLOCK_WIRES_CASE) $(call routed,hrc_match,.def) > $(REPORTS_DIR)/clock/case/hrc_match.def
	@if cmp -s $(call routed,hrc_match,.def) $(REPORTS_DIR)/clock/case/hrc_match.def; then \
		echo "$(CLOCK_WIRES_CASE) leaves the DEF unchanged"; exit 1; fi
	@if $(call clock_wires,hrc_match,$(REPORTS_DIR)/clock/case/hrc_match.def,$(REPORTS_DIR)/clock/case/hrc_match.txt) \
		> $(REPORTS_DIR)/clock/case/hrc_match.log 2>&1; then \
		echo "the clock wire check passed the edited DEF"; exit 1; fi
	@if ! grep -q "CLOCK WIRES FAIL" $(REPORTS_DIR)/clock/case/hrc_match.log; then \
		tail -20 $(REPORTS_DIR)/clock/case/hrc_match.log; echo "the clock wire check reached no verdict"; exit 1; fi
	@grep -A3 "beyond pin access" $(REPORTS_DIR)/clock/case/hrc_match.log
	@echo "the clock wire check rejects $(CLOCK_WIRES_CASE) as expected"

# Flat timing across the hierarchy
# The top's routed netlist with the partition's linked into every copy, both modes at SS
# and FF. The skew limit across the boundary is the plan's.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
BOUNDARY_SKEW_PS := 30

flat_env = env DESIGN=hrc_top BLOCK=hrc_match BLOCK_CLOCK_PINS=core_clk \
	'BLOCK_MACROS=$(hrc_match.macros)' \
	SDC_FILE=constraints/hrc_top.sdc \
	SIGNOFF_HELPER_DIR=$(SIGNOFF_HELPER_DIR) \
	TECH_LEF=$(TECH_LEF) \
	'CELL_LEFS=$(CELL_LEFS)' \
	'FLAT_MACRO_LEFS=$(foreach m,$(hrc_top.macros),$(call MACRO_LEF,$(m)))' \
	'FLAT_MACRO_LIBS=$(foreach m,$(hrc_top.macros),$(call MACRO_LIB,$(m)))' \
	'LIBS_SS=$(LIBS_SS)' \
	'LIBS_FF=$(LIBS_FF)' \
	TOP_NETLIST=$(call routed,hrc_top,.v) \
	TOP_SPEF=$(call routed,hrc_top,.spef) \
	BLOCK_NETLIST=$(call routed,hrc_match,.v) \
	BLOCK_SPEF=$(call routed,hrc_match,.spef) \
	BOUNDARY_SKEW_PS=$(BOUNDARY_SKEW_PS) \
	REPORT_DIR=$(REPORTS_DIR)/flat

# Every run is made and reported before the target fails on any of them
flat-timing:
	@mkdir -p $(REPORTS_DIR)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		run=$(REPORTS_DIR)/flat/$$mode-$$corner; \
		echo "flat timing, $$mode at $$corner"; \
		rm -f $$run.txt; \
		$(flat_env) REPORT_MODE=$$mode REPORT_CORNER=$$corner $(REPORT_RUN) scripts/flat_timing.tcl \
			> $$run.log 2>&1 || failed=1; \
		if [ -s $$run.txt ]; then grep -E "^(setup|hold|Largest|FLAT)" $$run.txt; else tail -20 $$run.log; failed=1; fi; \
	done; done; \
	exit $$failed

# Feed points for IR drop at the top's assumed bump pads
POWER_DEF ?= $(call routed,hrc_top,.def)

power-sources:
	python3 scripts/power_sources.py --def $(POWER_DEF) --output signoff/hrc_top.power.toml
