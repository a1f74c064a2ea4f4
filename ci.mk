# Continuous integration, included by the root Makefile and run by .ci/run

CI_DIR := $(BUILD)/ci
CI_JOBS ?= 6
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Steps
# Two lanes run side by side: the function checks of both levels, and the partition's flow
# with the checks on its result, then the top's netlist.
CI_STEPS := \
	function-hrc_top function-hrc_match index-monitor \
	reset-known flow floorplan equiv-hrc_match early-hrc_match top-netlist early-hrc_top

# One step: $(1) name, $(2) steps it needs, $(3) command.
# The command runs into the step's own log, and the step prints PASS or FAIL with its time.
# A step whose input failed fails without running. The recipe itself always succeeds, so
# that every other step still runs and the summary sees them all.
define ci_step
	@needed=; for step in $(2); do grep -qx PASS $(CI_DIR)/verdicts/$$step 2>/dev/null || needed=$$step; done; \
	if [ -n "$$needed" ]; then \
		echo FAIL > $(CI_DIR)/verdicts/$(1); \
		echo "FAIL  $(1): not run, since $$needed failed"; \
		exit 0; \
	fi; \
	start=$$(date +%s); \
	if ( $(3) ) > $(CI_DIR)/logs/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo $$verdict > $(CI_DIR)/verdicts/$(1); \
	echo "$$verdict  $(1) ($$(( $$(date +%s) - start )) s, log in $(CI_DIR)/logs/$(1).log)"; \
	if [ $$verdict = PASS ]; then lines=1; else lines=20; fi; \
	grep -v '^\s*$$' $(CI_DIR)/logs/$(1).log | tail -n $$lines | sed 's/^/      /'
endef

.PHONY: ci ci-steps $(addprefix ci-step-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)/verdicts $(CI_DIR)/logs
	@mkdir -p $(CI_DIR)/verdicts $(CI_DIR)/logs
	@echo "CI in $(CI_DIR): $(CI_STEPS)"
	@$(MAKE) --no-print-directory -j 2 ci-steps
	@echo "CI summary"; failed=0; \
	for step in $(CI_STEPS); do \
		verdict=$$(cat $(CI_DIR)/verdicts/$$step 2>/dev/null || echo FAIL); \
		echo "  $$verdict  $$step"; \
		[ $$verdict = PASS ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "CI PASS"; else echo "CI FAIL"; exit 1; fi

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# Function checks, one level after the other
ci-step-function-hrc_top:
	$(call ci_step,function-hrc_top,,signoff run signoff/hrc_top.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/function-hrc_top)

ci-step-function-hrc_match: ci-step-function-hrc_top
	$(call ci_step,function-hrc_match,,signoff run signoff/hrc_match.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/function-hrc_match)

# Partition index on every result, with its case that must fail
ci-step-index-monitor: ci-step-function-hrc_match
	$(call ci_step,index-monitor,,$(MAKE) --no-print-directory index-monitor index-monitor-case)

# Reset check, with its case that must fail
ci-step-reset-known:
	$(call ci_step,reset-known,,$(MAKE) --no-print-directory reset-known reset-known-case)

# The partition through global placement, and the checks on that result
ci-step-flow: ci-step-reset-known
	$(call ci_step,flow,,$(MAKE) --no-print-directory ci-flow)

ci-step-floorplan: ci-step-flow
	$(call ci_step,floorplan,flow,$(MAKE) --no-print-directory check-hrc_match)

ci-step-equiv-hrc_match: ci-step-floorplan
	$(call ci_step,equiv-hrc_match,flow,$(MAKE) --no-print-directory equiv-hrc_match)

# Early sign-off: constraints and taps on the placed partition
ci-step-early-hrc_match: ci-step-equiv-hrc_match
	$(call ci_step,early-hrc_match,flow,signoff run signoff/hrc_match.toml --early $(BUILD)/hrc_match/global/hrc_match.def -j $(CI_JOBS) --out $(CI_DIR)/early-hrc_match)

# The top is not placed in CI, so its early run takes the synthesized netlist. Both need the
# partition's views at every corner.
ci-step-top-netlist: ci-step-early-hrc_match
	$(call ci_step,top-netlist,flow,$(MAKE) --no-print-directory views-hrc_match synth-hrc_top)

ci-step-early-hrc_top: ci-step-top-netlist
	$(call ci_step,early-hrc_top,top-netlist,signoff run signoff/hrc_top.toml --early $(BUILD)/hrc_top/synth/hrc_top.v -j $(CI_JOBS) --out $(CI_DIR)/early-hrc_top)
