# Bench runs beyond sign-off's twelve, in the simulator, included by the root Makefile
#
# Sign-off's bench takes twelve runs (design.json). Here every run of design.json and the runs
# that do not fit there go through the RTL with the partition monitors bound in. The partition
# disable runs must fail on the release 1.3 RTL, and the combined run on each hand mutant of the
# partition disable logic. The template row run must fail on a decoder that raises the row's
# write before the earlier clips have left, and the long swath run on line counts that saturate
# at 65,535.

BENCH_ALL_DIR := $(CHECKS_DIR)/bench-all
BENCH_FILES = model/hrc_model_pkg.sv $(addprefix tb/,hrc_tb_if.sv hrc_tb_probe.sv hrc_tb_pkg.sv hrc_tb.sv)
BENCH_SIGNOFF_RUNS = $(INDEX_RUNS)
BENCH_EXTRA_RUNS := +test=mixed@+seed=2 +test=template_behind_clip +test=long_swath
BENCH_DISABLE_RUNS := +test=partition_out@+out=0 +test=partition_out@+out=1 +test=partition_out@+out=2 \
	+test=partition_out@+out=3 +test=partition_out@+out=1,2 +test=partition_out@+out=0,1,2 \
	+test=partition_out@+out=0,1,3 +test=partition_out@+out=0,2,3 +test=partition_out@+out=1,2,3 \
	+test=partition_reenable +test=partition_all_ones +test=partition_resets +test=partition_reload \
	+test=partition_fabric_reset +test=partition_disable
BENCH_ALL_RUNS = $(BENCH_SIGNOFF_RUNS) $(BENCH_EXTRA_RUNS) $(filter-out $(BENCH_SIGNOFF_RUNS),$(BENCH_DISABLE_RUNS))
BENCH_MUTANTS = $(sort $(wildcard tests/cases/mutants/*.patch))
BENCH_RELEASE_1_3 := tests/cases/release_1_3_rtl.patch
BENCH_TEMPLATE_CASE := tests/cases/template_row_early.patch
BENCH_LINE_COUNT_CASE := tests/cases/line_count_saturation.patch
BENCH_JOBS ?= 4

# $(1) RTL files, $(2) runs, $(3) folder; each run's verdict goes to a line of $(3)/verdicts
bench_sim = $(SIM) sim $(1) $(sort $(wildcard macros/*.v)) $(BENCH_FILES) tb/hrc_tb_bind.sv -I tb \
	--top hrc_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1
bench_runs = mkdir -p $(3) && rm -f $(3)/verdicts && \
	printf '%s\n' $(2) | xargs -P $(BENCH_JOBS) -I RUN sh -c '\
		log=$(3)/$$(echo RUN | tr -c "a-z0-9\n" "_").log; \
		$(bench_sim) $$(echo RUN | tr "@" " ") > $$log 2>&1; status=$$?; \
		if [ $$status = 0 ] && tail -n 1 $$log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL\|no partition probes" $$log; \
		then echo "PASS  RUN" >> $(3)/verdicts; \
		else echo "FAIL  RUN: $$(grep -m1 "ERROR\|BENCH FAIL\|no partition probes\|rror" $$log | cut -c1-160)" >> $(3)/verdicts; fi' \
	&& sort $(3)/verdicts

# A copy of rtl/ with one patch applied: $(1) patch, $(2) folder
patched_copy = rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/ && \
	{ patch -s -p0 -d $(2) < $(1) || { echo "$(1) does not apply"; exit 1; }; } && \
	{ ! diff -rq rtl $(2)/rtl > /dev/null || { echo "$(1) changes nothing"; exit 1; }; }

.PHONY: bench-all bench-new-case bench-mutants bench-template-case bench-line-count-case
bench-all:
	@$(call bench_runs,$(RTL_FILES),$(BENCH_ALL_RUNS),$(BENCH_ALL_DIR)/rtl)
	@if [ $$(grep -c '^PASS' $(BENCH_ALL_DIR)/rtl/verdicts) != $(words $(BENCH_ALL_RUNS)) ]; then \
		echo "BENCH ALL FAIL"; exit 1; fi
	@echo "BENCH ALL PASS: $(words $(BENCH_ALL_RUNS)) runs on the RTL"

bench-new-case:
	@$(call patched_copy,$(BENCH_RELEASE_1_3),$(BENCH_ALL_DIR)/release_1_3)
	@$(call bench_runs,$(addprefix $(BENCH_ALL_DIR)/release_1_3/,$(RTL_FILES)),$(BENCH_DISABLE_RUNS),$(BENCH_ALL_DIR)/release_1_3)
	@if [ $$(grep -c '^FAIL.*out of service' $(BENCH_ALL_DIR)/release_1_3/verdicts) != $(words $(BENCH_DISABLE_RUNS)) ]; then \
		echo "a partition disable run passed on the release 1.3 RTL, or failed there for another reason"; exit 1; fi
	@echo "every partition disable run fails on the release 1.3 RTL as expected"

bench-mutants:
	@failed=0; for mutant in $(BENCH_MUTANTS); do \
		name=$$(basename $$mutant .patch); export dir=$(BENCH_ALL_DIR)/mutants/$$name; \
		$(call patched_copy,$$mutant,$$dir); \
		$(call bench_runs,$(addprefix $$dir/,$(RTL_FILES)),+test=partition_disable,$$dir) > /dev/null; \
		if [ "$$(wc -l < $$dir/verdicts)" != 1 ]; then echo "NO VERDICT $$name"; failed=1; \
		elif grep -q '^PASS' $$dir/verdicts; then echo "SURVIVED  $$name"; failed=1; \
		else echo "CAUGHT    $$name: $$(cut -c1-140 $$dir/verdicts)"; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "BENCH MUTANTS PASS: every hand mutant caught"; else echo "BENCH MUTANTS FAIL"; exit 1; fi

bench-template-case:
	@$(call patched_copy,$(BENCH_TEMPLATE_CASE),$(BENCH_ALL_DIR)/template_case)
	@$(call bench_runs,$(addprefix $(BENCH_ALL_DIR)/template_case/,$(RTL_FILES)),+test=template_behind_clip,$(BENCH_ALL_DIR)/template_case)
	@if ! grep -q '^FAIL.*expected\|^FAIL.*returned' $(BENCH_ALL_DIR)/template_case/verdicts; then \
		echo "template_behind_clip passed on $(BENCH_TEMPLATE_CASE), or failed there for another reason"; exit 1; fi
	@echo "template_behind_clip fails on $(BENCH_TEMPLATE_CASE) as expected"

# The run must end in BENCH FAIL with a clip that returned MATCHED or FLAT where LATE was due, and
# its ready clips must still be served there.
bench-line-count-case:
	@$(call patched_copy,$(BENCH_LINE_COUNT_CASE),$(BENCH_ALL_DIR)/line_count_case)
	@$(call bench_runs,$(addprefix $(BENCH_ALL_DIR)/line_count_case/,$(RTL_FILES)),+test=long_swath,$(BENCH_ALL_DIR)/line_count_case)
	@log=$(BENCH_ALL_DIR)/line_count_case/_test_long_swath.log; \
	if ! grep -q '^FAIL' $(BENCH_ALL_DIR)/line_count_case/verdicts || ! grep -q '^BENCH FAIL' $$log \
		|| ! grep -q 'returned \(MATCHED\|FLAT\), expected LATE' $$log || grep -q 'expected MATCHED or FLAT\|watchdog' $$log; then \
		echo "long_swath passed on $(BENCH_LINE_COUNT_CASE), or failed there for another reason"; exit 1; fi
	@echo "long_swath fails on $(BENCH_LINE_COUNT_CASE) as expected: $$(grep -c 'expected LATE' $(BENCH_ALL_DIR)/line_count_case/_test_long_swath.log) LATE clips served"
