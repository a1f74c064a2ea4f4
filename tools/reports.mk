# Reports on the routed levels, included by the root Makefile

REPORTS_DIR := $(BUILD)/reports
REPORT_THREADS ?= 4
REPORT_RUN = $(PNR) -threads $(REPORT_THREADS) -no_splash -no_init -exit

# A level's routed files; ROUTED.LEVEL names another folder, such as a copy taken while the
# flow is rewriting them. Timing reads the final SPEF, which sign-off's extractor gives the final DEF
# (make rcx-LEVEL): laypnr's own reads the same wires with 9% more capacitance.
routed = $(or $(ROUTED.$(1)),$(BUILD)/$(1)/final)/$(1)$(2)
parasitics = $(or $(PARASITICS.$(1)),$(BUILD)/$(1)/final/$(1).spef)
report_parasitics = $(foreach level,$(LEVELS),$(call parasitics,$(level)))

.PHONY: reports setup-slack setup-slack-case clock-wires clock-wires-case flat-timing power-sources scan-en-hold scan-en-hold-case
reports: setup-slack setup-slack-case clock-wires flat-timing scan-en-hold scan-en-hold-case

# Setup slack at SS with and without the aging derate
# Each mode and derate is read in a session of its own, as at sign-off, and gives two rows,
# its worst register path and its worst port path. The rows go into one table per level and
# one for the top with its partitions linked in (flat).
SETUP_MODES := func shift
SETUP_DERATES := aged ocv
SETUP_TABLES := $(LEVELS) flat
SETUP_CASE := tests/cases/setup_port_renamed.sed

# In shift the top holds scan_en at 1 up to the partitions' timing models, which laypnr
# warns it cannot follow inside them (STA-3793). The flat table times those paths. The scan
# segments end on flops beside the partition pins, and some of them also drive a functional
# input of the same partition, such as a descriptor threshold bit through an inverter.
# laypnr warns that the partition's timing model cannot take those inputs as switching
# together (STA-3792), and times each of them on its own.
SETUP_ALLOWED_WARNINGS := STA-3793 STA-3792

setup_env.hrc_match = $(call level_env,hrc_match) NETLIST=$(call routed,hrc_match,.v) SPEF=$(call parasitics,hrc_match)
setup_env.hrc_top = $(call level_env,hrc_top) NETLIST=$(call routed,hrc_top,.v) SPEF=$(call parasitics,hrc_top)
setup_env.flat = $(call level_env,hrc_top) \
	'MACRO_LEFS=$(foreach m,$(hrc_top.macros),$(call MACRO_LEF,$(m)))' \
	NETLIST=$(call routed,hrc_top,.v) SPEF=$(call parasitics,hrc_top) \
	BLOCK=hrc_match 'BLOCK_MACROS=$(hrc_match.macros)' \
	BLOCK_NETLIST=$(call routed,hrc_match,.v) BLOCK_SPEF=$(call parasitics,hrc_match)

# $(1) table, $(2) mode, $(3) derate, $(4) folder, $(5) further settings
setup_run = env $(setup_env.$(1)) $(5) 'ALLOWED_WARNINGS=$(SETUP_ALLOWED_WARNINGS)' \
	REPORT_MODE=$(2) DERATE=$(3) REPORT_DIR=$(4) $(REPORT_RUN) scripts/setup_slack.tcl

setup_header = printf '%-9s %-5s %-4s %5s %8s %9s %5s  %-8s %8s  %s\n' \
	table mode run aging "WNS ps" "TNS ps" ends path "slack ps" "start -> end"

# A run's file must hold its register row and then its port row, every figure a number
check_setup_rows = for row in $(1); do \
	if [ "$$(wc -l < $$row)" != 2 ] || ! awk 'NF != 12 || $$8 != (NR == 1 ? "register" : "port") || $$11 != "->" { exit 1 } \
		{ for (field = 4; field <= 9; field++) if (field != 8 && $$field !~ /^-?[0-9]+(\.[0-9]+)?$$/) exit 1 }' $$row; then \
		echo "$$row does not hold the register and port rows of one run"; exit 1; fi; \
	done

define setup_rules
$(REPORTS_DIR)/setup/$(1)/%.row: $(report_parasitics) FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "setup slack of $(1), $$*"
	@$$(call setup_run,$(1),$$(word 1,$$(subst -, ,$$*)),$$(word 2,$$(subst -, ,$$*)),$$(@D)) \
		> $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }

.PHONY: setup-slack-$(1)
setup-slack-$(1): $(foreach mode,$(SETUP_MODES),$(foreach derate,$(SETUP_DERATES),$(REPORTS_DIR)/setup/$(1)/$(mode)-$(derate).row))
	@$$(call check_setup_rows,$$^)
	@{ $$(setup_header); cat $$^; } | tee $(REPORTS_DIR)/setup/$(1).txt
endef

$(foreach table,$(SETUP_TABLES),$(eval $(call setup_rules,$(table))))

setup-slack: $(foreach table,$(SETUP_TABLES),setup-slack-$(table))
	@{ $(setup_header); $(foreach table,$(SETUP_TABLES),tail -n +2 $(REPORTS_DIR)/setup/$(table).txt;) } \
		> $(REPORTS_DIR)/setup_slack.txt
	@echo "setup slack tables in $(REPORTS_DIR)/setup and $(REPORTS_DIR)/setup_slack.txt"

# The case renames a partition port in a copy of its routed netlist, so that the parasitics
# and constraints name a port that is gone. The run must stop on it.
setup-slack-case: $(report_parasitics)
	@mkdir -p $(REPORTS_DIR)/setup/case
	sed -f $(SETUP_CASE) $(call routed,hrc_match,.v) > $(REPORTS_DIR)/setup/case/hrc_match.v
	@if cmp -s $(call routed,hrc_match,.v) $(REPORTS_DIR)/setup/case/hrc_match.v; then \
		echo "$(SETUP_CASE) leaves the netlist unchanged"; exit 1; fi
	@for mode in $(SETUP_MODES); do \
		if $(call setup_run,hrc_match,$$mode,aged,$(REPORTS_DIR)/setup/case,NETLIST=$(REPORTS_DIR)/setup/case/hrc_match.v) \
			> $(REPORTS_DIR)/setup/case/$$mode.log 2>&1; then \
			echo "the setup slack report passed the edited netlist in $$mode"; exit 1; fi; \
		if [ -e $(REPORTS_DIR)/setup/case/$$mode-aged.row ]; then \
			echo "the setup slack report wrote rows for the edited netlist in $$mode"; exit 1; fi; \
		grep -m1 -E "read_(spef|sdc) gave [0-9]+ warnings" $(REPORTS_DIR)/setup/case/$$mode.log \
			|| { tail -20 $(REPORTS_DIR)/setup/case/$$mode.log; echo "the setup slack report failed for another reason"; exit 1; }; \
	done
	@echo "the setup slack report rejects $(SETUP_CASE) as expected"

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
	'CELL_LEFS=$(call level_lefs,hrc_top)' \
	'FLAT_MACRO_LEFS=$(foreach m,$(hrc_top.macros),$(call MACRO_LEF,$(m)))' \
	'FLAT_MACRO_LIBS=$(foreach m,$(hrc_top.macros),$(call MACRO_LIB,$(m)))' \
	'LIBS_SS=$(call level_libs,hrc_top,SS)' \
	'LIBS_FF=$(call level_libs,hrc_top,FF)' \
	TOP_NETLIST=$(call routed,hrc_top,.v) \
	TOP_SPEF=$(call parasitics,hrc_top) \
	BLOCK_NETLIST=$(call routed,hrc_match,.v) \
	BLOCK_SPEF=$(call parasitics,hrc_match) \
	BOUNDARY_SKEW_PS=$(BOUNDARY_SKEW_PS) \
	REPORT_DIR=$(REPORTS_DIR)/flat

# Every run is made and reported before the target fails on any of them
flat-timing: $(report_parasitics)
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

# Hold of scan_en at FF in func, by clock and endpoint kind
# The case drops the constraints' minimum delay of scan_en against fab_clk, which leaves the
# fabric flops with no hold check from scan_en, and must fail.
SCAN_EN_HOLD_CASE := tests/cases/scan_en_hold_unchecked.sed

scan_en_hold = env $(call level_env,hrc_top) 'BLOCK_LIBS_FF=$(foreach b,$(hrc_top.blocks),$(BUILD)/$(b)/views/$(b)_FF.lib)' \
	NETLIST=$(call routed,hrc_top,.v) SPEF=$(call parasitics,hrc_top) $(1) \
	$(REPORT_RUN) scripts/scan_en_hold.tcl

scan-en-hold: $(call parasitics,hrc_top)
	@mkdir -p $(REPORTS_DIR)/scan_en
	@$(call scan_en_hold,REPORT_FILE=$(REPORTS_DIR)/scan_en/hrc_top.txt) > $(REPORTS_DIR)/scan_en/hrc_top.log 2>&1 \
		|| { tail -20 $(REPORTS_DIR)/scan_en/hrc_top.log; exit 1; }
	@cat $(REPORTS_DIR)/scan_en/hrc_top.txt

scan-en-hold-case: $(call parasitics,hrc_top)
	@mkdir -p $(REPORTS_DIR)/scan_en/case
	sed -f $(SCAN_EN_HOLD_CASE) constraints/hrc_top.sdc > $(REPORTS_DIR)/scan_en/case/hrc_top.sdc
	@if cmp -s constraints/hrc_top.sdc $(REPORTS_DIR)/scan_en/case/hrc_top.sdc; then \
		echo "$(SCAN_EN_HOLD_CASE) leaves the constraints unchanged"; exit 1; fi
	@if $(call scan_en_hold,SDC_FILE=$(REPORTS_DIR)/scan_en/case/hrc_top.sdc REPORT_FILE=$(REPORTS_DIR)/scan_en/case/hrc_top.txt) \
		> $(REPORTS_DIR)/scan_en/case/hrc_top.log 2>&1; then \
		echo "the scan_en hold report passed the constraints of $(SCAN_EN_HOLD_CASE)"; exit 1; fi
	@grep -m1 "SCAN_EN HOLD FAIL.*fab_clk flops" $(REPORTS_DIR)/scan_en/case/hrc_top.log \
		|| { tail -20 $(REPORTS_DIR)/scan_en/case/hrc_top.log; echo "the scan_en hold report failed for another reason"; exit 1; }
	@echo "the scan_en hold report rejects $(SCAN_EN_HOLD_CASE) as expected"

# Feed points for IR drop at the top's assumed bump pads
POWER_DEF ?= $(call routed,hrc_top,.def)

power-sources:
	python3 scripts/power_sources.py --def $(POWER_DEF) --output signoff/hrc_top.power.toml

# Cells that hold repair put into the routed top, by the pin they delay
# The scan chains are those of the settings, and the delay cells the kit's. The script reads
# the database only.
hold_cells = env $(call level_env,hrc_top) $(hrc_top.global) 'DELAY_CELLS=HB1xp67 HB2xp67 HB3xp67 HB4xp67' \
	HOLD_DB=$(1) REPORT_FILE=$(2) \
	$(REPORT_RUN) scripts/hold_cells.tcl

.PHONY: hold-cells hold-cells-case
hold-cells:
	@mkdir -p $(REPORTS_DIR)/hold
	@echo "hold repair cells of hrc_top"
	@$(call hold_cells,$(call routed,hrc_top,.odb),$(REPORTS_DIR)/hold/hrc_top.txt) > $(REPORTS_DIR)/hold/hrc_top.log 2>&1 \
		|| { tail -20 $(REPORTS_DIR)/hold/hrc_top.log; exit 1; }
	@cat $(REPORTS_DIR)/hold/hrc_top.txt

# Each case edits a copy of the routed DEF, which is read back into a database, and must
# stop the count with a message that holds the words given here
HOLD_CELLS_CASES := hold_cells_dangling hold_cells_chain_break
hold_cells_reason.hold_cells_dangling := drives nothing
hold_cells_reason.hold_cells_chain_break := 0 scan pins follow net

define hold_case_rules
.PHONY: hold-cells-case-$(1)
hold-cells-case-$(1):
	@mkdir -p $(REPORTS_DIR)/hold/$(1)
	sed -f tests/cases/$(1).sed $(call routed,hrc_top,.def) > $(REPORTS_DIR)/hold/$(1)/hrc_top.def
	@if cmp -s $(call routed,hrc_top,.def) $(REPORTS_DIR)/hold/$(1)/hrc_top.def; then \
		echo "$(1).sed leaves the DEF unchanged"; exit 1; fi
	@env $(call level_env,hrc_top) CASE_DEF=$(REPORTS_DIR)/hold/$(1)/hrc_top.def CASE_DB=$(REPORTS_DIR)/hold/$(1)/hrc_top.odb \
		$(REPORT_RUN) scripts/def_to_odb.tcl > $(REPORTS_DIR)/hold/$(1)/read.log 2>&1 \
		|| { tail -20 $(REPORTS_DIR)/hold/$(1)/read.log; exit 1; }
	@if $(call hold_cells,$(REPORTS_DIR)/hold/$(1)/hrc_top.odb,$(REPORTS_DIR)/hold/$(1)/hrc_top.txt) \
		> $(REPORTS_DIR)/hold/$(1)/count.log 2>&1; then \
		echo "the hold cell count passed $(1)"; exit 1; fi
	@grep -F "HOLD CELLS FAIL:" $(REPORTS_DIR)/hold/$(1)/count.log | grep -F "$(hold_cells_reason.$(1))" \
		|| { tail -20 $(REPORTS_DIR)/hold/$(1)/count.log; echo "the hold cell count failed on $(1) for another reason"; exit 1; }
	@if [ -e $(REPORTS_DIR)/hold/$(1)/hrc_top.txt ]; then echo "the hold cell count wrote a table for $(1)"; exit 1; fi
endef

$(foreach case,$(HOLD_CELLS_CASES),$(eval $(call hold_case_rules,$(case))))

hold-cells-case: $(foreach case,$(HOLD_CELLS_CASES),hold-cells-case-$(case))
	@echo "the hold cell count rejects $(HOLD_CELLS_CASES) as expected"
