# Scan shift simulation of the flat netlist, included by the root Makefile

SCAN_DIR := $(BUILD)/scan
SCAN_TOP_NETLIST ?= $(BUILD)/hrc_top/final/hrc_top.v
SCAN_BLOCK_NETLIST ?= $(BUILD)/hrc_match/final/hrc_match.v
SCAN_TOP_CHAINS ?= $(call placed_dir,hrc_top)/global/scan_chains.rpt
SCAN_BLOCK_CHAINS ?= $(BUILD)/hrc_match/global/scan_chains.rpt
SCAN_MACROS = $(sort $(wildcard macros/*.v))
SCAN_CASES = $(sort $(wildcard tests/cases/scan_shift_*.sed))

# Cell models come from the Liberty functions, which are the same at every corner. The
# netlists and the stitcher's chain tables are copied first, so that a flow run that rewrites
# them cannot mix two versions.
scan_trace = python3 scripts/scan_netlist.py --lib $(call level_libs,hrc_top,TT) --macro $(SCAN_MACROS) \
	--netlist $(1)/hrc_top.v $(1)/hrc_match.v --top hrc_top --block hrc_match --chains 20 \
	--stitched $(1)/hrc_top_chains.rpt $(1)/hrc_match_chains.rpt \
	--models $(1)/cells.v --include $(1)/scan_chains.svh --report $(1)/chains.txt
scan_tables = cp $(SCAN_TOP_CHAINS) $(1)/hrc_top_chains.rpt && cp $(SCAN_BLOCK_CHAINS) $(1)/hrc_match_chains.rpt
scan_sim = $(SIM) sim --timescale 1ns/1ps -I $(1) $(1)/cells.v $(SCAN_MACROS) $(1)/hrc_match.v $(1)/hrc_top.v \
	tests/scan_shift_tb.sv --top scan_shift_tb --seed 1 --threads 1 --build-threads 4

.PHONY: scan-shift scan-shift-case scan-length-case

scan-shift:
	@if [ $(SCAN_BLOCK_NETLIST) -nt $(SCAN_TOP_NETLIST) ]; then \
		echo "note: $(SCAN_TOP_NETLIST) is older than $(SCAN_BLOCK_NETLIST)"; fi
	rm -rf $(SCAN_DIR)/shift
	mkdir -p $(SCAN_DIR)/shift
	cp $(SCAN_TOP_NETLIST) $(SCAN_DIR)/shift/hrc_top.v
	cp $(SCAN_BLOCK_NETLIST) $(SCAN_DIR)/shift/hrc_match.v
	$(call scan_tables,$(SCAN_DIR)/shift)
	{ $(call scan_trace,$(SCAN_DIR)/shift) && $(call scan_sim,$(SCAN_DIR)/shift); } 2>&1 | tee $(SCAN_DIR)/shift/scan_shift.log
	grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/shift/scan_shift.log

# Each case edits the netlists with a sed script and must fail
scan-shift-case:
	@for case in $(SCAN_CASES); do \
		dir=$(SCAN_DIR)/$$(basename $$case .sed); \
		rm -rf $$dir && mkdir -p $$dir || exit 1; \
		sed -f $$case $(SCAN_TOP_NETLIST) > $$dir/hrc_top.v && \
		sed -f $$case $(SCAN_BLOCK_NETLIST) > $$dir/hrc_match.v && \
		$(call scan_tables,$$dir) || exit 1; \
		if cmp -s $(SCAN_TOP_NETLIST) $$dir/hrc_top.v && cmp -s $(SCAN_BLOCK_NETLIST) $$dir/hrc_match.v; then \
			echo "$$case changes neither netlist"; exit 1; \
		fi; \
		{ $(call scan_trace,$$dir) && $(call scan_sim,$$dir); } > $$dir/scan_shift.log 2>&1; \
		if ! grep -q "SCAN SHIFT FAIL" $$dir/scan_shift.log; then \
			echo "the scan shift check reached no verdict or passed on $$case"; exit 1; \
		fi; \
		grep -E "FAIL|during shift|fault" $$dir/scan_shift.log; \
		echo "the scan shift check rejects $$case as expected"; \
	done

# Each case runs the top's global stage with a planned chain length that the stitched chains
# exceed, and the stage must stop on it
SCAN_LENGTH_CASES = $(sort $(wildcard tests/cases/scan_length_*.env))

scan-length-case: $(call placed_dir,hrc_top)/scan/hrc_top.odb $(call block_views,hrc_top)
	@for case in $(SCAN_LENGTH_CASES); do \
		dir=$(SCAN_DIR)/$$(basename $$case .env); \
		rm -rf $$dir && mkdir -p $$dir || exit 1; \
		if env $(call level_env,hrc_top) $(hrc_top.global) "$$(grep -v '^#' $$case)" \
			STAGE=global STAGE_IN=$(call placed_dir,hrc_top)/scan/hrc_top.odb STAGE_DIR=$$dir \
			$(PNR_RUN) flow/global.tcl > $$dir/global.log 2>&1; then \
			echo "the global stage passed with $$case"; exit 1; \
		fi; \
		if ! grep -A3 "longer than planned" $$dir/global.log; then \
			echo "the global stage failed on $$case, but not on the chain lengths"; exit 1; \
		fi; \
		echo "the global stage rejects $$case as expected"; \
	done
