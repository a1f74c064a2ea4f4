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

# Partition index on every result
# Each bench run of design.json again in the simulator, with a window monitor bound into each
# partition (tb/hrc_tb_bind.sv), so that bits 44:43 of every result are checked against the
# partition that received its window. Sign-off's bench may not reach inside the design, and
# there the index is judged only where template_error's stored bit error shows the partition.
# A run passes on BENCH PASS with all four monitors bound. The case flips the index's low bit
# in a copy of the merge and must fail.
INDEX_DIR := $(CHECKS_DIR)/index-monitor
INDEX_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
INDEX_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace(' ', '@') for run in json.load(open('design.json'))['bench']['plusargs']))")
INDEX_CASE := tests/cases/index_low_bit.sed
index_sim = $(SIM) sim $(1) $(sort $(wildcard macros/*.v)) $(INDEX_BENCH) tb/hrc_tb_bind.sv -I tb --top hrc_tb \
	--timescale 1ns/1ps --seed 1 --threads 1 --build-threads 4
index_runs = failed=0; for run in $(INDEX_RUNS); do \
		log=$(2)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		$(call index_sim,$(1)) $$(echo $$run | tr '@' ' ') > $$log 2>&1; status=$$?; \
		if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|no partition probes' $$log; then \
			echo "PASS  $$run"; else echo "FAIL  $$run: $$(grep -m1 'ERROR\|BENCH FAIL\|no partition probes' $$log)"; failed=1; fi; \
	done

.PHONY: index-monitor index-monitor-case
index-monitor:
	@mkdir -p $(INDEX_DIR)
	@$(call index_runs,$(RTL_FILES),$(INDEX_DIR)); \
	if [ $$failed = 0 ]; then echo "INDEX MONITOR PASS"; else echo "INDEX MONITOR FAIL"; exit 1; fi

index-monitor-case:
	@mkdir -p $(INDEX_DIR)/case
	sed -f $(INDEX_CASE) rtl/hrc_merge.sv > $(INDEX_DIR)/case/hrc_merge.sv
	@if cmp -s rtl/hrc_merge.sv $(INDEX_DIR)/case/hrc_merge.sv; then echo "$(INDEX_CASE) leaves the merge unchanged"; exit 1; fi
	@$(call index_runs,$(filter-out rtl/hrc_merge.sv,$(RTL_FILES)) $(INDEX_DIR)/case/hrc_merge.sv,$(INDEX_DIR)/case); \
	if [ $$failed = 0 ]; then echo "the index monitor passed the merge with its low index bit flipped"; exit 1; fi
	@echo "the index monitor rejects $(INDEX_CASE) as expected"
