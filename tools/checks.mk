# Equivalence and reset checks, included by the root Makefile

CHECKS_DIR ?= $(BUILD)/ci

checks.empty :=
checks.space := $(checks.empty) $(checks.empty)
checks.comma := ,
yaml_list = [$(subst $(checks.space),$(checks.comma)$(checks.space),$(strip $(foreach item,$(1),'$(item)')))]

# Equivalence of the partition
# The last netlist of the partition's flow is proved against its RTL in functional mode. Scan
# comes in after synthesis, so scan_en is held at 0 and scan_out leaves both sides; the stitched
# chains then end in plain wires. eqcheck refuses a path through a link, so it runs in the real
# folder, with its inputs one folder below.
EQUIV_DIR := $(CHECKS_DIR)/equiv-hrc_match
EQUIV_NETLIST := $(BUILD)/hrc_match/global/hrc_match.v
EQUIV_MACRO_LIBS = $(foreach m,$(hrc_match.macros),$(call MACRO_LIB,$(m)))
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

.PHONY: equiv-hrc_match
equiv-hrc_match: $(BUILD)/hrc_match/global/hrc_match.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top hrc_match --threads $(SYNTH_THREADS) $(addprefix --lib ,$(SYNTH_LIBS) $(EQUIV_MACRO_LIBS)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		2>&1 | tee $(EQUIV_DIR)/ref.log
	tclsh tools/drop_outputs.tcl $(EQUIV_NETLIST) hrc_match scan_out > $(EQUIV_DIR)/in/hrc_match.v
	cp -r $(BUILD)/hrc_match/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/hrc_match.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'hrc_match'" \
		"verilog_design2_top: 'hrc_match'" \
		"liberty_files: $(call yaml_list,$(LIBS_SS) $(EQUIV_MACRO_LIBS))" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['core_clk']" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(EQUIV_THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: 'report.json'" \
		> $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log

# Reset check
# Four-state simulation of the top: every output port known after both resets. The case
# leaves the fabric reset pin floating and must be caught.
RESET_KNOWN_DIR := $(CHECKS_DIR)/reset-known
RESET_KNOWN_FILES = $(RTL_FILES) $(sort $(wildcard macros/*.v)) tests/reset_known_tb.sv
RESET_KNOWN_RUN = $(SIM) sim $(RESET_KNOWN_FILES) --top reset_known_tb --seed 1 --threads 1 --build-threads 4

.PHONY: reset-known reset-known-case
reset-known:
	@mkdir -p $(RESET_KNOWN_DIR)
	$(RESET_KNOWN_RUN) 2>&1 | tee $(RESET_KNOWN_DIR)/reset_known.log
	grep -q "RESET KNOWN PASS" $(RESET_KNOWN_DIR)/reset_known.log

reset-known-case:
	@mkdir -p $(RESET_KNOWN_DIR)
	@if $(RESET_KNOWN_RUN) -f tests/cases/reset_known_float.f > $(RESET_KNOWN_DIR)/float.log 2>&1; then \
		echo "the reset check passed with the fabric reset pin floating"; exit 1; \
	fi
	@grep "RESET KNOWN FAIL" $(RESET_KNOWN_DIR)/float.log
	@echo "the reset check rejects the floating fabric reset pin as expected"
